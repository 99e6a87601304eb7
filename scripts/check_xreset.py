#!/usr/bin/env python3
"""Four-state reset simulation of the RTL: no control output unknown once the resets have taken effect."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

BENCH = Path(__file__).resolve().parent / "xreset_tb.sv"
MODES = {"functional": [], "test_mode": ["+test_mode"]}
OUTPUTS = 7
SUMMARY = r"xreset: (\w+): (\d+) cycles checked, (\d+) unknown, (\d+) not zero"


def fail(message):
    print(f"check-xreset: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command that takes TOP FILES..")
    parser.add_argument("--models", type=Path, nargs="+", required=True)
    parser.add_argument("--rtl", type=Path, nargs="+", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    for source in [*args.models, *args.rtl]:
        if not source.is_file():
            fail(f"no source {source}")
    args.work.mkdir(parents=True, exist_ok=True)

    failures = []
    for mode, plusargs in MODES.items():
        command = [*shlex.split(args.simulator), "xreset_tb", *map(str, args.models), *map(str, args.rtl),
                   str(BENCH), *plusargs]
        log = args.work / f"{mode}.log"
        start = time.monotonic()
        try:
            with log.open("w") as out:
                result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                        timeout=args.timeout, check=False)
        except subprocess.TimeoutExpired:
            failures.append(f"{mode}: the simulation took more than {args.timeout} s ({log})")
            continue
        except OSError as error:
            fail(f"the simulator can't start: {error}")
        seconds = time.monotonic() - start

        lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("xreset:")]
        print(f"{mode}:")
        print("\n".join(f"  {line}" for line in lines))
        summary = [match for match in map(re.compile(SUMMARY).match, lines) if match]
        bad = [match.group(1) for match in summary
               if int(match.group(2)) == 0 or int(match.group(3)) > 0 or int(match.group(4)) > 0]
        if len(summary) != OUTPUTS or not any("run ended at" in line for line in lines):
            failures.append(f"{mode}: the simulation did not finish, exit {result.returncode} ({log})")
        elif bad:
            failures.append(f"{mode}: {', '.join(bad)} unknown or not zero ({log})")
        elif result.returncode != 0:
            failures.append(f"{mode}: the simulator exited {result.returncode} after {seconds:.1f} s ({log})")

    if failures:
        fail("; ".join(failures))
    print(f"check-xreset: PASS: {OUTPUTS} outputs, {' and '.join(MODES)} mode")


if __name__ == "__main__":
    main()
