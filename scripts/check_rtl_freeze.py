#!/usr/bin/env python3
"""Proof that every RTL module changed since the freeze still equals its frozen version."""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

STATUS = r"Of those cells (\d+) are proven and (\d+) are unproven"


def fail(message):
    print(f"check-rtl-freeze: FAIL: {message}")
    sys.exit(1)


def git_show(revision, path):
    result = subprocess.run(["git", "show", f"{revision}:{path}"], capture_output=True, text=True, check=False)
    if result.returncode != 0:
        fail(f"{path} can't be read at {revision}: {result.stderr.strip()}")
    return result.stdout


# Each side is read, flattened and its arrays turned into registers. equiv_make pairs signals by name
# and bit position, so a register whose range moved to 0 still pairs with its frozen self. Both sides
# step on one clock, so a register moved to another clock would not be seen here.
def proof_script(module, frozen, current, liberty):
    read = []
    for files, side in ((frozen, "gold"), (current, "gate")):
        read += [
            "design -load cells",
            f"read_slang --top {module} {' '.join(map(str, files))}",
            f"hierarchy -top {module}",
            "proc",
            "flatten",
            "memory -nomap",
            "memory_map",
            "async2sync",
            "opt_clean",
            f"rename {module} {side}",
            f"design -stash {side}",
        ]
    return "\n".join([
        f"read_liberty -lib {' '.join(map(str, liberty))}",
        "design -save cells",
        *read,
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_struct",
        "equiv_simple",
        "equiv_induct -seq 1",
        "equiv_status -assert",
        "",
    ])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--freeze", required=True, help="commit of the frozen RTL")
    parser.add_argument("--rtl", type=Path, nargs="+", required=True)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    for source in [*args.rtl, *args.liberty]:
        if not source.is_file():
            fail(f"no source {source}")
    args.work.mkdir(parents=True, exist_ok=True)

    # Frozen sources, matched by file name
    frozen_files = json.loads(git_show(args.freeze, "design.json"))["files"]
    if sorted(Path(name).name for name in frozen_files) != sorted(source.name for source in args.rtl):
        fail(f"the file list differs from the one at {args.freeze}")
    frozen_dir = args.work / "frozen"
    frozen_dir.mkdir(exist_ok=True)
    frozen = []
    changed = []
    for source in args.rtl:
        text = git_show(args.freeze, f"rtl/{source.name}")
        copy = frozen_dir / source.name
        copy.write_text(text)
        frozen.append(copy)
        current = source.read_text()
        if text != current:
            module = re.search(r"^\s*module\s+(\w+)", current, re.M)
            if not module:
                fail(f"no module in {source}")
            changed.append(module.group(1))

    failures = []
    for module in changed:
        script = args.work / f"{module}.ys"
        log = args.work / f"{module}.log"
        script.write_text(proof_script(module, frozen, args.rtl, args.liberty))
        start = time.monotonic()
        try:
            result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], capture_output=True,
                                    timeout=args.timeout, check=False)
        except subprocess.TimeoutExpired:
            failures.append(f"{module}: no answer within {args.timeout} s ({log})")
            continue
        except OSError as error:
            fail(f"yosys can't start: {error}")
        seconds = time.monotonic() - start

        status = re.findall(STATUS, log.read_text(errors="replace")) if log.is_file() else []
        if not status:
            failures.append(f"{module}: the proof did not finish, exit {result.returncode} ({log})")
            continue
        proven, unproven = map(int, status[-1])
        print(f"{module}: {proven} points proved, {unproven} unproven, {seconds:.0f} s")
        if result.returncode != 0 or proven == 0 or unproven != 0:
            failures.append(f"{module}: {unproven} of {proven + unproven} points unproven ({log})")

    if failures:
        fail("; ".join(failures))
    print(f"check-rtl-freeze: PASS: {len(changed)} changed modules equal to {args.freeze}: {', '.join(changed)}")


if __name__ == "__main__":
    main()
