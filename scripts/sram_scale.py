#!/usr/bin/env python3
"""Slow and fast corner ratios of the kit's cells, for the SRAMs' typical-only timing."""

import argparse
import os
import re
import sys
from pathlib import Path

TYPICAL = "tt_025C_1v80"
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
SRAMS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")

FLOPS = [f"{name}_{drive}" for name in ("dfxtp", "sdfxtp") for drive in (1, 2, 4)]
GATES = [f"{name}_{drive}" for name in ("buf", "inv") for drive in (1, 2, 4, 8, 16)]

# Operating points in ns, and in pF for each unit of drive, the same at every corner
DELAY_SLEWS = (0.02, 0.05, 0.1)
DELAY_LOADS = (0.0025, 0.005, 0.01)
CLOCK_SLEWS = (0.05, 0.1, 0.2)
DATA_SLEWS = (0.02, 0.05, 0.1, 0.2)

# A table value this close to zero at tt gives no usable ratio.
SMALLEST_VALUE = 0.02


def block_at(text, start):
    """Text between the brace that follows start and its partner."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    raise ValueError("unbalanced braces")


def groups(text, kind):
    """Each top-level group of a kind in a block, as (argument, body)."""
    found = []
    position = 0
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        if text.count("{", 0, match.start()) == text.count("}", 0, match.start()):
            found.append((match.group(1).strip().strip('"'), block_at(text, match.start())))
        position = match.end()


def attribute(text, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]+)\"?\s*;", text)
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text.replace("\\", " "))]


class Table:
    def __init__(self, body):
        self.index_1 = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body).group(1))
        self.index_2 = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body).group(1))
        rows = re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1)
        flat = numbers(rows.replace('"', " ").replace(",", " "))
        width = len(self.index_2)
        self.values = [flat[row * width:(row + 1) * width] for row in range(len(self.index_1))]
        if len(flat) != len(self.index_1) * width:
            raise ValueError("table size does not match its indices")

    def at(self, first, second):
        """Bilinear interpolation, as the timer does, inside the table."""
        def bracket(index, value):
            if not index[0] <= value <= index[-1]:
                raise ValueError(f"{value} outside {index[0]} to {index[-1]}")
            low = max(position for position, point in enumerate(index[:-1]) if point <= value)
            return low, (value - index[low]) / (index[low + 1] - index[low])

        row, row_weight = bracket(self.index_1, first)
        column, column_weight = bracket(self.index_2, second)
        top = self.values[row][column] * (1 - column_weight) + self.values[row][column + 1] * column_weight
        bottom = self.values[row + 1][column] * (1 - column_weight) + self.values[row + 1][column + 1] * column_weight
        return top * (1 - row_weight) + bottom * row_weight


def read_cells(path, names):
    text = path.read_text()
    cells = {}
    for name in names:
        match = re.search(r'cell\s*\(\s*"?sky130_fd_sc_hd__' + name + r'"?\s*\)', text)
        if not match:
            sys.exit(f"sram-scale: no cell {name} in {path}")
        cells[name] = block_at(text, match.start())
    return cells


def arcs(cell, pin_name, timing_types, table_kinds):
    """Tables of the timing groups of one pin, by (related pin, type, table kind)."""
    found = {}
    for pin, body in groups(cell, "pin"):
        if pin != pin_name:
            continue
        for _, timing in groups(body, "timing"):
            timing_type = attribute(timing, "timing_type") or "combinational"
            if timing_type not in timing_types:
                continue
            related = attribute(timing, "related_pin")
            for kind in table_kinds:
                for _, table in groups(timing, kind):
                    found[(related, timing_type, kind)] = Table(table)
    return found


def delay_arcs(cell_name, cell):
    if cell_name.startswith(("dfxtp", "sdfxtp")):
        return arcs(cell, "Q", ("rising_edge",), ("cell_rise", "cell_fall"))
    output = "X" if cell_name.startswith("buf") else "Y"
    return arcs(cell, output, ("combinational", "combinational_rise", "combinational_fall"),
                ("cell_rise", "cell_fall"))


def check_arcs(cell, check):
    return arcs(cell, "D", (check + "_rising",), ("rise_constraint", "fall_constraint"))


def ratios(libraries, corner, pick, points):
    """Ratio of corner to typical at every point of every picked table."""
    found = []
    for name in libraries[TYPICAL]:
        typical = pick(name, libraries[TYPICAL][name])
        other = pick(name, libraries[corner][name])
        if not typical or set(typical) != set(other):
            sys.exit(f"sram-scale: {name} has different arcs at {TYPICAL} and {corner}")
        for key, table in typical.items():
            for first, second in points(name):
                base = table.at(first, second)
                if abs(base) < SMALLEST_VALUE:
                    continue
                ratio = other[key].at(first, second) / base
                if ratio <= 0:
                    sys.exit(f"sram-scale: {name} {key} changes sign at {corner} ({first}, {second})")
                found.append((ratio, name, key, first, second))
    if not found:
        sys.exit(f"sram-scale: no usable point at {corner}")
    return found


def sram_checks(directory):
    """Signs of the SRAMs' own setup and hold values, on which the rule depends."""
    for sram in SRAMS:
        text = (directory / f"{sram}_TT_1p8V_25C.lib").read_text()
        for check, sign in (("setup_rising", 1), ("hold_rising", -1)):
            values = []
            for block in re.findall(r"timing_type\s*:\s*" + check + r"\s*;.*?values\s*\(([^)]*)\)", text, re.S):
                values += numbers(block.replace('"', " ").replace(",", " "))
            if not values or any(value * sign <= 0 for value in values):
                sys.exit(f"sram-scale: {sram} has {check} values of both signs or none, so the rule does not hold")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    parser.add_argument("--cell-lib", type=Path, default=kit / "sky130_fd_sc_hd" / "lib")
    parser.add_argument("--sram-lib", type=Path, default=kit / "sky130_sram_macros" / "lib")
    arguments = parser.parse_args()

    sram_checks(arguments.sram_lib)
    delay_libraries = {}
    check_libraries = {}
    for corner in (TYPICAL,) + CORNERS:
        path = arguments.cell_lib / f"sky130_fd_sc_hd__{corner}.lib"
        cells = read_cells(path, FLOPS + GATES)
        delay_libraries[corner] = cells
        check_libraries[corner] = {name: cells[name] for name in FLOPS}

    def delay_points(name):
        drive = int(name.rsplit("_", 1)[1])
        return [(slew, round(load * drive, 6)) for slew in DELAY_SLEWS for load in DELAY_LOADS]

    def check_points(name):
        return [(clock, data) for clock in CLOCK_SLEWS for data in DATA_SLEWS]

    print("# Generated by scripts/sram_scale.py (make sram-scale) from the kit's sky130_fd_sc_hd Liberty. Do not edit.")
    print(f"# Ratios of each corner to {TYPICAL} at the same input slew and load, over")
    print(f"# delays: clock to Q of {', '.join(FLOPS)}, and A to X or Y of {', '.join(GATES)},")
    print(f"#   at input slews {', '.join(map(str, DELAY_SLEWS))} ns and loads of "
          f"{', '.join(str(load * 1000) for load in DELAY_LOADS)} fF for each unit of drive")
    print(f"# checks: setup and hold of D against CLK of the flops, at clock slews {', '.join(map(str, CLOCK_SLEWS))} ns")
    print(f"#   and data slews {', '.join(map(str, DATA_SLEWS))} ns, leaving out points under {SMALLEST_VALUE} ns at tt")
    for corner in CORNERS:
        print()
        for label, pick, libraries, points, where in (
                ("delay", delay_arcs, delay_libraries, delay_points, "slew {} ns, load {} pF"),
                ("setup", lambda name, cell: check_arcs(cell, "setup"), check_libraries, check_points,
                 "clock slew {} ns, data slew {} ns"),
                ("hold", lambda name, cell: check_arcs(cell, "hold"), check_libraries, check_points,
                 "clock slew {} ns, data slew {} ns")):
            found = sorted(ratios(libraries, corner, pick, points))
            for end, (ratio, name, key, first, second) in (("min", found[0]), ("max", found[-1])):
                print(f"# {corner} {label} {end} {ratio:.3f}: {name} {key[0]} {key[2]} at {where.format(first, second)}")
            print(f"dict set sram_scale {corner} {label} {{min {found[0][0]:.3f} max {found[-1][0]:.3f} "
                  f"points {len(found)}}}")


if __name__ == "__main__":
    main()
