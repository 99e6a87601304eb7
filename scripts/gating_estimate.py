#!/usr/bin/env python3
"""Clock power that gating can save, from a sign-off power run's activity and instance power.

Usage: gating_estimate.py SIGNOFF_DIR [--markdown]

SIGNOFF_DIR is a sign-off output folder (activity/activity.tcl, power/instances.tsv, report.json).
"""

import argparse
import collections
import json
import re
import sys

import numpy as np

# Planned gate groups of release 1.1
# Each entry: group, pattern on register names, rule for its load rate, argument.
#   symbol k   : k loads per symbol of the register's lane
#   enable     : the register's own enable pin duty in the measured netlist
#   records k  : k loads per error record fetched
#   accesses k : k loads per APB access
#   writes     : one load per register write (each word is written once a configuration)
#   sibling R  : the duty of register R's output in the same instance
GROUPS = [
    ("filter delay line", r"u_filter\.taps", "symbol", 1),
    ("filter output", r"u_filter\.y_[iq]", "symbol", 2),
    ("Farrow window", r"u_farrow\.window", "symbol", 2),
    ("Farrow partial weights", r"u_farrow\.(w3_outer|w3_inner|w2_third|w1_even|w1_odd|center)", "symbol", 2),
    ("Farrow basis weights", r"u_farrow\.(w3|w2|w1|w0_half)\[", "symbol", 2),
    ("Farrow weight delays", r"u_farrow\.(w1_delay|w0_delay)", "symbol", 2),
    ("lane point register", r"u_input\.point_[iq]", "symbol", 2),
    ("lane table address", r"u_input\.read_addr", "symbol", 1),
    ("table read capture", r"u_table\.u_sram\.p1_rdata", "symbol", 1),
    ("table port-0 read capture", r"u_(table|nco)\.u_sram\.p0_rdata", "enable", None),
    ("configuration words", r"u_csr_block\.(coef_reg|step_reg|fcw_reg|phase_reg|gain|mu)\[", "writes", None),
    ("event counters", r"u_csr_block\.(dropped_count|applied_count|underrun_count)", "records", 1),
    ("table window request", r"u_csr_block\.tab_(we|nco|lane|addr|wdata)", "accesses", 1),
    ("register read select and answer", r"u_csr_block\.(read_global|read_lane|read_word|acc_rdata)", "accesses", 1),
    ("APB holding registers", r"u_apb_bridge\.(hold_|acc_|resp_|apb_prdata)", "accesses", 1),
    ("error FIFO words", r"u_err_fifo\.(entry|g_entry)", "records", 0.125),
    ("queue write, fetch and record", r"u_err_queue\.(write_addr|write_data|fetch_addr|rec_data)", "records", 1),
    ("LMS port and record", r"u_lms_update\.(port_|read_select|err_[iq]|step_mu)", "records", 3),
    ("LMS read data and answer", r"u_lms_update\.(read_data|tab_rdata|old_[iq])", "records", 6),
    ("LMS step products", r"u_lms_update\.(prod_|scaled_)", "records", 1),
    ("SRAM port-0 request", r"u_sram\.(wdata0|addr0|we0)\[?", "sibling", "req0"),
    ("SRAM write forward", r"u_sram\.forward_data", "sibling", "req0"),
]

# Planned gates: count, clock edges a core cycle at the gate's input
PLANNED_GATES = [(78, 1.0), (36, 0.25)]


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    args = parser.parse_args()
    activity = read_activity(f"{args.signoff_dir}/activity/activity.tcl")
    report = json.load(open(f"{args.signoff_dir}/report.json"))
    figures = report["figures"]
    core_toggles = activity["clk_core"][0]
    core_hz = core_toggles / 2
    cycles = figures["workload_ns"] * 1e-9 * core_hz

    # Register instances and their clock edges a core cycle
    flops = {}
    with open(f"{args.signoff_dir}/power/instances.tsv") as lines:
        for line in lines:
            field = line.rstrip("\n").split("\t")
            if field[0] == "instance":
                continue
            cell = field[1].split("__")[-1]
            if not re.match(r"(sdf|sedf)", cell):
                continue
            clock = activity.get(field[0] + ".CLK")
            if clock is None:
                sys.exit(f"gating_estimate: no clock activity for {field[0]}")
            data = activity.get(field[0] + ".Q", (0.0, 0.0))[0]
            flops[field[0]] = dict(cell=cell, clock=clock[0], data=data,
                                   power=float(field[2]) + float(field[3]))
    if not flops:
        sys.exit("gating_estimate: no registers found")

    # Energy of one clock edge at a register, fitted over every register
    fit = np.array([[f["clock"], f["data"], 1.0] for f in flops.values()])
    power = np.array([f["power"] for f in flops.values()])
    coefficients = np.linalg.lstsq(fit, power, rcond=None)[0]
    register_edge_j = 2 * coefficients[0]
    total_edges = sum(f["clock"] for f in flops.values()) / 2 / core_hz
    network_w = figures["clock_power_mw"] * 1e-3
    network_edge_j = network_w / (total_edges * core_hz)

    # Measured rates a core cycle
    def duty(name):
        if name not in activity:
            sys.exit(f"gating_estimate: no activity for {name}")
        return activity[name][1]

    symbol_rate = {}
    for lane in range(3):
        symbol_rate[lane] = duty(f"g_lane[{lane}].u_lane.u_input.read_addr[0]$_DFFE_PP_.DE")
    record_rate = duty("u_err_queue.rec_data[0]$_DFFE_PP_.DE")
    access_rate = duty("u_apb_bridge.acc_wdata[0]$_DFFE_PP_.DE")

    rows = []
    claimed = set()
    for group, pattern, rule, argument in GROUPS:
        names = [n for n in flops if re.search(pattern, n) and n not in claimed]
        if not names:
            sys.exit(f"gating_estimate: no registers for group {group}")
        claimed.update(names)
        before = sum(flops[n]["clock"] for n in names) / 2 / core_hz
        after = 0.0
        for name in names:
            if rule == "symbol":
                lane = int(re.search(r"g_lane\[(\d)\]", name).group(1))
                rate = argument * symbol_rate[lane]
            elif rule == "enable":
                rate = duty(name + ".DE")
            elif rule == "records":
                rate = argument * record_rate
            elif rule == "accesses":
                rate = argument * access_rate
            elif rule == "sibling":
                prefix = name[:name.index("u_sram.") + len("u_sram.")]
                keys = [k for k in activity if k.startswith(prefix + argument) and k.endswith(".Q")]
                if len(keys) != 1:
                    sys.exit(f"gating_estimate: no single {argument} beside {name}")
                rate = activity[keys[0]][1]
            else:
                rate = 1.0 / cycles
            after += min(rate, flops[name]["clock"] / 2 / core_hz)
        rows.append((group, len(names), before, after))

    print(f"workload: {cycles:.0f} core cycles at {core_hz / 1e6:.1f} MHz")
    print(f"symbols a core cycle, lanes 0-2: "
          + ", ".join(f"{symbol_rate[lane]:.4f}" for lane in range(3)))
    print(f"records a core cycle: {record_rate:.4f}, APB accesses a core cycle: {access_rate:.4f}")
    print(f"register clock edges a core cycle: {total_edges:.0f} over {len(flops)} registers")
    print(f"energy a clock edge: {register_edge_j * 1e15:.1f} fJ in the register (fit), "
          f"{network_edge_j * 1e15:.1f} fJ in the clock network (average)")
    print()
    print("| group | bits | edges a cycle, 1.0 | planned | saved | register mW | with network mW |")
    print("|---|---|---|---|---|---|---|")
    saved_edges = 0.0
    for group, bits, before, after in rows:
        saved = before - after
        saved_edges += saved
        low = saved * core_hz * register_edge_j * 1e3
        high = saved * core_hz * (register_edge_j + network_edge_j) * 1e3
        print(f"| {group} | {bits} | {before:.1f} | {after:.1f} | {saved:.1f} | {low:.2f} | {high:.2f} |")
    low = saved_edges * core_hz * register_edge_j * 1e3
    high = saved_edges * core_hz * (register_edge_j + network_edge_j) * 1e3
    gated_bits = sum(bits for _, bits, _, _ in rows)
    print(f"| total | {gated_bits} | | | {saved_edges:.0f} | {low:.2f} | {high:.2f} |")

    # Cost of the planned gates, from the measured gates' internal power per input edge
    gate_j = []
    with open(f"{args.signoff_dir}/power/instances.tsv") as lines:
        for line in lines:
            field = line.rstrip("\n").split("\t")
            if field[0] != "instance" and field[1].endswith("__sdlclkp_4"):
                gate_j.append(float(field[2]) / (activity[field[0] + ".CLK"][0] / 2))
    if not gate_j:
        sys.exit("gating_estimate: no clock gates in the measured netlist")
    gate_edge_j = float(np.median(gate_j))
    cost = sum(count * rate for count, rate in PLANNED_GATES) * core_hz * gate_edge_j * 1e3
    print(f"planned gates: {sum(c for c, _ in PLANNED_GATES)}, {gate_edge_j * 1e15:.1f} fJ an input edge, "
          f"{cost:.2f} mW")
    print(f"net saving: {low - cost:.1f} to {high - cost:.1f} mW")
    print()
    print(f"power at the workload: {figures['power_mw']:.1f} mW, clock network {figures['clock_power_mw']:.1f} mW, "
          f"registers {figures['sequential_power_mw']:.1f} mW")
    print(f"edges a cycle: {total_edges:.0f} before, {total_edges - saved_edges:.0f} planned")


if __name__ == "__main__":
    main()
