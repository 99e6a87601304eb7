#!/usr/bin/env python3
"""Clock gating of a netlist and its clock edges at the workload, from a sign-off power run.

Usage: gating_report.py NETLIST SIGNOFF_DIR
       gating_report.py --bench-log LOG [--window-file FILE] [--json FILE]

NETLIST is the synthesized netlist, SIGNOFF_DIR a sign-off output folder with activity/activity.tcl
and power/instances.tsv of the final netlist. LOG is the workload run of make gating-window.
"""

import argparse
import collections
import json
import re
import sys

from gating_estimate import GROUPS, read_activity

CELL = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|[\w$]+)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.$]+)\s*\)")


def read_netlist(path):
    """Registers with their clock nets, and clock gates with their output nets."""
    registers = {}
    gates = {}
    cell = None
    text = []
    with open(path) as lines:
        for line in lines:
            if cell is None:
                match = CELL.match(line)
                if not match:
                    continue
                cell = (match.group(1), match.group(2).strip().lstrip("\\"))
                text = [line]
            else:
                text.append(line)
            if ");" not in line:
                continue
            master, name = cell
            pins = {pin: net.strip() for pin, net in PIN.findall("".join(text))}
            kind = master.split("__")[1]
            if kind.startswith("sdlclkp") or kind.startswith("dlclkp"):
                gates[name] = pins.get("GCLK")
            elif re.match(r"(s?e?df|dfr|dfs)", kind) and "CLK" in pins:
                registers[name] = pins["CLK"]
            cell = None
    return registers, gates


def bench_rates(log, window_file, json_file):
    """Each gate's edges a core cycle over the workload and over the window where every lane runs."""
    counted = None
    window = None
    gates = {}
    with open(log) as lines:
        for line in lines:
            match = re.match(r"gating window: counted (\d+) core edges", line)
            if match:
                counted = int(match.group(1))
            match = re.match(r"gating window: from ([\d.]+) ns to ([\d.]+) ns, (\d+) core cycles after edge (\d+), "
                             r"every lane enabled before (\d+)", line)
            if match:
                window = {"from_ns": float(match.group(1)), "to_ns": float(match.group(2)),
                          "cycles": int(match.group(3)), "after_edge": int(match.group(4)),
                          "all_lanes": int(match.group(5))}
            match = re.match(r"gating window gate (\S+) (\d+) (\d+)$", line)
            if match:
                # bureya_dpd_tb.dut.PATH.u_window_counter names the netlist's PATH
                path = match.group(1).split(".", 2)[2].rsplit(".", 1)[0]
                gates[path] = (int(match.group(2)), int(match.group(3)))
    if window is None:
        sys.exit(f"gating_report: no window with every lane running in {log}")
    if not counted or not gates:
        sys.exit(f"gating_report: no gate counts in {log}")

    if window_file:
        with open(window_file, "w") as out:
            out.write(f"{window['from_ns']:.3f} {window['to_ns']:.3f} {window['cycles']}\n")
    rates = {path: {"workload": total / counted, "window": inside / window["cycles"]}
             for path, (total, inside) in gates.items()}
    if json_file:
        with open(json_file, "w") as out:
            json.dump({"counted_cycles": counted, "window": window, "gates": rates}, out, indent=1)

    print(f"window with every lane running: {window['from_ns']:.3f} to {window['to_ns']:.3f} ns, "
          f"{window['cycles']} core cycles after edge {window['after_edge']} "
          f"(every lane enabled before {window['all_lanes']} of them); workload {counted} core cycles")
    print(f"gates: {len(gates)}")
    print()
    print("| gate | edges a cycle, workload | edges a cycle, every lane running |")
    print("|---|---|---|")
    for path, rate in sorted(rates.items(), key=lambda item: -item[1]["window"]):
        print(f"| {path} | {rate['workload']:.4f} | {rate['window']:.4f} |")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("signoff_dir", nargs="?")
    parser.add_argument("--bench-log")
    parser.add_argument("--window-file")
    parser.add_argument("--json")
    args = parser.parse_args()
    if args.bench_log:
        bench_rates(args.bench_log, args.window_file, args.json)
        return
    if not args.netlist or not args.signoff_dir:
        parser.error("NETLIST and SIGNOFF_DIR, or --bench-log")

    registers, gates = read_netlist(args.netlist)
    if not registers or not gates:
        sys.exit(f"gating_report: no registers or no clock gates in {args.netlist}")
    gated_nets = set(gates.values())
    behind = {name for name, net in registers.items() if net in gated_nets}

    # Clock edges at the workload, per core cycle, from the final netlist's registers
    activity = read_activity(f"{args.signoff_dir}/activity/activity.tcl")
    core_hz = activity["clk_core"][0] / 2
    edges = {}
    with open(f"{args.signoff_dir}/power/instances.tsv") as lines:
        for line in lines:
            field = line.rstrip("\n").split("\t")
            if field[0] == "instance" or not re.match(r"(sdf|sedf)", field[1].split("__")[-1]):
                continue
            clock = activity.get(field[0] + ".CLK")
            if clock is None:
                sys.exit(f"gating_report: no clock activity for {field[0]}")
            edges[field[0]] = clock[0] / 2 / core_hz

    def base(name):
        return re.sub(r"\$.*$", "", name)

    final = {base(name): value for name, value in edges.items()}
    missing = [name for name in registers if base(name) not in final]
    if missing:
        sys.exit(f"gating_report: {len(missing)} registers of the netlist have no activity, first {missing[0]}")

    print(f"clock gates: {len(gates)}")
    print(f"register bits behind a gate: {len(behind)} of {len(registers)} "
          f"({100.0 * len(behind) / len(registers):.1f}%)")
    print(f"register clock edges a core cycle at the workload: {sum(final.values()):.0f}")
    print()
    print("| group | bits | edges a cycle |")
    print("|---|---|---|")
    claimed = set()
    for group, pattern, _, _ in GROUPS:
        names = [n for n in final if re.search(pattern, n) and n not in claimed]
        if not names:
            sys.exit(f"gating_report: no registers for group {group}")
        claimed.update(names)
        print(f"| {group} | {len(names)} | {sum(final[n] for n in names):.1f} |")

    # Registers on a free or lane clock only, by register name
    print()
    print("| register without a gate of its own | bits | edges a cycle |")
    print("|---|---|---|")
    free = collections.defaultdict(lambda: [0, 0.0])
    for name, net in registers.items():
        if name in behind and not re.search(r"u_clock_gate", gates_driving(net, gates)):
            continue
        key = re.sub(r"\[\d+\]", "", base(name))
        free[key][0] += 1
        free[key][1] += final[base(name)]
    for key, (bits, value) in sorted(free.items(), key=lambda item: -item[1][0]):
        print(f"| {key} | {bits} | {value:.1f} |")


def gates_driving(net, gates):
    for name, output in gates.items():
        if output == net:
            return name
    return ""


if __name__ == "__main__":
    main()
