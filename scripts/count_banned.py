#!/usr/bin/env python3
"""Count instances of banned cells in a gate netlist or a DEF: count_banned.py LIST FILE."""
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path


def fail(message):
    print(f"count-banned: FAIL: {message}")
    sys.exit(1)


def patterns(path):
    found = []
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            found.append(line)
    if not found:
        fail(f"{path} names no cell")
    return found


# DEF components: "- NAME MASTER ..." between COMPONENTS and END COMPONENTS
def def_masters(text):
    body = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if body is None:
        fail("the DEF has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", body.group(2), re.M)
    if len(masters) != int(body.group(1)):
        fail(f"the DEF declares {body.group(1)} components and lists {len(masters)}")
    return masters


# Verilog cell instances: "MASTER NAME (" at the start of a statement
def verilog_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    masters = re.findall(r"^\s*(sky130_\w+)\s+(?:#\s*\(.*?\)\s*)?\\?\S+\s*\(", text, re.M | re.S)
    if not masters:
        fail("the netlist has no kit cell instance")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("banned", type=Path)
    parser.add_argument("layout", type=Path)
    args = parser.parse_args()
    for path in (args.banned, args.layout):
        if not path.is_file():
            fail(f"no file {path}")

    banned = patterns(args.banned)
    text = args.layout.read_text()
    if args.layout.suffix == ".def":
        masters = def_masters(text)
    elif args.layout.suffix in (".v", ".sv"):
        masters = verilog_masters(text)
    else:
        fail(f"{args.layout} is neither a DEF nor a Verilog netlist")

    counts = Counter(m for m in masters if any(fnmatch.fnmatchcase(m, p) for p in banned))
    total = sum(counts.values())
    print(f"count-banned: {args.layout}, {len(masters)} instances, banned patterns {' '.join(banned)}")
    for master, count in sorted(counts.items()):
        print(f"banned {master} {count}")
    if total:
        fail(f"{total} banned instances")
    print("count-banned: PASS, no banned instance")


if __name__ == "__main__":
    main()
