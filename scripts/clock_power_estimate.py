#!/usr/bin/env python3
"""Clock power of the 1.3 clk_core tree, planned or built, part by part, from 1.2's per-instance sign-off power."""

import argparse
import collections
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gating_estimate import read_activity  # noqa: E402

LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/lib")
CELL = "sky130_fd_sc_hd__"

# First plan
PART_SPAN = 400.0
PART_SIZE = 400
LEAF_SPAN = 120.0
LEAF_SIZE = 32
LEVEL_LOADS = 24
TRIMS = 40
SLEW_AIM = 0.115
ROOT_SLEW = 0.10
EDGE_RATE_AT_TAP = 0.9

# Revised plan, as flow/clock_tree.tcl, clock_local.tcl and clock_heads.tcl build it
REVISED = {"part_span": 350.0, "part_size": 320, "trims": 80, "tap_levels": 50, "leaf_balance": 30}
LEAF_LIGHT = 24
SRAM_WEIGHT = 8
BESIDE_UM = 5.0

# Sign-off power runs at tt, 1.80 V
SUPPLY = 1.8


def fail(message):
    sys.exit(f"clock_power_estimate: {message}")


# Netlist and placement

def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), with escaped names unescaped."""
    instances = {}
    statement = []
    header = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.$]+)\s*\)")
    with open(path) as lines:
        for line in lines:
            if not statement:
                match = header.match(line)
                if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                    continue
            statement.append(line)
            if ");" not in line:
                continue
            text = "".join(statement)
            statement = []
            match = header.match(text)
            name = match.group(2).lstrip("\\").strip()
            pins = {p: n.strip().lstrip("\\") for p, n in pin.findall(text)}
            instances[name] = (match.group(1), pins)
    if not instances:
        fail(f"no instances in {path}")
    return instances


def read_positions(path, wanted):
    """Cell centres in um for the wanted instances, from the DEF's components."""
    positions = {}
    scale = 1000.0
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as lines:
        inside = False
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    if name in wanted:
                        positions[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    return positions


def read_power(path):
    power = {}
    with open(path) as lines:
        for line in lines:
            field = line.rstrip("\n").split("\t")
            if field[0] == "instance":
                continue
            power[field[0]] = (field[1], float(field[2]), float(field[3]), float(field[4]))
    if not power:
        fail(f"no instance power in {path}")
    return power


def read_clock_group(path):
    group = set()
    with open(path) as lines:
        for line in lines:
            if line.startswith("GROUP clock "):
                group.add(line.rstrip("\n").split(" ", 2)[2])
    return group


# Liberty

def liberty_cells(corner, names):
    """Pin capacitances and the delay and slew tables of the named cells at one corner."""
    path = f"{LIBERTY}/{CELL}{corner}.lib"
    text = open(path).read()
    cells = {}
    for name in names:
        start = text.find(f'cell ("{CELL}{name}")')
        if start < 0:
            fail(f"{name} not in {path}")
        end = text.find("\n    cell (", start + 10)
        cells[name] = parse_cell(text[start:end if end > 0 else len(text)])
    return cells


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    return len(text)


def parse_table(text, kind):
    start = text.find(kind + " (")
    if start < 0:
        return None
    body = text[start:block_end(text, start)]
    index_1 = [float(v) for v in re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1).split(",")]
    index_2 = [float(v) for v in re.search(r'index_2\s*\(\s*"([^"]*)"', body).group(1).split(",")]
    rows = re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1)
    values = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', rows)]
    return index_1, index_2, values


def parse_cell(text):
    cell = {"cap": {}, "arcs": {}}
    for match in re.finditer(r'\n\s*pin \("(\w+)"\)', text):
        body = text[match.start():block_end(text, match.start())]
        cap = re.search(r"\n\s*capacitance\s*:\s*([\d.eE+-]+)", body)
        if cap and match.group(1) not in cell["cap"]:
            cell["cap"][match.group(1)] = float(cap.group(1))
        for timing in re.finditer(r"timing \(\)", body):
            arc = body[timing.start():block_end(body, timing.start())]
            related = re.search(r'related_pin\s*:\s*"(\w+)"', arc)
            rise = parse_table(arc, "cell_rise")
            if related and rise:
                cell["arcs"][(related.group(1), match.group(1))] = {
                    "delay": rise, "slew": parse_table(arc, "rise_transition")}
    return cell


def lookup(table, slew, load):
    index_1, index_2, values = table

    def bracket(axis, value):
        upper = next((i for i, point in enumerate(axis) if point >= value), len(axis) - 1)
        upper = max(upper, 1)
        return upper - 1, upper, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])

    i0, i1, u = bracket(index_1, slew)
    j0, j1, v = bracket(index_2, load)
    low = values[i0][j0] + (values[i0][j1] - values[i0][j0]) * v
    high = values[i1][j0] + (values[i1][j1] - values[i1][j0]) * v
    return low + (high - low) * u


# Geometry

def span(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(max(xs) - min(xs), max(ys) - min(ys))


def split_points(points, span_limit, size_limit):
    """Halving at the median of the longer side, as the layout's sink split does."""
    if len(points) <= 1 or (span(points) <= span_limit and len(points) <= size_limit):
        return [points]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(points, key=lambda p: p[axis])
    half = len(ordered) // 2
    return split_points(ordered[:half], span_limit, size_limit) + split_points(ordered[half:], span_limit, size_limit)


def split_clusters(points, span_limit, size_limit):
    """Leaf clusters: cut in proportion to whole clusters, so a part of n sinks takes about n / size leaves."""
    if len(points) <= 1 or (span(points) <= span_limit and len(points) <= size_limit):
        return [points]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(points, key=lambda p: p[axis])
    count = max(2, math.ceil(len(ordered) / size_limit))
    cut = max(1, round(len(ordered) * (count // 2) / count))
    return split_clusters(ordered[:cut], span_limit, size_limit) + split_clusters(ordered[cut:], span_limit, size_limit)


def halve(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(points, key=lambda p: p[axis])
    return [ordered[:len(ordered) // 2], ordered[len(ordered) // 2:]]


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def tree_length(points):
    """Rectilinear spanning tree length (Prim), a close enough stand-in for the routed net."""
    if len(points) < 2:
        return 0.0
    best = [abs(p[0] - points[0][0]) + abs(p[1] - points[0][1]) for p in points]
    done = [False] * len(points)
    done[0] = True
    total = 0.0
    for _ in range(len(points) - 1):
        index = min((i for i in range(len(points)) if not done[i]), key=lambda i: best[i])
        done[index] = True
        total += best[index]
        x, y = points[index]
        for i in range(len(points)):
            if not done[i]:
                best[i] = min(best[i], abs(points[i][0] - x) + abs(points[i][1] - y))
    return total


# 1.2 clock network

PART_NAMES = [
    ("trunk, H-tree and branches", r"^clk_core_tree_"),
    ("tap levels", r"^clk_core_tap_"),
    ("balance pads on the free clock", r"^clk_core_pad_"),
    ("leaf balance buffers", r"^clk_core_leaf_"),
    ("free heads", r"^clk_core_free_.*_buf$"),
]


class Network:
    """clk_core's cells from the pin down, each with its part, the nets it drives and its sinks."""

    def __init__(self, instances):
        self.instances = instances
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in ("X", "Y", "GCLK", "Q", "Q_N"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output(self, name):
        pins = self.instances[name][1]
        for pin in ("GCLK", "X", "Y"):
            if pin in pins:
                return pins[pin]
        return None

    def is_repeater(self, cell):
        kind = cell.split("__")[-1]
        return re.match(r"(clk)?(buf|inv)_\d+$", kind) is not None

    def walk(self, net):
        """Cells of clk_core with their depth class, and each sink with the head above it."""
        self.cells = {}
        self.head_of = {}
        self.head_sinks = collections.defaultdict(list)
        stack = [(net, None, 0)]
        while stack:
            net, head, below = stack.pop()
            for name, pin in self.loads.get(net, []):
                cell = self.instances[name][0]
                kind = cell.split("__")[-1]
                if kind.startswith("sdlclkp") and pin == "CLK":
                    self.cells[name] = ("gate", head)
                    stack.append((self.output(name), name, 0))
                elif self.is_repeater(cell) and pin == "A":
                    part = self.classify(name, head, below)
                    self.cells[name] = (part, head)
                    new_head = name if part == "free heads" else head
                    stack.append((self.output(name), new_head, below + 1 if head else 0))
                elif pin != "DIODE":
                    self.head_of[(name, pin)] = head
                    if head:
                        self.head_sinks[head].append((name, pin))
        return self.cells

    def classify(self, name, head, below):
        for part, pattern in PART_NAMES:
            if re.search(pattern, name):
                return part
        if head is None:
            fail(f"{name} stands on the free clock with no known part")
        if name.startswith("clkbuf_leaf_"):
            return "local leaves"
        return "local roots and inner levels"


def net_cap(switching_w, toggles):
    """Switched capacitance in pF."""
    return switching_w / (0.5 * SUPPLY ** 2 * toggles) * 1e12 if toggles > 0 else 0.0


def toggle_rate(activity, name, pin):
    entry = activity.get(f"{name}.{pin}") or activity.get(re.sub(r"([\[\]])", r"\\\1", name) + f".{pin}")
    return entry[0] if entry else None


def study_kit(folder, network, positions, pin_caps, core_toggles):
    """Per-cell energy and load figures of the 1.2 tree as one kit's sign-off read them."""
    power = read_power(f"{folder}/power/instances.tsv")
    activity = read_activity(f"{folder}/activity/activity.tcl")
    group = read_clock_group(f"{folder}/power/clocks.log")
    missing = [name for name in network.cells if name not in power]
    if missing:
        fail(f"{len(missing)} clock cells of the netlist have no power in {folder}, first {missing[0]}")

    parts = collections.defaultdict(lambda: [0, 0.0])
    energy = collections.defaultdict(list)
    leaf_fit = [0.0, 0.0]
    level_wire = []
    gate_samples = []
    for name, (part, head) in network.cells.items():
        cell, internal, switching, leakage = power[name]
        parts[part][0] += 1
        parts[part][1] += internal + switching + leakage
        out_pin = "GCLK" if part == "gate" else ("X" if "buf" in cell else "Y")
        toggles = toggle_rate(activity, name, out_pin)
        if toggles is None:
            fail(f"no activity for {name}.{out_pin} in {folder}")
        kind = cell.split("__")[-1]
        if toggles > 0:
            energy[kind].append((internal / toggles, leakage))
        if part == "gate":
            clock_toggles = toggle_rate(activity, name, "CLK") or core_toggles
            gate_samples.append((internal, toggles, clock_toggles, leakage))
        load_cap = net_cap(switching, toggles)
        sinks = network.loads.get(network.output(name), [])
        pins = sum(pin_caps.get((network.instances[n][0].split("__")[-1], p), 0.0) for n, p in sinks)
        if part in ("local leaves", "leaf balance buffers") and name in positions:
            points = [positions[name]] + [positions[n] for n, _ in sinks if n in positions]
            leaf_fit[0] += max(load_cap - pins, 0.0)
            leaf_fit[1] += tree_length(points)
        if part == "tap levels" and sinks:
            level_wire.append((load_cap - pins) / len(sinks))

    # Other clocks' trees and every clock-group cell outside clk_core stay as they are
    other = sum(sum(power[name][1:]) for name in group if name not in network.cells and name in power)
    gate_clock = sum(s[0] for s in gate_samples) / len(gate_samples)
    return {
        "parts": dict(parts),
        "other": other,
        "clock_total": sum(sum(power[name][1:]) for name in group if name in power),
        "energy": {kind: (sum(e for e, _ in v) / len(v), sum(l for _, l in v) / len(v)) for kind, v in energy.items()},
        "wire_per_um": leaf_fit[0] / leaf_fit[1],
        "level_wire_per_load": sum(level_wire) / len(level_wire),
        "gate": gate_samples,
        "power": power,
        "activity": activity,
    }


def fit_gate(samples):
    """sdlclkp_4 internal power as a + b * GCLK toggles, least squares over 1.2's gates."""
    n = len(samples)
    xs = [s[1] for s in samples]
    ys = [s[0] for s in samples]
    mean_x = sum(xs) / n
    mean_y = sum(ys) / n
    slope = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / max(sum((x - mean_x) ** 2 for x in xs), 1e-30)
    return mean_y - slope * mean_x, slope, sum(s[3] for s in samples) / n


# 1.3 plan

def tap_points_of(network, positions):
    """Each region's tap point, the mean place of its 1.2 heads (they all stand at the tap)."""
    places = collections.defaultdict(list)
    for name, (part, _) in network.cells.items():
        if part in ("gate", "free heads") and name in positions:
            places[name] = positions[name]
    return places


def estimate(kit, heads, rates, libs, tap_of_head, service=False, all_at_tap=False):
    """Power of the planned tree, part by part, in W."""
    energy = kit["energy"]
    wire = kit["wire_per_um"]
    half_cv2 = 0.5 * SUPPLY ** 2 * 1e-12
    core_toggles = kit["core_toggles"]
    tt = libs["tt_025C_1v80"]
    cap_a = {size: tt[size]["cap"]["A"] for size in ("clkbuf_4", "clkbuf_8", "clkbuf_16")}
    cap_gate = tt["sdlclkp_4"]["cap"]["CLK"]
    gate_a, gate_b, gate_leak = kit["gate_fit"]

    def buffer_power(size, toggles, load):
        internal, leakage = energy[size]
        return internal * toggles + half_cv2 * load * toggles + leakage

    parts = collections.defaultdict(lambda: [0, 0.0])
    chains = []
    off_tap = 0
    longest_reach = 0.0
    taps = collections.Counter()
    leaf_sizes = collections.Counter()
    leaf_slews = []
    queue = list(heads)
    while queue:
        head = queue.pop()
        rate = 1.0 if head["kind"] == "free" else rates[head["original"]][1 if service else 0]
        toggles = rate * core_toggles
        sinks = head["sinks"]
        tap = tap_of_head(head)

        # Leaves, a cluster halved again where even a clkbuf_16 misses the slew aim
        leaf_places = []
        leaf_loads = []
        clusters = split_clusters(sinks, LEAF_SPAN, LEAF_SIZE)
        while clusters:
            cluster = clusters.pop()
            place = centroid([(x, y) for x, y, *_ in cluster])
            load = sum(p[2] for p in cluster) + wire * tree_length([place] + [(x, y) for x, y, *_ in cluster])
            size = "clkbuf_8"
            if lookup(tt["clkbuf_8"]["arcs"][("A", "X")]["slew"], ROOT_SLEW, load) > SLEW_AIM:
                size = "clkbuf_16"
                if lookup(tt["clkbuf_16"]["arcs"][("A", "X")]["slew"], ROOT_SLEW, load) > SLEW_AIM and len(cluster) > 1:
                    clusters.extend(halve(cluster))
                    continue
            leaf_places.append((place, size))
            leaf_loads.append(load)

        # Local root at the part's centroid, the part halved where the root misses the slew aim
        root = centroid([(x, y) for x, y, *_ in sinks])
        root_load = sum(cap_a[size] for _, size in leaf_places) + wire * tree_length([root] + [p for p, _ in leaf_places])
        if lookup(tt["clkbuf_16"]["arcs"][("A", "X")]["slew"], ROOT_SLEW, root_load) > SLEW_AIM and len(leaf_places) > 1:
            queue.extend(dict(head, sinks=half) for half in halve(sinks))
            continue
        taps[head["region"]] += 1
        for (_, size), load in zip(leaf_places, leaf_loads):
            leaf_slews.append(lookup(tt[size]["arcs"][("A", "X")]["slew"], ROOT_SLEW, load))
            leaf_sizes[size] += 1
            parts["leaf buffers"][0] += 1
            parts["leaf buffers"][1] += buffer_power(size, toggles, load)
        parts["local roots"][0] += 1
        parts["local roots"][1] += buffer_power("clkbuf_16", toggles, root_load)

        # Head at the tap, its net to the root
        reach = abs(root[0] - tap[0]) + abs(root[1] - tap[1])
        chains.append({"kind": head["kind"], "head_load": cap_a["clkbuf_16"] + wire * reach, "root_load": root_load,
                       "leaves": [(size, load) for (_, size), load in zip(leaf_places, leaf_loads)]})
        if head["kind"] == "free":
            parts["free heads"][0] += 1
            parts["free heads"][1] += buffer_power("clkbuf_16", core_toggles, cap_a["clkbuf_16"] + wire * reach)
        else:
            gate_rate = rates[head["original"]][1]
            at_tap = all_at_tap or gate_rate < EDGE_RATE_AT_TAP
            off_tap += 0 if at_tap else 1
            longest_reach = max(longest_reach, reach)
            gate_load = cap_a["clkbuf_16"] + (wire * reach if at_tap else 0.0)
            power = gate_a + gate_b * toggles + half_cv2 * gate_load * toggles + gate_leak
            if not at_tap:
                # The gate stands by its root, so the reach runs on the free clock.
                power += half_cv2 * wire * reach * core_toggles
            parts["gates"][0] += 1
            parts["gates"][1] += power

    # Tap levels, each into at most LEVEL_LOADS heads, loads mostly gate clock pins at the tap
    for region, count in taps.items():
        levels = math.ceil(count / LEVEL_LOADS)
        per_level = count / levels
        load = per_level * (cap_gate + kit["level_wire_per_load"])
        parts["tap levels"][0] += levels
        parts["tap levels"][1] += levels * buffer_power("clkbuf_16", core_toggles, load)

    # Trims behind gates, at the median gate rate, each into its local root
    gated = sorted(rates[h["original"]][1 if service else 0] for h in heads if h["kind"] == "gate")
    figures = {"gate parts": parts["gates"][0], "free parts": parts["free heads"][0],
               "gates off the tap": off_tap, "longest gate reach um": longest_reach}
    median = gated[len(gated) // 2]
    parts["trims behind gates"][0] = TRIMS
    parts["trims behind gates"][1] = TRIMS * buffer_power("clkbuf_8", median * core_toggles,
                                                          cap_a["clkbuf_16"] + wire * 20.0)

    # Kept as built in 1.2
    tree = kit["parts"]["trunk, H-tree and branches"]
    parts["trunk, H-tree and branches"] = [tree[0], tree[1]]
    parts["clk_apb, clk_err and other clock cells"] = [0, kit["other"]]
    return parts, leaf_sizes, leaf_slews, chains, figures


def split_count(points, count):
    """Points cut into count groups of about equal size at the longer side, as the local trees do."""
    if count <= 1 or len(points) <= 1:
        return [points]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(points, key=lambda p: p[axis])
    first = count // 2
    cut = max(1, round(len(ordered) * first / count))
    return split_count(ordered[:cut], first) + split_count(ordered[cut:], count - first)


def box_centre(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return ((max(xs) + min(xs)) / 2.0, (max(ys) + min(ys)) / 2.0)


def estimate_revised(kit, heads, rates, libs, tap_of_head, plan, service=False):
    """Power of the revised plan, part by part, in W.

    Every head and its clkbuf_16 root stand at the tap, so the tap-to-part wire is the root's net and
    switches at the head's rate. Roots are priced as clkbuf_16 and trims as clkbuf_16, an upper bound
    for the roots and trims that the balance makes smaller."""
    energy = kit["energy"]
    wire = kit["wire_per_um"]
    half_cv2 = 0.5 * SUPPLY ** 2 * 1e-12
    core_toggles = kit["core_toggles"]
    tt = libs["tt_025C_1v80"]
    cap_a = {size: tt[size]["cap"]["A"] for size in ("clkbuf_4", "clkbuf_8", "clkbuf_16")}
    cap_gate = tt["sdlclkp_4"]["cap"]["CLK"]
    gate_a, gate_b, gate_leak = kit["gate_fit"]
    beside = cap_a["clkbuf_16"] + wire * BESIDE_UM

    def buffer_power(size, toggles, load):
        internal, leakage = energy[size]
        return internal * toggles + half_cv2 * load * toggles + leakage

    parts = collections.defaultdict(lambda: [0, 0.0])
    chains = []
    taps = collections.defaultdict(list)
    leaf_sizes = collections.Counter()
    leaf_slews = []
    longest_reach = 0.0
    single_leaf = 0
    for head in heads:
        rate = 1.0 if head["kind"] == "free" else rates[head["original"]][1 if service else 0]
        toggles = rate * core_toggles
        sinks = head["sinks"]
        tap = tap_of_head(head)

        # Leaves by weight, an SRAM clock pin counting as several registers
        clusters = []
        weight = sum(p[3] for p in sinks)
        for group in split_count(sinks, math.ceil(weight / LEAF_SIZE)):
            clusters.extend(split_points(group, LEAF_SPAN, LEAF_SIZE))
        single_leaf += len(clusters) == 1
        leaves = []
        for cluster in clusters:
            place = box_centre(cluster)
            load = sum(p[2] for p in cluster) + wire * tree_length([place] + [(p[0], p[1]) for p in cluster])
            size = "clkbuf_16" if sum(p[3] for p in cluster) > LEAF_LIGHT else "clkbuf_8"
            leaves.append((place, size, load))
            leaf_sizes[size] += 1
            leaf_slews.append(lookup(tt[size]["arcs"][("A", "X")]["slew"], ROOT_SLEW, load))
            parts["leaf buffers"][0] += 1
            parts["leaf buffers"][1] += buffer_power(size, toggles, load)

        # Root at the tap, its net carrying the wire out to the leaves
        root_load = sum(cap_a[size] for _, size, _ in leaves) + wire * tree_length([tap] + [p for p, _, _ in leaves])
        parts["local roots"][0] += 1
        parts["local roots"][1] += buffer_power("clkbuf_16", toggles, root_load)
        reach = max(abs(p[0] - tap[0]) + abs(p[1] - tap[1]) for p, _, _ in leaves)
        longest_reach = max(longest_reach, reach)
        chains.append({"kind": head["kind"], "head_load": beside, "root_load": root_load,
                       "leaves": [(size, load) for _, size, load in leaves]})

        # Head beside its root
        if head["kind"] == "free":
            parts["free heads"][0] += 1
            parts["free heads"][1] += buffer_power("clkbuf_16", core_toggles, beside)
            taps[head["region"]].append(cap_a["clkbuf_16"])
        else:
            parts["gates"][0] += 1
            parts["gates"][1] += gate_a + gate_b * toggles + half_cv2 * beside * toggles + gate_leak
            taps[head["region"]].append(cap_gate)

    # Tap levels, at least one clkbuf_16 for every LEVEL_LOADS heads, the rest deeper levels that the
    # balance hangs early heads on, each a load of the level above
    base = sum(math.ceil(len(loads) / LEVEL_LOADS) for loads in taps.values())
    levels = max(base, plan["tap_levels"])
    level_load = sum(sum(loads) + len(loads) * kit["level_wire_per_load"] for loads in taps.values())
    level_load += (levels - base) * (cap_a["clkbuf_16"] + kit["level_wire_per_load"])
    internal, leakage = energy["clkbuf_16"]
    parts["tap levels"] = [levels, levels * (internal * core_toggles + leakage) + half_cv2 * level_load * core_toggles]

    # Trims and leaf balance cells on gated nets, at the median gate rate
    gated = sorted(rates[h["original"]][1 if service else 0] for h in heads if h["kind"] == "gate")
    median = gated[len(gated) // 2] * core_toggles
    parts["trims behind gates"] = [plan["trims"], plan["trims"] * buffer_power("clkbuf_16", median, beside)]
    # A leaf balance cell takes over its leaf's sinks, so only the cell and its short input net are added
    parts["leaf balance buffers"] = [plan["leaf_balance"], plan["leaf_balance"] * buffer_power("clkbuf_16", median, beside)]

    tree = kit["parts"]["trunk, H-tree and branches"]
    parts["trunk, H-tree and branches"] = [tree[0], tree[1]]
    parts["clk_apb, clk_err and other clock cells"] = [0, kit["other"]]
    figures = {"gate parts": parts["gates"][0], "free parts": parts["free heads"][0],
               "parts of one leaf": single_leaf, "tap levels at one for every 24 heads": base,
               "longest root reach um": longest_reach}
    return parts, leaf_sizes, leaf_slews, chains, figures


# Built tree

BUILT_PARTS = [
    ("trunk, H-tree and branches", r"^clk_core_tree_"),
    ("tap levels", r"^clk_core_tap_"),
    ("balance pads on the free clock", r"^clk_core_pad_"),
    ("free heads", r"^clk_core_free_"),
    ("local roots", r"^clk_core_local_\d+_root$"),
    ("leaf buffers", r"^clk_core_local_\d+_\d+$"),
    ("trims behind gates", r"^clk_core_trim_"),
    ("leaf balance buffers", r"^clk_core_leaf_"),
]


def read_built(path):
    """Clock cells of a layout as scripts/clock_cells.tcl lists them."""
    cells = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            fields = [field.split() for field in line.split(" | ")]
            name, master, clock, gate, x, y, net, routed = fields[0]
            loads = [(load[0].replace("\\", ""), load[1], load[2], float(load[3]), float(load[4])) for load in fields[1:] if load]
            cells.append({"name": name.replace("\\", ""), "kind": master.split("__")[-1], "clock": clock,
                          "gate": gate.replace("\\", ""), "place": (float(x), float(y)), "net": net,
                          "routed": float(routed), "loads": loads})
    if not cells:
        fail(f"no clock cells in {path}")
    return cells


def built_part(cell):
    if cell["clock"] != "clk_core":
        return "clk_apb, clk_err and other clock cells"
    if cell["kind"].startswith("sdlclkp"):
        return "gates"
    for part, pattern in BUILT_PARTS:
        if re.search(pattern, cell["name"]):
            return part
    return "other cells on clk_core"


def input_caps(masters, macro_libs):
    """Every input pin's capacitance of the named cells, kit cells from the tt Liberty."""
    caps = {}
    kit_cells = sorted({m.split("__")[-1] for m in masters if m.startswith(CELL)})
    for name, cell in liberty_cells("tt_025C_1v80", kit_cells).items():
        for pin, cap in cell["cap"].items():
            caps[(name, pin)] = cap
    for lib in macro_libs:
        text = open(lib).read()
        macro = re.search(r'cell\s*\(\s*"?(\w+)"?\s*\)', text).group(1)
        for match in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)', text):
            body = text[match.start():block_end(text, match.start())]
            cap = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", body)
            if cap:
                caps[(macro, match.group(1))] = float(cap.group(1))
    return caps


def cell_energy(energy, kind):
    """Internal energy a toggle and leakage of a size, a clkbuf that 1.2 lacks scaled from its neighbours."""
    if kind in energy:
        return energy[kind]
    match = re.match(r"clkbuf_(\d+)$", kind)
    if not match or "clkbuf_8" not in energy or "clkbuf_16" not in energy:
        fail(f"no energy figure for {kind}")
    # Each doubling of drive scales energy and leakage as clkbuf_8 to clkbuf_16 did in 1.2.
    steps = math.log2(int(match.group(1)) / 8)
    return tuple(energy["clkbuf_8"][i] * (energy["clkbuf_16"][i] / energy["clkbuf_8"][i]) ** steps for i in (0, 1))


def price_built(kit, cells, clones, rates, caps):
    """Power of the built clock cells, part by part, in W, with the estimate's per-cell model."""
    half_cv2 = 0.5 * SUPPLY ** 2 * 1e-12
    wire = kit["wire_per_um"]
    core_toggles = kit["core_toggles"]
    activity = kit["activity"]
    gate_a, gate_b, gate_leak = kit["gate_fit"]

    def gate_toggles(gate):
        original = clones.get(gate, (gate, None))[0]
        if original in rates:
            return rates[original][0] * core_toggles
        entry = toggle_rate(activity, original, "GCLK")
        if entry is None:
            fail(f"no edge rate for gate {gate}")
        return entry

    parts = collections.defaultdict(lambda: [0, 0.0])
    routed = collections.defaultdict(float)
    spanned = collections.defaultdict(float)
    for cell in cells:
        part = built_part(cell)
        free = activity[cell["clock"]][0]
        toggles = free if cell["gate"] == "-" else gate_toggles(cell["gate"])
        pins = 0.0
        for load, pin, master, _, _ in cell["loads"]:
            key = (master.split("__")[-1], pin)
            if key not in caps:
                fail(f"no capacitance for {master}/{pin} ({load})")
            pins += caps[key]
        length = tree_length([cell["place"]] + [(x, y) for *_, x, y in cell["loads"]])
        load = pins + wire * length
        if cell["kind"].startswith("sdlclkp"):
            out = gate_toggles(cell["name"])
            power = gate_a + gate_b * out + half_cv2 * load * out + gate_leak
        else:
            internal, leakage = cell_energy(kit["energy"], cell["kind"])
            power = internal * toggles + half_cv2 * load * toggles + leakage
        parts[part][0] += 1
        parts[part][1] += power
        routed[part] += cell["routed"]
        spanned[part] += length
    return parts, routed, spanned


def read_clones(path):
    clones = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}: line of {len(fields)} fields")
            clones[fields[0].replace("\\", "")] = (fields[1].replace("\\", ""), fields[2])
    if not clones:
        fail(f"{path} lists no clones")
    return clones


def read_rates(path):
    """Gate edge rates (whole workload, window) by original gate name, from gating_report.py --json."""
    rates = json.load(open(path))
    return {name: (value["workload"], value["window"]) for name, value in rates["gates"].items()}, rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="1.2 layout folder (6_final.def, clock_clones.txt)")
    parser.add_argument("--installed", required=True, help="1.2 sign-off folder, installed kit")
    parser.add_argument("--update", required=True, help="1.2 sign-off folder, kit update")
    parser.add_argument("--previous", help="1.1 sign-off folder, installed kit")
    parser.add_argument("--rates", required=True, help="gate edge rates, gating_report.py --json")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--plan", choices=("first", "revised"), default="revised",
                        help="first: lane gates off their taps, parts 400 um and 400 sinks; revised: the tree the flow builds")
    parser.add_argument("--part-span", type=float, default=REVISED["part_span"], help="revised plan, um")
    parser.add_argument("--part-size", type=int, default=REVISED["part_size"], help="revised plan, sinks")
    parser.add_argument("--trims", type=int, default=REVISED["trims"], help="revised plan, trims behind gates")
    parser.add_argument("--tap-levels", type=int, default=REVISED["tap_levels"], help="revised plan, tap levels in all")
    parser.add_argument("--leaf-balance", type=int, default=REVISED["leaf_balance"], help="revised plan, leaf balance cells")
    parser.add_argument("--built", help="clock cells of a built layout, from scripts/clock_cells.tcl")
    parser.add_argument("--built-clones", help="clone list of the built layout")
    args = parser.parse_args()
    if bool(args.built) != bool(args.built_clones):
        fail("--built and --built-clones go together")
    plan = {"part_span": args.part_span, "part_size": args.part_size, "trims": args.trims,
            "tap_levels": args.tap_levels, "leaf_balance": args.leaf_balance}

    instances = read_netlist(f"{args.installed}/layout/final.v")
    network = Network(instances)
    if "clk_core" not in network.loads:
        fail("no clk_core net in the netlist")
    cells = network.walk("clk_core")
    if not any(part == "gate" for part, _ in cells.values()):
        fail("no clock gate below clk_core")

    libs = {corner: liberty_cells(corner, ["clkbuf_4", "clkbuf_8", "clkbuf_16", "sdlclkp_4"])
            for corner in ("tt_025C_1v80", "ss_100C_1v60", "ff_n40C_1v95")}

    # Sink pin capacitance from the tt Liberty (flops) and the macros' own Liberty
    sink_cells = {instances[name][0] for name, _ in network.head_of}
    pin_caps = {}
    text = open(f"{LIBERTY}/{CELL}tt_025C_1v80.lib").read()
    for cell in sink_cells:
        short = cell.split("__")[-1]
        start = text.find(f'cell ("{cell}")')
        if start >= 0:
            body = text[start:block_end(text, start)]
            for match in re.finditer(r'pin \("(CLK|GATE_N|CLK_N)"\)', body):
                if (short, match.group(1)) in pin_caps:
                    continue
                pin_body = body[match.start():block_end(body, match.start())]
                pin_caps[(short, match.group(1))] = float(re.search(r"\n\s*capacitance\s*:\s*([\d.eE+-]+)", pin_body).group(1))
    for lib in ("macro0.lib", "macro1.lib"):
        macro_text = open(f"{args.installed}/power/{lib}").read()
        macro = re.search(r'cell\s*\(\s*"?(\w+)"?\s*\)', macro_text).group(1)
        for match in re.finditer(r'pin\s*\(\s*"?(clk\d)"?\s*\)', macro_text):
            pin_body = macro_text[match.start():block_end(macro_text, match.start())]
            pin_caps[(macro, match.group(1))] = float(re.search(r"capacitance\s*:\s*([\d.eE+-]+)", pin_body).group(1))
    unknown = {(instances[n][0], p) for n, p in network.head_of if (instances[n][0].split("__")[-1], p) not in pin_caps}
    if unknown:
        fail(f"no clock pin capacitance for {sorted(unknown)[:3]}")

    wanted = set(cells) | {name for name, _ in network.head_of}
    positions = read_positions(f"{args.layout}/6_final.def", wanted)
    clones = read_clones(f"{args.layout}/clock_clones.txt")
    rates, rate_file = read_rates(args.rates)
    for copy, (original, _) in clones.items():
        if original not in rates:
            fail(f"no edge rate for {original}")

    # Sinks with their places and clock pin loads
    heads_places = tap_points_of(network, positions)
    tap_place = collections.defaultdict(list)
    for copy, (original, region) in clones.items():
        if copy in positions:
            tap_place[region].append(positions[copy])
    for name in heads_places:
        match = re.match(r"clk_core_free_(.*)_\d+_buf$", name)
        if match:
            tap_place[match.group(1)].append(positions[name])
    tap_place = {region: centroid(points) for region, points in tap_place.items()}

    sink_points = {}
    for (name, pin), head in network.head_of.items():
        x, y = positions[name]
        cell = instances[name][0]
        weight = 1 if cell.startswith(CELL) else SRAM_WEIGHT
        sink_points[(name, pin)] = (x, y, pin_caps[(cell.split("__")[-1], pin)], weight)
    if args.plan == "first":
        heads = plan_parts_with_caps(network, sink_points, clones, tap_place)
    else:
        heads = plan_parts_with_caps(network, sink_points, clones, tap_place, args.part_span, args.part_size)

    if args.built:
        built_cells = read_built(args.built)
        built_clones = read_clones(args.built_clones)
        masters = {CELL + cell["kind"] for cell in built_cells} | {load[2] for cell in built_cells for load in cell["loads"]}
        caps = input_caps(masters, [f"{args.installed}/power/{lib}" for lib in ("macro0.lib", "macro1.lib")])

    figures = {"kits": {}}
    for label, folder in (("installed", args.installed), ("update", args.update)):
        activity_core = read_activity(f"{folder}/activity/activity.tcl")["clk_core"][0]
        kit = study_kit(folder, network, positions, pin_caps, activity_core)
        kit["core_toggles"] = activity_core
        kit["gate_fit"] = fit_gate(kit["gate"])
        tap_of = lambda h: tap_place[h["region"]]  # noqa: E731
        if args.plan == "first":
            workload, leaf_sizes, leaf_slews, chains, counts = estimate(kit, heads, rates, libs, tap_of)
            service, _, _, _, _ = estimate(kit, heads, rates, libs, tap_of, service=True)
            at_tap, _, _, _, _ = estimate(kit, heads, rates, libs, tap_of, all_at_tap=True)
            at_tap_service, _, _, _, _ = estimate(kit, heads, rates, libs, tap_of, service=True, all_at_tap=True)
        else:
            workload, leaf_sizes, leaf_slews, chains, counts = estimate_revised(kit, heads, rates, libs, tap_of, plan)
            service, _, _, _, _ = estimate_revised(kit, heads, rates, libs, tap_of, plan, service=True)
            at_tap, at_tap_service = workload, service
        figures["kits"][label] = {
            "built_1_2": {part: [count, watts * 1e3] for part, (count, watts) in kit["parts"].items()},
            "other_clocks_mw": kit["other"] * 1e3,
            "clock_group_mw": kit["clock_total"] * 1e3,
            "wire_ff_per_um": kit["wire_per_um"] * 1e3,
            "level_wire_ff_per_load": kit["level_wire_per_load"] * 1e3,
            "energy_fj": {kind: [e * 1e15, l * 1e9] for kind, (e, l) in kit["energy"].items()},
            "gate_fit": kit["gate_fit"],
            "estimate": {part: [count, watts * 1e3] for part, (count, watts) in workload.items()},
            "estimate_mw": sum(w for _, w in workload.values()) * 1e3,
            "service": {part: [count, watts * 1e3] for part, (count, watts) in service.items()},
            "service_mw": sum(w for _, w in service.values()) * 1e3,
            "all_at_tap_mw": sum(w for _, w in at_tap.values()) * 1e3,
            "all_at_tap_service_mw": sum(w for _, w in at_tap_service.values()) * 1e3,
            "gates_all_at_tap": [at_tap["gates"][0], at_tap["gates"][1] * 1e3],
        }
        figures["kits"][label]["stages"] = stage_table(libs, chains, read_wire_scale(folder))
        figures["kits"][label]["counts"] = counts
        if args.built:
            parts, routed, spanned = price_built(kit, built_cells, built_clones, rates, caps)
            figures["kits"][label]["built"] = {part: [count, watts * 1e3] for part, (count, watts) in parts.items()}
            figures["kits"][label]["built_mw"] = sum(w for _, w in parts.values()) * 1e3
            figures["built_wire_um"] = {part: [spanned[part], routed[part]] for part in parts}
        figures["leaf_sizes"] = dict(leaf_sizes)
        figures["leaf_slew_tt_ns"] = [min(leaf_slews), sum(leaf_slews) / len(leaf_slews), max(leaf_slews)]
        figures["kits"][label]["leaves_over_tt_ns"] = {limit: sum(slew > limit for slew in leaf_slews) for limit in (0.115, 0.135, 0.150)}

    if args.previous:
        group = read_clock_group(f"{args.previous}/power/clocks.log")
        power = read_power(f"{args.previous}/power/instances.tsv")
        figures["previous_clock_mw"] = sum(sum(power[n][1:]) for n in group if n in power) * 1e3

    figures["heads"] = {
        "gate parts": sum(1 for h in heads if h["kind"] == "gate"),
        "free parts": sum(1 for h in heads if h["kind"] == "free"),
        "originals": len({h["original"] for h in heads if h["kind"] == "gate"}),
        "sinks": sum(len(h["sinks"]) for h in heads),
        "largest part": max(len(h["sinks"]) for h in heads),
    }
    figures["window"] = rate_file.get("window")
    print_tables(figures)
    if args.built:
        print_built(figures)
    if args.json:
        with open(args.json, "w") as out:
            json.dump(figures, out, indent=1)


def plan_parts_with_caps(network, sink_points, clones, tap_place, part_span=PART_SPAN, part_size=PART_SIZE):
    by_head = collections.defaultdict(list)
    for (name, pin), head in network.head_of.items():
        if head is None:
            fail(f"{name}/{pin} is driven from the free clock with no head")
        if head in clones:
            original, region = clones[head]
            key = ("gate", original, region)
        else:
            match = re.match(r"clk_core_free_(.*)_\d+_buf$", head)
            if not match:
                fail(f"head {head} is neither a listed gate copy nor a free head")
            key = ("free", "", match.group(1))
        by_head[key].append(sink_points[(name, pin)])
    heads = []
    for (kind, original, region), points in sorted(by_head.items()):
        if region not in tap_place:
            fail(f"no tap point for region {region}")
        for part in split_points(points, part_span, part_size):
            heads.append({"kind": kind, "original": original, "region": region, "sinks": part})
    return heads


def read_wire_scale(folder):
    """Wire capacitance at ss and ff against tt, from the sign-off report of the same kit."""
    figures = json.load(open(f"{folder}/report.json"))["figures"]
    typical = figures["wire_capacitance_tt_025C_1v80_pf"]
    return {"ss_100C_1v60": figures["wire_capacitance_ss_100C_1v60_pf"] / typical,
            "ff_n40C_1v95": figures["wire_capacitance_ff_n40C_1v95_pf"] / typical}


# Taps and one tap level as 1.2 reads them at ss; ff taken at 1.2's ff-to-ss ratio of the upper tree
TAP_ARRIVAL = {"ss_100C_1v60": (2.12, 2.22), "ff_n40C_1v95": (0.84, 0.88)}
TAP_LEVEL = {"ss_100C_1v60": (0.21, 0.33), "ff_n40C_1v95": (0.09, 0.15)}
TAP_SLEW = {"ss_100C_1v60": 0.15, "ff_n40C_1v95": 0.07}


def stage_table(libs, chains, wire_scale):
    """Delay behind the tap level of every planned head at ss and ff, from the Liberty tables.

    The wire's own RC is left out, as in 1.2's stage table, and wire capacitance is scaled from tt."""
    stages = {}
    for corner in ("ss_100C_1v60", "ff_n40C_1v95"):
        lib = libs[corner]
        scale = wire_scale[corner]
        depths = []
        figures = collections.defaultdict(list)
        for chain in chains:
            head_cell, related, out = ("sdlclkp_4", "CLK", "GCLK") if chain["kind"] == "gate" else ("clkbuf_16", "A", "X")
            arc = lib[head_cell]["arcs"][(related, out)]
            head_load = chain["head_load"] * scale
            head_delay = lookup(arc["delay"], TAP_SLEW[corner], head_load)
            head_slew = lookup(arc["slew"], TAP_SLEW[corner], head_load)
            arc = lib["clkbuf_16"]["arcs"][("A", "X")]
            root_load = chain["root_load"] * scale
            root_delay = lookup(arc["delay"], head_slew, root_load)
            root_slew = lookup(arc["slew"], head_slew, root_load)
            leaf_delays = []
            for size, load in chain["leaves"]:
                arc = lib[size]["arcs"][("A", "X")]
                leaf_delays.append(lookup(arc["delay"], root_slew, load * scale))
                figures["leaf slew"].append(lookup(arc["slew"], root_slew, load * scale))
            figures[f"{chain['kind']} head"].append(head_delay)
            figures["root"].append(root_delay)
            figures["root slew"].append(root_slew)
            figures["root load"].append(root_load)
            figures["leaf"].extend(leaf_delays)
            depths.append((head_delay + root_delay + min(leaf_delays), head_delay + root_delay + max(leaf_delays)))
        low = min(d[0] for d in depths)
        high = max(d[1] for d in depths)
        stages[corner] = {
            "figures": {name: [min(v), sum(v) / len(v), max(v)] for name, v in figures.items()},
            "behind_level": [low, high],
            "insertion": [TAP_ARRIVAL[corner][0] + TAP_LEVEL[corner][0] + low,
                          TAP_ARRIVAL[corner][1] + TAP_LEVEL[corner][1] + high],
        }
    return stages


def print_tables(figures):
    for label, kit in figures["kits"].items():
        print(f"{label}: 1.2 clock group {kit['clock_group_mw']:.2f} mW, other clocks {kit['other_clocks_mw']:.2f} mW, "
              f"leaf wire {kit['wire_ff_per_um']:.3f} fF/um, level wire {kit['level_wire_ff_per_load']:.1f} fF a load")
        for part, (count, mw) in sorted(kit["built_1_2"].items(), key=lambda item: -item[1][1]):
            print(f"  1.2 {part}: {count} cells, {mw:.2f} mW")
        for part, (count, mw) in kit["estimate"].items():
            print(f"  1.3 {part}: {count} cells, {mw:.2f} mW (all lanes {kit['service'][part][1]:.2f} mW)")
        print(f"  1.3 plan: {kit['counts']}")
        print(f"  1.3 estimate {kit['estimate_mw']:.2f} mW at the workload, {kit['service_mw']:.2f} mW with every lane running")
        print(f"  1.3 with every gate at its tap {kit['all_at_tap_mw']:.2f} mW at the workload, "
              f"{kit['all_at_tap_service_mw']:.2f} mW with every lane running")
    print(f"heads: {figures['heads']}")
    print(f"leaves: {figures['leaf_sizes']}, slew at tt {figures['leaf_slew_tt_ns']}")
    for label, kit in figures["kits"].items():
        print(f"  {label} leaves over a slew at tt (ns): {kit['leaves_over_tt_ns']}")
    if "previous_clock_mw" in figures:
        print(f"1.1 clock group {figures['previous_clock_mw']:.2f} mW")
    for label, kit in figures["kits"].items():
        for corner, stage in kit["stages"].items():
            for name, (low, mean, high) in stage["figures"].items():
                print(f"  {label} {corner} {name}: {low:.3f} / {mean:.3f} / {high:.3f}")
            print(f"  {label} {corner} behind the level {stage['behind_level'][0]:.3f} to {stage['behind_level'][1]:.3f} ns, "
                  f"insertion {stage['insertion'][0]:.2f} to {stage['insertion'][1]:.2f} ns")


def print_built(figures):
    installed = figures["kits"]["installed"]
    update = figures["kits"]["update"]
    names = list(installed["estimate"]) + [p for p in installed["built"] if p not in installed["estimate"]]
    print(f"{'part':40s} {'estimate':>8s} {'mW':>6s} {'update':>6s}   {'built':>6s} {'mW':>6s} {'update':>6s}"
          f"   {'spanned um':>10s} {'routed um':>10s}")
    for part in names:
        estimate = installed["estimate"].get(part, [0, 0.0])
        built = installed["built"].get(part, [0, 0.0])
        wire = figures["built_wire_um"].get(part, [0.0, 0.0])
        print(f"{part:40s} {estimate[0]:8d} {estimate[1]:6.2f} {update['estimate'].get(part, [0, 0.0])[1]:6.2f}"
              f"   {built[0]:6d} {built[1]:6.2f} {update['built'].get(part, [0, 0.0])[1]:6.2f}"
              f"   {wire[0]:10.0f} {wire[1]:10.0f}")
    print(f"{'total':40s} {'':8s} {installed['estimate_mw']:6.2f} {update['estimate_mw']:6.2f}"
          f"   {'':6s} {installed['built_mw']:6.2f} {update['built_mw']:6.2f}")


if __name__ == "__main__":
    main()
