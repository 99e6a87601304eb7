#!/usr/bin/env python3
"""Pass or fail of the routing stage from its report and the pending list."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
COUNTS = ("router violations", "antenna violations", "unrouted nets")


def fail(message):
    print(f"check-route: FAIL: {message}")
    sys.exit(1)


def sections(text):
    found = {}
    title = None
    for line in text.splitlines():
        heading = re.fullmatch(r"== (.+)", line.strip())
        if heading:
            title = heading.group(1)
            found[title] = []
        elif title is not None:
            found[title].append(line)
    return found


# Rows NAME:CHECK or NAME:CHECK:ITEM, with * in NAME and ITEM
def pending_rows(path):
    if not path.is_file():
        fail(f"no pending list {path}")
    rows = []
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            rows.append(line.split()[0])
    return rows


def listed(rows, design, check, item):
    for key in rows:
        parts = key.split(":")
        if len(parts) < 2 or not fnmatch.fnmatchcase(design, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, ":".join(parts[2:])):
            return key
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    parser.add_argument("--pending", type=Path, required=True)
    parser.add_argument("--design", default="bureya_dpd")
    args = parser.parse_args()

    if not args.report.is_file():
        fail(f"no route report {args.report}")
    found = sections(args.report.read_text())
    rows = pending_rows(args.pending)
    problems = []

    # Router, antennas and wires
    routed = found.get("detailed routes")
    if routed is None:
        fail(f"{args.report} has no section 'detailed routes'")
    for name in COUNTS:
        values = [int(m.group(1)) for line in routed if (m := re.fullmatch(rf"{name} (\d+)", line.strip()))]
        if len(values) != 1:
            fail(f"{args.report}: '{name}' appears {len(values)} times in 'detailed routes'")
        print(f"{name}: {values[0]}")
        if values[0]:
            problems.append(f"{values[0]} {name}")

    # Slack at each corner on the extracted routes
    extracted = found.get("detailed routes, extracted")
    if extracted is None:
        fail(f"{args.report} has no section 'detailed routes, extracted'")
    slacks = {}
    for line in extracted:
        m = re.fullmatch(r"(\S+): worst setup slack (\S+), worst hold slack (\S+)", line.strip())
        if m:
            try:
                slacks[m.group(1)] = (float(m.group(2)), float(m.group(3)))
            except ValueError:
                fail(f"{args.report}: unreadable slack in '{line.strip()}'")
    for corner in CORNERS:
        if corner not in slacks:
            fail(f"{args.report}: no slack for {corner} on the extracted routes")
        for kind, slack in zip(("setup", "hold"), slacks[corner]):
            item = f"{kind}/func/{corner}"
            row = listed(rows, args.design, "slack", item)
            note = ""
            if slack < 0:
                note = f" (pending: {row})" if row else " (not pending)"
                if not row:
                    problems.append(f"{kind} slack {slack:.3f} ns at {corner}")
            print(f"{kind} slack at {corner}: {slack:.3f} ns{note}")

    if problems:
        fail(", ".join(problems))
    print("check-route: PASS")


if __name__ == "__main__":
    main()
