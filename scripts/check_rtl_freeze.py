#!/usr/bin/env python3
"""Proof that every RTL module changed since a reference release equals its reference version."""

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

STATUS = r"Of those cells (\d+) are proven and (\d+) are unproven"
UNPROVEN = r"Unproven \$equiv \S+: \\?(\S+?)_gold\b"
GATE_CELL = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
WITH_ENABLE = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}
LISTED_REASON = "register stage added/changed, locked bench and gate edge check stand in"

# Against release 1.0 the test enable opens every gate during shift, where the reference registers
# held, so both sides are compared in functional mode with it low and the scan check covers shift.
# A reference whose gates open in shift as well is compared with it free (--with-scan).
SCAN_ENABLE = "scan_en"
NAME = "check-rtl-freeze"


class CheckError(Exception):
    pass


def fail(message):
    print(f"{NAME}: FAIL: {message}")
    sys.exit(1)


def git_show(revision, path):
    result = subprocess.run(["git", "show", f"{revision}:{path}"], capture_output=True, text=True, check=False)
    if result.returncode != 0:
        fail(f"{path} can't be read at {revision}: {result.stderr.strip()}")
    return result.stdout


class Table:
    """Listed, boxed, inside and gated entries of a changes table."""

    FORMS = {
        "listed": "listed MODULE DETAIL",
        "box": "box MODULE SUBMODULE",
        "inside": "inside MODULE PARENT..",
        "gated": "gated MODULE CLOCK SOURCE ENABLE",
    }

    def __init__(self, path):
        self.listed = {}
        self.boxes = {}
        self.inside = {}
        self.gated = {}
        for number, line in enumerate(path.read_text().splitlines(), 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            kind = fields[0]
            if kind not in self.FORMS or len(fields) < 3 or (kind == "gated" and len(fields) != 5) \
                    or (kind == "box" and len(fields) != 3):
                fail(f"{path}:{number}: expected {' or '.join(repr(form) for form in self.FORMS.values())}")
            module = fields[1]
            if kind == "listed":
                self.listed[module] = line.split(None, 2)[2]
            elif kind == "box":
                self.boxes.setdefault(module, []).append(fields[2])
            elif kind == "inside":
                self.inside[module] = fields[2:]
            else:
                self.gated.setdefault(module, []).append(tuple(fields[2:]))

    def modules(self):
        return self.listed.keys() | self.boxes.keys() | self.inside.keys() | self.gated.keys()


# Each side is read with its boxed submodules left as instances and written out flat, before the
# clock gates are read as enables. Memories are mapped to registers only after that, because a
# write port may sit on a gated clock.
def prepare_script(module, reference, current, liberty, boxes, rtl_modules, work):
    lines = [f"read_liberty -lib {' '.join(map(str, liberty))}", "design -save cells"]
    box_options = " ".join(f"--blackboxed-module {box}" for box in boxes if box in rtl_modules)
    for files, side in ((reference, "reference"), (current, "current")):
        lines += [
            "design -load cells",
            f"read_slang --top {module} {box_options} {' '.join(map(str, files))}",
            f"hierarchy -top {module}",
            "proc",
            "flatten",
            "memory -nomap",
            "opt_clean",
            f"rename {module} {side}",
            f"select {side}",
            f"write_json -selected -noscopeinfo {work / side}.json",
        ]
    return "\n".join([*lines, ""])


# Registers are paired by name and bit position, so a register whose range moved to 0 still pairs
# with its reference self. Every register steps on one clock here, which is why each register's
# clock port is compared separately before the proof.
def proof_script(liberty, netlist):
    return "\n".join([
        f"read_liberty -lib {' '.join(map(str, liberty))}",
        f"read_json {netlist}",
        "memory_map",
        "async2sync",
        "opt_clean",
        "equiv_make reference current equiv",
        "hierarchy -top equiv",
        "equiv_struct",
        "equiv_simple",
        "equiv_induct -seq 1",
        "equiv_status -assert",
        "",
    ])


def binary(value, width=32):
    return format(value, f"0{width}b")


def parameter_bit(cell, name, index):
    value = cell["parameters"][name]
    return value[-1 - index] == "1"


class Netlist:
    """One flat module of the JSON netlist, with room for new cells and bits."""

    def __init__(self, module, side):
        self.module = module
        self.side = side
        self.cells = module["cells"]
        bits = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
        bits += [bit for cell in self.cells.values() for port in cell["connections"].values()
                 for bit in port if isinstance(bit, int)]
        self.next_bit = max(bits, default=1) + 1
        self.next_cell = 0
        self.box_inputs = {}

    def fresh(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add(self, kind, a, b=None):
        return self.add_cell(kind, a, b)[1]

    def add_cell(self, kind, a, b=None):
        width = len(a)
        output = self.fresh(width)
        parameters = {"A_SIGNED": binary(0), "A_WIDTH": binary(width), "Y_WIDTH": binary(width)}
        connections = {"A": a, "Y": output}
        if b is not None:
            parameters.update({"B_SIGNED": binary(0), "B_WIDTH": binary(width)})
            connections["B"] = b
        name = f"$proof${self.next_cell}"
        self.cells[name] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "connections": connections}
        self.next_cell += 1
        return name, output

    def all_of(self, bits):
        result = bits[0]
        for bit in bits[1:]:
            result = self.add("$and", [result], [bit])[0]
        return result

    def tie_low(self, port):
        if self.module["ports"].get(port, {}).get("direction") != "input":
            return
        bits = set(self.module["ports"].pop(port)["bits"])
        for cell in self.cells.values():
            for name, connection in cell["connections"].items():
                cell["connections"][name] = ["0" if bit in bits else bit for bit in connection]
        for name, net in list(self.module["netnames"].items()):
            if bits & set(net["bits"]):
                del self.module["netnames"][name]


# A gated register is read as a register on the gate's own clock that loads when the gate's enable
# (GATE or SCE) was high before the edge, and holds otherwise, as the latch in the cell makes it.
# Gates behind gates multiply their enables. A cut box's clock pin on a gated clock reads the root
# clock, and the enable becomes an output of its own, so a macro behind the lane gate is compared
# by the edges it sees. A gated clock that reaches anything but a register clock, a memory write
# clock, a box pin or another gate's clock input fails the check, and so does a falling-edge
# register behind a gate, because that reading would not hold there.
def gates_as_enables(netlist):
    gates = {}
    for name, cell in netlist.cells.items():
        if GATE_CELL.match(cell["type"]):
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (name, pins["CLK"][0], pins["GATE"][0], pins["SCE"][0])

    enables = {}

    def root(clock):
        chain = []
        seen = set()
        while clock in gates:
            if clock in seen:
                raise CheckError(f"{netlist.side}: clock gates in a loop")
            seen.add(clock)
            name, source, gate, test = gates[clock]
            if name not in enables:
                enables[name] = netlist.add("$or", [gate], [test])[0]
            chain.append(enables[name])
            clock = source
        return clock, chain

    registers = 0
    for name, cell in list(netlist.cells.items()):
        kind = cell["type"]
        pins = cell["connections"]

        # Memory write ports
        if kind == "$mem_v2":
            width = int(cell["parameters"]["WIDTH"], 2)
            for port, clock in enumerate(pins["RD_CLK"]):
                if root(clock)[1]:
                    raise CheckError(f"{netlist.side}: read port {port} of {name} is on a gated clock")
            for port, clock in enumerate(pins["WR_CLK"]):
                clock, chain = root(clock)
                if not chain:
                    continue
                if not parameter_bit(cell, "WR_CLK_ENABLE", port) or not parameter_bit(cell, "WR_CLK_POLARITY", port):
                    raise CheckError(f"{netlist.side}: write port {port} of {name} is not on the rising gated edge")
                enable = netlist.all_of(chain)
                bits = slice(port * width, (port + 1) * width)
                pins["WR_EN"][bits] = netlist.add("$and", pins["WR_EN"][bits], [enable] * width)
                pins["WR_CLK"][port] = clock
                registers += 1
            continue

        # Registers
        if kind not in WITH_ENABLE and kind not in WITH_ENABLE.values():
            continue
        clock, chain = root(pins["CLK"][0])
        if not chain:
            continue
        if not parameter_bit(cell, "CLK_POLARITY", 0):
            raise CheckError(f"{netlist.side}: {name} is on the falling edge of a gated clock")
        if kind in WITH_ENABLE:
            cell["type"] = WITH_ENABLE[kind]
        else:
            own = pins["EN"][0]
            if not parameter_bit(cell, "EN_POLARITY", 0):
                own = netlist.add("$not", [own])[0]
            chain = [own, *chain]
        cell["parameters"]["EN_POLARITY"] = binary(1, 1)
        pins["EN"] = [netlist.all_of(chain)]
        pins["CLK"] = [clock]
        registers += 1

    # Box clock pins
    for port, name in netlist.box_inputs.items():
        pins = netlist.cells[name]["connections"]
        if not gates.keys() & set(pins["A"]):
            continue
        if len(pins["A"]) != 1:
            raise CheckError(f"{netlist.side}: box pin {port} carries a gated clock among other bits")
        clock, chain = root(pins["A"][0])
        pins["A"] = [clock]
        netlist.module["ports"][f"{port}.enable"] = {"direction": "output", "bits": [netlist.all_of(chain)]}

    # The wrapper's port names go with the gate, since a second name on a register's output keeps
    # equiv_make from pairing that register's readers.
    wrapper_pins = set()
    for name, *_ in gates.values():
        if "." in name:
            parent = name.rsplit(".", 1)[0] + "."
            wrapper_pins |= {(parent, tuple(bits)) for bits in netlist.cells[name]["connections"].values()}
        del netlist.cells[name]
    for name, net in list(netlist.module["netnames"].items()):
        if any(name.startswith(parent) and tuple(net["bits"]) == bits for parent, bits in wrapper_pins):
            del netlist.module["netnames"][name]
    for name, cell in netlist.cells.items():
        for pin, bits in cell["connections"].items():
            if gates.keys() & set(bits):
                raise CheckError(f"{netlist.side}: a gated clock reaches {name} ({cell['type']}) pin {pin}")
    for name, port in netlist.module["ports"].items():
        if gates.keys() & set(port["bits"]):
            raise CheckError(f"{netlist.side}: a gated clock reaches port {name}")
    return len(gates), registers


def register_clocks(netlist):
    """Clock port of every register bit by each public name of the bit, and of every memory."""
    port_of = {}
    for name, port in netlist.module["ports"].items():
        for bit in port["bits"]:
            port_of.setdefault(bit, name)
    names = {}
    for name, net in netlist.module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, []).append((name, index))
    clocks = {}
    for cell in netlist.cells.values():
        if cell["type"] == "$mem_v2":
            write = sorted({port_of.get(bit, f"net {bit}") for bit in cell["connections"]["WR_CLK"]})
            clocks[(cell["parameters"]["MEMID"], "write")] = " ".join(write)
            continue
        if cell["type"] not in WITH_ENABLE.values() and cell["type"] not in WITH_ENABLE:
            continue
        clock = cell["connections"]["CLK"][0]
        for bit in cell["connections"]["Q"]:
            for key in names.get(bit, []):
                clocks[key] = port_of.get(clock, f"net {clock}")
    return clocks


# A boxed submodule is cut out: its outputs become inputs of the module and its inputs become
# outputs, under the instance's name on both sides. The proof then shows that both sides drive the
# box alike, while the box's behaviour at its ports is left to its own entry.
def cut_boxes(netlist, boxes):
    ports = netlist.module["ports"]
    for name, cell in list(netlist.cells.items()):
        if cell["type"] not in boxes:
            continue
        for pin, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(pin)
            if direction == "input":
                buffer, bits = netlist.add_cell("$pos", bits)
                netlist.box_inputs[f"{name}.{pin}"] = buffer
            elif direction != "output":
                raise CheckError(f"{netlist.side}: {name} pin {pin} is {direction}")
            ports[f"{name}.{pin}"] = {"direction": "output" if direction == "input" else "input", "bits": bits}
        del netlist.cells[name]


# A gated entry reads both sides where CLOCK is SOURCE behind a gate opened by ENABLE, with scan_en
# on its test enable, as the parent module wires it. A side without SOURCE or ENABLE gets them as
# unused inputs, so a module that takes the gate's enable for its own gates can be compared with a
# version that had only the gated clock.
def gate_context(netlist, clock, source, enable):
    ports = netlist.module["ports"]
    if ports.get(clock, {}).get("direction") != "input" or len(ports[clock]["bits"]) != 1:
        raise CheckError(f"{netlist.side}: {clock} is not a one-bit input")
    gated = ports.pop(clock)["bits"]
    for name in (source, enable):
        if name not in ports:
            ports[name] = {"direction": "input", "bits": netlist.fresh(1)}
        elif ports[name]["direction"] != "input" or len(ports[name]["bits"]) != 1:
            raise CheckError(f"{netlist.side}: {name} is not a one-bit input")
    test = ports[SCAN_ENABLE]["bits"] if SCAN_ENABLE in ports else ["0"]
    netlist.cells[f"$context${clock}"] = {
        "hide_name": 1, "type": "sky130_fd_sc_hd__sdlclkp_4", "parameters": {}, "attributes": {},
        "connections": {"CLK": ports[source]["bits"], "GATE": ports[enable]["bits"], "SCE": test, "GCLK": gated}}


def compare_ports(netlists, what):
    ports = [{name: (port["direction"], len(port["bits"])) for name, port in netlist.module["ports"].items()
              if name != SCAN_ENABLE} for netlist in netlists]
    if ports[0] != ports[1]:
        difference = sorted(set(ports[0].items()) ^ set(ports[1].items()))
        raise CheckError(f"{what} differ: {difference}")


def transform(work, target, boxes, contexts, with_scan):
    designs = [json.loads((work / f"{side}.json").read_text()) for side in ("reference", "current")]
    netlists = [Netlist(design["modules"][side], side) for design, side in zip(designs, ("reference", "current"))]
    for netlist in netlists:
        cut_boxes(netlist, boxes)
        for context in contexts:
            gate_context(netlist, *context)
    compare_ports(netlists, "ports")

    counts = []
    for netlist in netlists:
        if not with_scan:
            netlist.tie_low(SCAN_ENABLE)
        counts.append(gates_as_enables(netlist))
    compare_ports(netlists, "box clock pins")

    reference_clocks, current_clocks = map(register_clocks, netlists)
    moved = sorted(f"{name}[{index}] {reference_clocks[(name, index)]} -> {current_clocks[(name, index)]}"
                   for name, index in reference_clocks.keys() & current_clocks.keys()
                   if reference_clocks[(name, index)] != current_clocks[(name, index)])
    if moved:
        raise CheckError(f"registers on another clock: {', '.join(moved[:4])}")

    modules = {netlist.side: netlist.module for netlist in netlists}
    target.write_text(json.dumps({"creator": designs[1].get("creator", ""), "modules": modules}))
    return counts


def run_yosys(script, log, timeout):
    try:
        return subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], capture_output=True,
                              timeout=timeout, check=False).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"no answer within {timeout} s ({log})")
    except OSError as error:
        raise CheckError(f"yosys can't start: {error}")


def prove(module, reference, current, args, table, rtl_modules):
    boxes = table.boxes.get(module, [])
    contexts = table.gated.get(module, [])
    work = args.work / module
    work.mkdir(parents=True, exist_ok=True)
    for old in work.glob("*.json"):
        old.unlink()

    prepare = work / "prepare.ys"
    prepare.write_text(prepare_script(module, reference, current, args.liberty, boxes, rtl_modules, work))
    code = run_yosys(prepare, work / "prepare.log", args.timeout)
    if code != 0 or not (work / "current.json").is_file():
        raise CheckError(f"reading failed, exit {code} ({work / 'prepare.log'})")

    gated = work / "gated.json"
    counts = transform(work, gated, boxes, contexts, args.with_scan)

    proof = work / "proof.ys"
    log = work / "proof.log"
    proof.write_text(proof_script(args.liberty, gated))
    code = run_yosys(proof, log, args.timeout)
    status = re.findall(STATUS, log.read_text(errors="replace")) if log.is_file() else []
    if not status:
        raise CheckError(f"the proof did not finish, exit {code} ({log})")
    proven, unproven = map(int, status[-1])
    if code != 0 or proven == 0 or unproven != 0:
        names = sorted(set(re.findall(UNPROVEN, log.read_text(errors="replace"))))
        shown = f", among them {', '.join(names[:4])}" if names else ""
        raise CheckError(f"{unproven} of {proven + unproven} points unproven ({log}){shown}")
    (reference_gates, _), (current_gates, current_registers) = counts
    boxed = f", {' and '.join(boxes)} boxed" if boxes else ""
    context = "".join(f", {clock} read as {source} behind a gate on {enable}" for clock, source, enable in contexts)
    return (f"proven, {proven} points, {current_gates} gates on {current_registers} registers"
            f" read as enables ({reference_gates} in the reference){boxed}{context}")


def timed(module, *arguments):
    start = time.monotonic()
    try:
        return True, prove(module, *arguments), time.monotonic() - start
    except CheckError as error:
        return False, str(error), time.monotonic() - start
    except Exception as error:
        return False, f"the check broke: {error!r}", time.monotonic() - start


def instantiators(sources, modules):
    """Modules that instantiate each RTL module, read from the source text."""
    names = "|".join(sorted(modules, key=len, reverse=True))
    pattern = re.compile(rf"^\s*({names})\s+(?:#\s*\(|\w+\s*(?:\[[^\]]*\]\s*)?\()", re.M)
    users = {}
    for source in sources:
        text = re.sub(r"//.*", "", source.read_text())
        owner = re.search(r"^\s*module\s+(\w+)", text, re.M).group(1)
        for child in pattern.findall(text):
            users.setdefault(child, set()).add(owner)
    return users


# An inside entry's module is proven as part of each module that instantiates it, so the entry
# must name exactly those, and each must be proven here or be inside proven modules itself.
def check_inside(table, users, to_prove, path):
    def covered(module, seen):
        if module in to_prove:
            return True
        if module in seen or module not in table.inside:
            return False
        return all(covered(parent, seen | {module}) for parent in table.inside[module])

    for module, parents in sorted(table.inside.items()):
        found = users.get(module, set())
        if set(parents) != found:
            fail(f"{path}: {module} is instantiated by {', '.join(sorted(found)) or 'nothing'},"
                 f" not by {', '.join(parents)}")
        if not covered(module, set()):
            fail(f"{path}: {module} is not inside a module proven here")


def main():
    global NAME
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="commit of the reference RTL")
    parser.add_argument("--table", type=Path, required=True, help="listed, boxed, inside and gated modules")
    parser.add_argument("--rtl", type=Path, nargs="+", required=True)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--with-scan", action="store_true", help="compare with scan_en free")
    parser.add_argument("--name", default=NAME, help="name on the verdict lines")
    args = parser.parse_args()
    NAME = args.name

    for source in [*args.rtl, *args.liberty, args.table]:
        if not source.is_file():
            fail(f"no source {source}")
    args.work.mkdir(parents=True, exist_ok=True)
    table = Table(args.table)

    # Reference sources, matched by file name
    reference_files = json.loads(git_show(args.reference, "design.json"))["files"]
    if sorted(Path(name).name for name in reference_files) != sorted(source.name for source in args.rtl):
        fail(f"the file list differs from the one at {args.reference}")
    reference_dir = args.work / "reference"
    reference_dir.mkdir(exist_ok=True)
    reference = []
    changed = []
    rtl_modules = set()
    for source in args.rtl:
        text = git_show(args.reference, f"rtl/{source.name}")
        copy = reference_dir / source.name
        copy.write_text(text)
        reference.append(copy)
        current = source.read_text()
        module = re.search(r"^\s*module\s+(\w+)", current, re.M)
        if not module:
            fail(f"no module in {source}")
        rtl_modules.add(module.group(1))
        if text != current:
            changed.append(module.group(1))

    stale = sorted(table.modules() - set(changed))
    if stale:
        fail(f"{args.table} names modules that equal {args.reference}: {', '.join(stale)}")
    kinds = (("lists", table.listed.keys()), ("puts inside", table.inside.keys()),
             ("proves with boxes or gated clocks", table.boxes.keys() | table.gated.keys()))
    for index, (first, first_modules) in enumerate(kinds):
        for second, second_modules in kinds[index + 1:]:
            both = sorted(first_modules & second_modules)
            if both:
                fail(f"{args.table} both {first} and {second} {', '.join(both)}")

    to_prove = [module for module in changed if module not in table.listed and module not in table.inside]
    check_inside(table, instantiators(args.rtl, rtl_modules), set(to_prove), args.table)

    for module in changed:
        if module in table.listed:
            print(f"{module}: listed, {LISTED_REASON} ({table.listed[module]})")
        elif module in table.inside:
            print(f"{module}: inside {' and '.join(table.inside[module])}, proven there")

    # Proofs, up to four at a time
    failures = []
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        jobs = {module: pool.submit(timed, module, reference, args.rtl, args, table, rtl_modules)
                for module in to_prove}
        for module, job in jobs.items():
            passed, message, seconds = job.result()
            if passed:
                print(f"{module}: {message}, {seconds:.0f} s", flush=True)
            else:
                print(f"{module}: not proven: {message}, {seconds:.0f} s", flush=True)
                failures.append(f"{module}: {message}")

    if failures:
        fail("; ".join(failures))
    inside = len(table.inside)
    print(f"{NAME}: PASS: {len(to_prove)} changed modules proven equal to {args.reference}"
          f" in {time.monotonic() - start:.0f} s, {inside} inside them, {len(changed) - len(to_prove) - inside} listed")


if __name__ == "__main__":
    main()
