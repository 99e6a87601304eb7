#!/usr/bin/env python3
"""Compare two figure files of the hand-off read-back, name by name, within a tolerance in ns."""

import argparse
import sys


def read_figures(path):
    figures = {}
    try:
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) == 2:
                    figures[words[0]] = float(words[1])
    except OSError as error:
        return None, str(error)
    if not figures:
        return None, f"{path} holds no figures"
    return figures, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--unit", default="ps", choices=["ps", "um2", "count"])
    parser.add_argument("--failures-only", action="store_true")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    reference, problem = read_figures(args.reference)
    if reference is None:
        print(f"check-handoff: FAIL: {args.label}: {problem}")
        return 1
    candidate, problem = read_figures(args.candidate)
    if candidate is None:
        print(f"check-handoff: FAIL: {args.label}: {problem}")
        return 1

    scale = 1000 if args.unit == "ps" else 1
    failures = 0
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate or name not in reference:
            side = args.candidate if name not in candidate else args.reference
            print(f"{args.label:28} {name:24} missing in {side}  FAIL")
            failures += 1
            continue
        difference = candidate[name] - reference[name]
        verdict = "PASS" if abs(difference) <= args.tolerance else "FAIL"
        failures += verdict == "FAIL"
        if verdict == "FAIL" or not args.failures_only:
            shown = f"{difference * scale:+7.1f}" if args.unit == "ps" else f"{difference:+9.4f}"
            if args.unit == "count":
                shown = f"{difference:+7.0f}"
            print(f"{args.label:28} {name:24} {reference[name]:9.4f} {candidate[name]:9.4f} {shown} {args.unit}  {verdict}")
    if failures:
        print(f"check-handoff: FAIL: {args.label}: {failures} figures differ by more than {args.tolerance * scale:g} {args.unit}")
        return 1
    print(f"{args.label:28} {len(reference)} figures within {args.tolerance * scale:g} {args.unit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
