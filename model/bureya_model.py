#!/usr/bin/env python3
"""Bit-exact reference model of bureya_dpd, cycle by cycle from the enabling CTRL write."""

import argparse
import os
import sys

NUM_CARRIERS = 3
TAPS = 24
OUTPUT_DELAY = 27
LATENCY = OUTPUT_DELAY - 1
VALID_DELAY = 4
MAX_STEP = 0x4000_0000
MASK32 = 0xFFFF_FFFF

# block registers
ID = 0x0000
CTRL = 0x0004
STATUS = 0x0008
GAIN = 0x000C
MU = 0x0010
REC_DROPPED = 0x0014
REC_APPLIED = 0x0018
QUEUE_LEVEL = 0x001C
OUT_EN = 1 << 8

# lane registers, offsets from the lane base
LANE_BASE = 0x0100
LANE_STRIDE = 0x40
STEP = 0x00
FCW = 0x04
FORMAT = 0x08
PHASE = 0x0C
UNDERRUNS = 0x10
COEF = 0x20
COEF_WORDS = 6

# table windows
PD_BASE = 0x1000
PD_STRIDE = 0x800
PD_ENTRIES = 512
NCO_BASE = 0x4000
NCO_STRIDE = 0x400
NCO_ENTRIES = 256


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def negate(value):
    return sat16(-value)


def pack(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack(word):
    return signed(word, 16), signed(word >> 16, 16)


def lane_register(lane, offset):
    return LANE_BASE + LANE_STRIDE * lane + offset


def pd_address(lane, entry):
    return PD_BASE + PD_STRIDE * lane + 4 * entry


def nco_address(lane, entry):
    return NCO_BASE + NCO_STRIDE * lane + 4 * entry


# lane arithmetic

def table_address(word, sym_bits_m1):
    bits = (sym_bits_m1 & 7) + 1
    context = (((word >> 8) & 0xF) << 4) | ((word >> 12) & 0xF)
    index = word & 0xFF & ((1 << bits) - 1)
    return ((context << bits) | index) & 0x1FF


def taps(coefficients):
    return [coefficients[i] if i < 12 else coefficients[TAPS - 1 - i] for i in range(TAPS)]


def filter_sum(h, points, j):
    n, phase = divmod(j, 2)
    acc_i = 0
    acc_q = 0
    for k in range(12):
        if n - k < 0:
            break
        point_i, point_q = points[n - k]
        acc_i += h[2 * k + phase] * point_i
        acc_q += h[2 * k + phase] * point_q
    return acc_i, acc_q


def filter_round(acc):
    return (acc + 2**14) >> 15


def farrow_sum(x0, x1, x2, x3, mu):
    w3 = -x0 + 3 * x1 - 3 * x2 + x3
    w2 = 3 * x0 - 6 * x1 + 3 * x2
    w1 = -2 * x0 - 3 * x1 + 6 * x2 - x3
    w0 = 6 * x1
    b = w2 + ((w3 * mu) >> 16)
    c = w1 + ((b * mu) >> 16)
    return w0 + ((c * mu) >> 16)


def farrow_round(d):
    return (d + 4) >> 3


def farrow(x0, x1, x2, x3, mu):
    return sat16(farrow_round(farrow_sum(x0, x1, x2, x3, mu)))


def oscillator(table, phi):
    quadrant = (phi >> 30) & 3
    entry = table[(phi >> 22) & 0xFF]
    if entry is None:
        raise ValueError("oscillator entry 0x%02x read before it was written" % ((phi >> 22) & 0xFF))
    c, s = unpack(entry)
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return negate(s), c
    if quadrant == 2:
        return negate(c), negate(s)
    return s, negate(c)


def mix(fi, fq, cos, sin):
    mi = (fi * cos - fq * sin + 2**14) >> 15
    mq = (fi * sin + fq * cos + 2**14) >> 15
    return mi, mq


def combine_round(total, gain):
    return (total * gain + 2**11) >> 12


def combine(total, gain):
    return sat16(combine_round(total, gain))


# adaptation arithmetic

def lms_delta(error, mu):
    return (error * mu + 2**7) >> 8


def lms_update(entry, record, mu):
    old_i, old_q = unpack(entry)
    error_i = signed(record, 10)
    error_q = signed(record >> 10, 10)
    return pack(sat16(old_i - lms_delta(error_i, mu)), sat16(old_q - lms_delta(error_q, mu)))


def record_fields(record):
    return (record >> 29) & 7, (record >> 20) & 0x1FF


def make_record(carrier, address, error_i, error_q):
    return ((carrier & 7) << 29) | ((address & 0x1FF) << 20) | ((error_q & 0x3FF) << 10) | (error_i & 0x3FF)


class LaneRegisters:
    def __init__(self):
        self.step = MAX_STEP
        self.fcw = 0
        self.format = 7
        self.phase = 0
        self.underruns = 0
        self.coef = [0] * 12


class LaneTrace:
    """What one lane did in each lane cycle, with composite sample k at index k."""

    def __init__(self, lane):
        self.lane = lane
        self.lead_phase = []
        self.wrap = []
        self.ready = []
        self.mu = []
        self.phi = []
        self.interp = []
        self.oscillator = []
        self.mixer = []
        self.ready_cycles = []
        self.symbols = []
        self.samples = []
        self.underruns = 0
        self.filter_clips = 0
        self.farrow_clips = 0
        self.nco_entries = set()


class Block:
    def __init__(self, carriers=NUM_CARRIERS):
        self.carriers = carriers
        self.ctrl = 0
        self.status = 0
        self.gain = 0x1000
        self.mu = 0
        self.rec_dropped = 0
        self.rec_applied = 0
        self.lanes = [LaneRegisters() for _ in range(carriers)]
        self.pd = [[None] * PD_ENTRIES for _ in range(carriers)]
        self.nco = [[None] * NCO_ENTRIES for _ in range(carriers)]

    def lane_enabled(self, lane):
        return lane < self.carriers and (self.ctrl >> lane) & 1 == 1

    def decode(self, address):
        """Return (kind, lane, index) for a mapped byte address, or None."""
        address &= 0xFFFC
        if address < LANE_BASE:
            if address <= QUEUE_LEVEL:
                return "block", None, address
            return None
        if address < LANE_BASE + LANE_STRIDE * self.carriers:
            lane, offset = divmod(address - LANE_BASE, LANE_STRIDE)
            if offset <= UNDERRUNS or COEF <= offset < COEF + 4 * COEF_WORDS:
                return "lane", lane, offset
            return None
        if PD_BASE <= address < PD_BASE + PD_STRIDE * self.carriers:
            lane, offset = divmod(address - PD_BASE, PD_STRIDE)
            return "pd", lane, offset // 4
        if NCO_BASE <= address < NCO_BASE + NCO_STRIDE * self.carriers:
            lane, offset = divmod(address - NCO_BASE, NCO_STRIDE)
            return "nco", lane, offset // 4
        return None

    def write(self, address, data):
        """APB write, with the register's masking and saturation; unmapped writes change nothing."""
        data &= MASK32
        decoded = self.decode(address)
        if decoded is None:
            return False
        kind, lane, index = decoded

        if kind == "pd":
            self.pd[lane][index] = data
        elif kind == "nco":
            self.nco[lane][index] = data
        elif kind == "block":
            if index == CTRL:
                self.ctrl = data & (((1 << self.carriers) - 1) | OUT_EN)
            elif index == STATUS:
                self.status &= ~data
            elif index == GAIN:
                self.gain = data & 0xFFFF
            elif index == MU:
                self.mu = data & 0xFFFF
        else:
            registers = self.lanes[lane]
            if index == STEP:
                registers.step = min(data, MAX_STEP)
            elif index == FCW:
                registers.fcw = data
            elif index == FORMAT:
                registers.format = data & 7
            elif index == PHASE:
                registers.phase = data
            elif index >= COEF:
                pair = (index - COEF) // 4
                registers.coef[2 * pair] = signed(data, 16)
                registers.coef[2 * pair + 1] = signed(data >> 16, 16)
        return True

    def read(self, address):
        decoded = self.decode(address)
        if decoded is None:
            return 0
        kind, lane, index = decoded

        if kind == "pd":
            return self.pd[lane][index]
        if kind == "nco":
            return self.nco[lane][index]
        if kind == "block":
            return {
                ID: 0x4244_0100 + self.carriers,
                CTRL: self.ctrl,
                STATUS: self.status,
                GAIN: self.gain,
                MU: self.mu,
                REC_DROPPED: self.rec_dropped & 0xFFFF,
                REC_APPLIED: self.rec_applied & 0xFFFF,
                QUEUE_LEVEL: 0,
            }[index]
        registers = self.lanes[lane]
        if index >= COEF:
            pair = (index - COEF) // 4
            return pack(registers.coef[2 * pair], registers.coef[2 * pair + 1])
        return {
            STEP: registers.step,
            FCW: registers.fcw,
            FORMAT: registers.format,
            PHASE: registers.phase,
            UNDERRUNS: registers.underruns & 0xFFFF,
        }[index]

    # lane datapath

    def run_lane(self, lane, entries, cycles):
        """Run one lane for lane cycles 0 .. cycles-1 on its symbol entries (valid, word)."""
        registers = self.lanes[lane]
        h = taps(registers.coef)
        table = self.pd[lane]
        nco_table = self.nco[lane]
        trace = LaneTrace(lane)

        lead = registers.phase
        phi = 0
        wraps = 0
        points = []
        window = [(0, 0)] * 4

        for t in range(cycles):
            # lead phase and oscillator phase
            wrap = 0
            if t > 0:
                total = lead + registers.step
                wrap = total >> 32
                lead = total & MASK32
                phi = (phi + registers.fcw) & MASK32
            ready = wrap == 1 and wraps % 2 == 0

            # symbol request
            if ready:
                n = wraps // 2
                trace.ready_cycles.append(t)
                valid, word = entries[n] if n < len(entries) else (0, 0)
                if valid:
                    address = table_address(word, registers.format)
                    if table[address] is None:
                        raise ValueError("lane %d reads table entry 0x%03x before it was written" % (lane, address))
                    point = unpack(table[address])
                else:
                    address = None
                    point = (0, 0)
                    trace.underruns += 1
                points.append(point)
                trace.symbols.append((t, n, valid, word, address, point))

            # filter sample into the window
            if wrap:
                acc_i, acc_q = filter_sum(h, points, wraps)
                rounded = (filter_round(acc_i), filter_round(acc_q))
                sample = (sat16(rounded[0]), sat16(rounded[1]))
                trace.filter_clips += sample != rounded
                trace.samples.append((t, wraps, sample))
                window = window[1:] + [sample]
                wraps += 1

            # interpolator, oscillator and mixer
            mu = lead >> 16
            d_i = farrow_sum(*[x[0] for x in window], mu)
            d_q = farrow_sum(*[x[1] for x in window], mu)
            rounded = (farrow_round(d_i), farrow_round(d_q))
            interp = (sat16(rounded[0]), sat16(rounded[1]))
            trace.farrow_clips += interp != rounded
            trace.nco_entries.add((phi >> 22) & 0xFF)
            cos, sin = oscillator(nco_table, phi)

            trace.lead_phase.append(lead)
            trace.wrap.append(wrap)
            trace.ready.append(int(ready))
            trace.mu.append(mu)
            trace.phi.append(phi)
            trace.interp.append(interp)
            trace.oscillator.append((cos, sin))
            trace.mixer.append(mix(interp[0], interp[1], cos, sin))

        return trace

    def run(self, ctrl, streams, cycles):
        """Write CTRL at edge E0 and run every lane it enables; dac_data and dac_valid of cycles 0 .. cycles-1."""
        self.write(CTRL, ctrl)
        enabled = [lane for lane in range(self.carriers) if self.lane_enabled(lane)]
        traces = {lane: self.run_lane(lane, streams[lane], cycles) for lane in enabled}

        for lane, trace in traces.items():
            self.lanes[lane].underruns += trace.underruns
            if trace.underruns:
                self.status |= 1 << lane

        # combiner, composite sample k lands in cycle k + 27
        dac = []
        combiner_clips = 0
        for c in range(cycles):
            k = c - OUTPUT_DELAY
            if k < 0:
                dac.append(0)
                continue
            total_i = sum(traces[lane].mixer[k][0] for lane in enabled)
            total_q = sum(traces[lane].mixer[k][1] for lane in enabled)
            out_i = combine(total_i, self.gain)
            out_q = combine(total_q, self.gain)
            combiner_clips += (out_i, out_q) != (combine_round(total_i, self.gain), combine_round(total_q, self.gain))
            dac.append(pack(out_i, out_q))

        out_en = (ctrl & OUT_EN) != 0
        dac_valid = [int(out_en and c >= VALID_DELAY) for c in range(cycles)]
        return RunResult(enabled, traces, dac, dac_valid, combiner_clips)

    # adaptation engine

    def apply_records(self, records):
        """Apply error records in order to the table image; return (applied, dropped)."""
        applied = 0
        dropped = 0
        for record in records:
            carrier, address = record_fields(record)
            if carrier >= self.carriers or not self.lane_enabled(carrier):
                dropped += 1
                continue
            old = self.pd[carrier][address]
            if old is None:
                raise ValueError("record updates lane %d entry 0x%03x before it was written" % (carrier, address))
            self.pd[carrier][address] = lms_update(old, record, self.mu)
            applied += 1
        self.rec_applied += applied
        self.rec_dropped += dropped
        return applied, dropped


class RunResult:
    def __init__(self, enabled, traces, dac, dac_valid, combiner_clips):
        self.enabled = enabled
        self.traces = traces
        self.dac = dac
        self.dac_valid = dac_valid
        self.combiner_clips = combiner_clips

    def first_nonzero(self):
        for cycle, word in enumerate(self.dac):
            if word:
                return cycle
        return None


# case files

META_WORDS = 11
NONE = 0xFFFF_FFFF


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def load_case(folder, carriers=NUM_CARRIERS):
    meta = read_hex(os.path.join(folder, "meta.hex"))
    if len(meta) != META_WORDS:
        raise ValueError("%s: meta.hex holds %d words, expected %d" % (folder, len(meta), META_WORDS))
    case = {"meta": meta, "name": os.path.basename(os.path.normpath(folder)), "carriers": carriers}
    for name in ("setup", "sym", "dac", "records", "readback"):
        path = os.path.join(folder, name + ".hex")
        case[name] = read_hex(path) if os.path.exists(path) else []
    counts = {"setup": meta[0], "dac": meta[2], "sym": carriers * meta[5], "records": meta[6], "readback": meta[7]}
    for name, count in counts.items():
        if len(case[name]) != count:
            raise ValueError("%s: %s.hex holds %d words, meta says %d" % (folder, name, len(case[name]), count))
    return case


def replay(case):
    """Rebuild a case from its files alone; return (block, result, list of mismatches)."""
    meta = case["meta"]
    carriers = case["carriers"]
    block = Block(carriers)
    misses = []
    for word in case["setup"]:
        if not block.write(word >> 32, word & MASK32):
            misses.append("setup write to unmapped 0x%04x" % (word >> 32))

    lane_bits = meta[1] & ~OUT_EN
    if lane_bits >> carriers or not lane_bits:
        misses.append("CTRL 0x%03x enables no lane or a lane of %d or more" % (meta[1], carriers))

    entries = meta[5]
    streams = []
    for lane in range(carriers):
        words = case["sym"][lane * entries:(lane + 1) * entries]
        streams.append([((word >> 16) & 1, word & 0xFFFF) for word in words])
    result = block.run(meta[1], streams, meta[2])

    # records must hit only entries that no lane reads during the case
    read_entries = set()
    for lane, trace in result.traces.items():
        read_entries.update((lane, symbol[4]) for symbol in trace.symbols if symbol[4] is not None)
    for record in case["records"]:
        if record_fields(record) in read_entries:
            misses.append("record %08x hits lane %d entry 0x%03x, which the lane reads"
                          % ((record,) + record_fields(record)))
    block.apply_records(case["records"])

    for cycle, (expected, actual) in enumerate(zip(case["dac"], result.dac)):
        if expected != actual:
            misses.append("dac cycle %d: file %08x, model %08x" % (cycle, expected, actual))
    for word in case["readback"]:
        address = word >> 32
        expected = word & MASK32
        actual = block.read(address)
        if actual != expected:
            misses.append("read 0x%04x: file %08x, model %s" % (address, expected, actual))

    reference = meta[3]
    if reference not in result.traces or not result.traces[reference].ready_cycles:
        misses.append("reference lane %d takes no symbol" % reference)
    elif result.traces[reference].ready_cycles[0] != meta[4]:
        misses.append("t0: file %d, model %d" % (meta[4], result.traces[reference].ready_cycles[0]))

    if meta[8]:
        measured = measured_latency(result, meta[9], meta[10])
        if measured != meta[8]:
            misses.append("latency: file %d, model %s" % (meta[8], measured))
    return block, result, misses


def measured_latency(result, lane, index):
    """Cycles from the edge that takes the isolated symbol to the first non-zero dac_data."""
    trace = result.traces.get(lane)
    if trace is None or index >= len(trace.ready_cycles):
        return None
    first = result.first_nonzero()
    if first is None:
        return None
    return first - (trace.ready_cycles[index] + 1)


def summary(case, block, result, misses):
    meta = case["meta"]
    lines = []
    lines.append("case %s: C %d, W %d, N %d, L %d, R %d, X %d, CTRL 0x%03x, GAIN 0x%04x, MU 0x%04x" % (
        case["name"], case["carriers"], meta[0], meta[2], meta[5], meta[6], meta[7], meta[1], block.gain, block.mu))
    lines.append("lane  step        fcw         fmt  phase       t0    taken  interval  underruns  nco  clips(f/i)")
    for lane in result.enabled:
        registers = block.lanes[lane]
        trace = result.traces[lane]
        cycles = trace.ready_cycles
        gaps = [b - a for a, b in zip(cycles, cycles[1:])]
        interval = "%d-%d" % (min(gaps), max(gaps)) if gaps else "-"
        lines.append("%-5d 0x%08x  0x%08x  %-4d 0x%08x  %-5s %-6d %-9s %-10d %-4d %d/%d" % (
            lane, registers.step, registers.fcw, registers.format, registers.phase,
            cycles[0] if cycles else "-", len(cycles), interval, trace.underruns,
            len(trace.nco_entries), trace.filter_clips, trace.farrow_clips))
    nonzero = sum(1 for word in result.dac if word)
    lines.append("dac: %d non-zero of %d, first in cycle %s, %d samples clipped in the combiner" % (
        nonzero, len(result.dac), result.first_nonzero(), result.combiner_clips))
    if meta[8]:
        lines.append("latency: lane %d symbol %d, %s cycles (meta %d)" % (
            meta[9], meta[10], measured_latency(result, meta[9], meta[10]), meta[8]))
    if case["records"]:
        lines.append("records: %d applied, %d dropped" % (block.rec_applied, block.rec_dropped))
    lines.append("files agree with the model" if not misses else "%d mismatches, first: %s" % (len(misses), misses[0]))
    return "\n".join(lines)


def print_trace(result, lane, first, last):
    trace = result.traces[lane]
    print("cycle  P         wrap ready mu    phi       f(I,Q)          osc(cos,sin)    mixer(I,Q)")
    for t in range(first, min(last, len(trace.mu))):
        print("%-6d %08x  %-4d %-5d %04x  %08x  %-15s %-15s %s" % (
            t, trace.lead_phase[t], trace.wrap[t], trace.ready[t], trace.mu[t], trace.phi[t],
            "%d,%d" % trace.interp[t], "%d,%d" % trace.oscillator[t], "%d,%d" % trace.mixer[t]))


def main():
    parser = argparse.ArgumentParser(description="Replay a golden vector case through the model.")
    parser.add_argument("cases", nargs="+", help="case folders under tests/cases")
    parser.add_argument("--carriers", type=int, default=NUM_CARRIERS, help="NUM_CARRIERS of the build")
    parser.add_argument("--trace", type=int, metavar="LANE", help="print the lane's cycles")
    parser.add_argument("--cycles", default="0:64", metavar="FIRST:LAST", help="cycle range of --trace")
    arguments = parser.parse_args()

    failed = 0
    for folder in arguments.cases:
        case = load_case(folder, arguments.carriers)
        block, result, misses = replay(case)
        print(summary(case, block, result, misses))
        if arguments.trace is not None and arguments.trace in result.traces:
            first, last = (int(value) for value in arguments.cycles.split(":"))
            print_trace(result, arguments.trace, first, last)
        failed += bool(misses)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
