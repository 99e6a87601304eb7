#!/usr/bin/env python3
"""Bad inputs for the scan shift check: a netlist with the scan inputs of two flops of one chain
exchanged, chain lists that move the last flop of another chain to the next or leave it out, two
neighbours of a third chain listed in each other's place, and a netlist whose APB holding-register
clock gate has its scan enable tied low."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--swap-chain", type=int, default=2)
    parser.add_argument("--short-chain", type=int, default=6)
    parser.add_argument("--order-chain", type=int, default=4)
    args = parser.parse_args()

    listing = args.chains.read_text().splitlines()
    rows = [line.split() for line in listing if line and not line.startswith("#")]
    swapped = [row[3] for row in rows if int(row[0]) == args.swap_chain]
    if len(swapped) < 3:
        sys.exit(f"chain {args.swap_chain} is too short to take a fault")
    first = re.sub(r"\\(.)", r"\1", swapped[len(swapped) // 3])
    second = re.sub(r"\\(.)", r"\1", swapped[2 * len(swapped) // 3])

    # Scan input nets of the two flops
    header = re.compile(r"^\s*sky130_\w+\s+\\?(\S+)\s*\(")
    scan_input = re.compile(r"\.SCD\(([^()]*)\)")
    lines = args.netlist.read_text().splitlines(keepends=True)
    found = {}
    instance = None
    for index, line in enumerate(lines):
        match = header.match(line)
        if match:
            instance = match.group(1)
        match = scan_input.search(line)
        if match and instance in (first, second):
            found[instance] = (index, match.group(1))
    if len(found) != 2:
        sys.exit(f"the scan inputs of {first} and {second} are not in {args.netlist}")

    for instance, other in ((first, second), (second, first)):
        index = found[instance][0]
        lines[index] = scan_input.sub(lambda match, net=found[other][1]: f".SCD({net})", lines[index])
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "layout.v").write_text("".join(lines))

    # Scan enable of the APB holding-register gate tied low, whose registers are all on chain 6
    gated = args.netlist.read_text().splitlines(keepends=True)
    gate_header = re.compile(r"^\s*sky130_fd_sc_hd__sdlclkp_\w+\s+\\?(u_apb_bridge\.u_gate_hold\.u_cell)\s*\(")
    gate = None
    for index, line in enumerate(gated):
        match = gate_header.match(line)
        if match and gate is None:
            gate = match.group(1)
        if gate is not None and ".SCE(" in line:
            gated[index] = re.sub(r"\.SCE\([^()]*\)", ".SCE(1'b0)", line)
            break
    else:
        sys.exit(f"no APB holding-register clock gate with a scan enable in {args.netlist}")
    (args.out / "layout_gate.v").write_text("".join(gated))

    # Chain lists: the last flop of one chain moved to the end of the next, and left out
    short = [row for row in rows if int(row[0]) == args.short_chain]
    longer = [row for row in rows if int(row[0]) == args.short_chain + 1]
    last = short[-1]
    moved = f"{longer[0][0]} {longer[0][1]} {len(longer)} {last[3]}"
    kept = [line for line in listing if line.split()[:3] != last[:3]]
    (args.out / "scan_chains_short.txt").write_text("\n".join(kept) + "\n")
    position = kept.index(" ".join(longer[-1]))
    kept.insert(position + 1, moved)

    # Two neighbours of a third chain listed in each other's place
    ordered = [index for index, line in enumerate(kept) if line.split()[:1] == [str(args.order_chain)]]
    first_index, second_index = ordered[len(ordered) // 2], ordered[len(ordered) // 2 + 1]
    first_row, second_row = kept[first_index].split(), kept[second_index].split()
    kept[first_index] = " ".join([*first_row[:3], second_row[3]])
    kept[second_index] = " ".join([*second_row[:3], first_row[3]])
    (args.out / "scan_chains.txt").write_text("\n".join(kept) + "\n")

    print(f"chain {args.swap_chain}: scan inputs of {first} and {second} exchanged")
    print(f"chain {args.short_chain}: last flop listed at the end of chain {args.short_chain + 1} "
          f"(scan_chains.txt) and left out (scan_chains_short.txt)")
    print(f"chain {args.order_chain}: positions {first_row[2]} and {second_row[2]} exchanged in scan_chains.txt")
    print(f"{gate}: scan enable tied low (layout_gate.v)")


if __name__ == "__main__":
    main()
