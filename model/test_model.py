#!/usr/bin/env python3
"""Self-check of the reference model against hand-worked values and the committed cases."""

import argparse
import math
import os
import random
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bureya_model as model
import make_cases

CASES_FOLDER = make_cases.CASES_FOLDER
CARRIERS = model.NUM_CARRIERS


def quarter_wave(block, lane):
    for entry in range(model.NCO_ENTRIES):
        angle = 2 * math.pi * entry / 1024
        word = model.pack(int(round(32767 * math.cos(angle))), int(round(32767 * math.sin(angle))))
        block.write(model.nco_address(lane, entry), word)


def single_lane(step, phase, coefficients, points, fcw=0, lane=0):
    """A block with one lane set up; symbol word n selects table entry n."""
    block = model.Block()
    quarter_wave(block, lane)
    block.write(model.lane_register(lane, model.STEP), step)
    block.write(model.lane_register(lane, model.PHASE), phase)
    block.write(model.lane_register(lane, model.FCW), fcw)
    for pair in range(model.COEF_WORDS):
        block.write(model.lane_register(lane, model.COEF + 4 * pair),
                    model.pack(coefficients[2 * pair], coefficients[2 * pair + 1]))
    for entry, point in enumerate(points):
        block.write(model.pd_address(lane, entry), model.pack(*point))
    return block


class SymbolAddress(unittest.TestCase):
    def test_formats(self):
        word = 0xA35C
        self.assertEqual(model.table_address(word, 3), 0x1AC)
        self.assertEqual(model.table_address(word, 7), 0x05C)
        self.assertEqual(model.table_address(word, 0), 0x074)

    def test_16apsk_fields(self):
        for previous_ring in range(16):
            for next_ring in range(16):
                word = (next_ring << 12) | (previous_ring << 8) | 0xF7
                address = model.table_address(word, 3)
                self.assertEqual(address & 0xF, 7)
                self.assertEqual((address >> 4) & 0xF, next_ring)
                self.assertEqual(address >> 8, previous_ring & 1)


class Schedule(unittest.TestCase):
    def test_quarter_step_from_zero(self):
        block = single_lane(0x4000_0000, 0, [0] * 12, [(0, 0)])
        trace = block.run(1, [[(1, 0)] * 20], 100).traces[0]
        self.assertEqual(trace.ready_cycles[:4], [4, 12, 20, 28])
        self.assertTrue(all(mu == 0 for t, mu in enumerate(trace.mu) if trace.wrap[t]))

    def test_no_wrap_in_cycle_zero(self):
        block = single_lane(0x4000_0000, 0xC000_0000, [0] * 12, [(0, 0)])
        trace = block.run(1, [[(1, 0)] * 20], 20).traces[0]
        self.assertEqual(trace.wrap[:3], [0, 1, 0])
        self.assertEqual(trace.ready_cycles[0], 1)

    def test_step_saturates(self):
        block = model.Block()
        for written, stored in ((0x4000_0001, 0x4000_0000), (0xFFFF_FFFF, 0x4000_0000), (0x3FFF_FFFF, 0x3FFF_FFFF)):
            block.write(model.lane_register(2, model.STEP), written)
            self.assertEqual(block.read(model.lane_register(2, model.STEP)), stored)

    def test_intervals(self):
        for step, phase, first, intervals in ((0x3333_3333, 0, 6, {10}), (0x3000_0000, 0, 6, {10, 11})):
            block = single_lane(step, phase, [0] * 12, [(0, 0)])
            trace = block.run(1, [[(1, 0)] * 200], 2000).traces[0]
            gaps = {b - a for a, b in zip(trace.ready_cycles, trace.ready_cycles[1:])}
            self.assertEqual(trace.ready_cycles[0], first)
            self.assertEqual(gaps, intervals)


class Filter(unittest.TestCase):
    def test_impulse_gives_taps_in_order(self):
        coefficients = [(-1) ** i * (1000 + 997 * i) for i in range(12)]
        block = single_lane(0x4000_0000, 0, coefficients, [(0, 0), (-32768, 16384)])
        stream = [(1, 1)] + [(1, 0)] * 20
        trace = block.run(1, [stream], 200).traces[0]
        h = coefficients + coefficients[::-1]
        samples = [sample for _, _, sample in trace.samples]
        self.assertEqual([sample[0] for sample in samples[:24]], [-tap for tap in h])
        self.assertEqual([sample[1] for sample in samples[:24]], [(tap + 1) >> 1 for tap in h])
        self.assertTrue(all(sample == (0, 0) for sample in samples[24:]))

    def test_saturation(self):
        h = model.taps([-32768] * 12)
        points = [(-32768, 32767)] * 12
        acc_i, acc_q = model.filter_sum(h, points, 22)
        self.assertEqual(model.sat16(model.filter_round(acc_i)), 32767)
        self.assertEqual(model.sat16(model.filter_round(acc_q)), -32768)


class Interpolator(unittest.TestCase):
    def test_mu_zero_is_three_quarters_of_x1(self):
        rng = random.Random(1)
        for _ in range(1000):
            x = [rng.randint(-32768, 32767) for _ in range(4)]
            self.assertEqual(model.farrow(*x, 0), (6 * x[1] + 4) >> 3)
            x[1] &= ~3
            self.assertEqual(model.farrow(*x, 0) * 4, 3 * x[1])

    def test_cubic_exact(self):
        rng = random.Random(2)
        for _ in range(200):
            a, b, c, d = (rng.randint(-60, 60) for _ in range(4))
            cubic = lambda u: 64 * (a * u**3 + b * u**2 + c * u + d)
            x = [cubic(u) for u in (-1, 0, 1, 2)]
            for quarter in range(4):
                mu = quarter << 14
                self.assertEqual(model.farrow_sum(*x, mu), 6 * cubic(Fraction(quarter, 4)))

    def test_cubic_close_at_any_mu(self):
        rng = random.Random(3)
        for _ in range(2000):
            a, b, c, d = (rng.uniform(-2000, 2000) for _ in range(4))
            x = [int(round(a * u**3 + b * u**2 + c * u + d)) for u in (-1, 0, 1, 2)]
            mu = rng.randrange(1 << 16)
            u = Fraction(mu, 1 << 16)
            exact = (-x[0] * u * (u - 1) * (u - 2) / 6 + x[1] * (u + 1) * (u - 1) * (u - 2) / 2
                     - x[2] * (u + 1) * u * (u - 2) / 2 + x[3] * (u + 1) * u * (u - 1) / 6)
            self.assertLessEqual(abs(model.farrow_sum(*x, mu) - 6 * exact), 3)

    def test_output_never_clips(self):
        for mu in range(0, 1 << 16, 257):
            for x in ((32767, -32768, -32768, 32767), (-32768, 32767, 32767, -32768)):
                value = model.farrow_round(model.farrow_sum(*x, mu))
                self.assertEqual(model.sat16(value), value)


class Oscillator(unittest.TestCase):
    def setUp(self):
        self.table = [None] * model.NCO_ENTRIES
        for entry in range(model.NCO_ENTRIES):
            angle = 2 * math.pi * entry / 1024
            self.table[entry] = model.pack(int(round(32767 * math.cos(angle))), int(round(32767 * math.sin(angle))))

    def test_quadrant_signs(self):
        signs = {0: (1, 1), 1: (-1, 1), 2: (-1, -1), 3: (1, -1)}
        for quadrant, (cos_sign, sin_sign) in signs.items():
            cos, sin = model.oscillator(self.table, (quadrant << 30) | (0x40 << 22))
            self.assertEqual((cos > 0) - (cos < 0), cos_sign)
            self.assertEqual((sin > 0) - (sin < 0), sin_sign)

    def test_matches_rounded_trigonometry(self):
        rng = random.Random(4)
        for _ in range(4000):
            phi = rng.getrandbits(32)
            angle = 2 * math.pi * (phi >> 22) / 1024
            cos, sin = model.oscillator(self.table, phi)
            self.assertEqual(cos, int(round(32767 * math.cos(angle))))
            self.assertEqual(sin, int(round(32767 * math.sin(angle))))

    def test_negation_saturates(self):
        table = [model.pack(-32768, -32768)] * model.NCO_ENTRIES
        self.assertEqual(model.oscillator(table, 0x0000_0000), (-32768, -32768))
        self.assertEqual(model.oscillator(table, 0x4000_0000), (32767, -32768))
        self.assertEqual(model.oscillator(table, 0x8000_0000), (32767, 32767))
        self.assertEqual(model.oscillator(table, 0xC000_0000), (-32768, 32767))


class MixerAndCombiner(unittest.TestCase):
    def test_mixer_rounding(self):
        self.assertEqual(model.mix(32767, 0, 32767, 0), (32766, 0))
        self.assertEqual(model.mix(1, 0, 16384, 0), (1, 0))
        self.assertEqual(model.mix(-1, 0, 16384, 0), (0, 0))

    def test_mixer_fits_18_bits(self):
        for fi in (-32768, 32767):
            for fq in (-32768, 32767):
                for cos in (-32768, 32767):
                    for sin in (-32768, 32767):
                        for value in model.mix(fi, fq, cos, sin):
                            self.assertTrue(-(1 << 17) <= value < (1 << 17))

    def test_gain(self):
        self.assertEqual(model.combine(1000, 0x1000), 1000)
        self.assertEqual(model.combine(3, 0x0800), 2)
        self.assertEqual(model.combine(-3, 0x0800), -1)
        self.assertEqual(model.combine(4 * 65535, 0xFFFF), 32767)
        self.assertEqual(model.combine(-4 * 65535, 0xFFFF), -32768)


class Pipeline(unittest.TestCase):
    def test_alignment_and_latency(self):
        coefficients = [500 * (i + 1) for i in range(12)]
        block = single_lane(0x3333_3333, 0x0F00_0000, coefficients, [(0, 0), (20000, -12000)], fcw=5 << 26)
        stream = [(1, 0)] * 6 + [(1, 1)] + [(1, 0)] * 40
        result = block.run(0x101, [stream], 300)
        trace = result.traces[0]
        self.assertTrue(all(word == 0 for word in result.dac[:model.OUTPUT_DELAY]))
        for cycle in range(model.OUTPUT_DELAY, 300):
            mixer = trace.mixer[cycle - model.OUTPUT_DELAY]
            expected = model.pack(model.combine(mixer[0], 0x1000), model.combine(mixer[1], 0x1000))
            self.assertEqual(result.dac[cycle], expected)
        self.assertNotEqual(trace.mu[trace.ready_cycles[6]], 0)
        self.assertEqual(model.measured_latency(result, 0, 6), 26)
        self.assertEqual(result.dac_valid[:6], [0, 0, 0, 0, 1, 1])

    def test_underrun_is_zero_point(self):
        block = single_lane(0x4000_0000, 0, [1000] * 12, [(0, 0), (30000, 30000)])
        result = block.run(1, [[(0, 1)] * 10], 120)
        self.assertEqual(result.traces[0].underruns, 15)
        self.assertTrue(all(word == 0 for word in result.dac))
        self.assertEqual(block.read(model.lane_register(0, model.UNDERRUNS)), 15)
        self.assertEqual(block.read(model.STATUS), 1)


class Adaptation(unittest.TestCase):
    def test_delta_rounding(self):
        self.assertEqual(model.lms_delta(1, 0x80), 1)
        self.assertEqual(model.lms_delta(-1, 0x80), 0)
        self.assertEqual(model.lms_delta(-512, 0xFFFF), -131070)
        self.assertEqual(model.lms_delta(511, 0xFFFF), 130814)

    def test_drop_and_order(self):
        block = model.Block()
        block.write(model.MU, 0x0100)
        block.write(model.pd_address(0, 5), model.pack(32500, 0))
        block.write(model.pd_address(1, 5), model.pack(7, 7))
        block.write(model.CTRL, 0x101)
        records = [
            model.make_record(0, 5, -1000 >> 1, 0),
            model.make_record(0, 5, 300, 0),
            model.make_record(1, 5, 100, 100),
            model.make_record(model.NUM_CARRIERS, 5, 100, 100),
            model.make_record(7, 5, 100, 100),
        ]
        self.assertEqual(block.apply_records(records), (2, 3))
        self.assertEqual(model.unpack(block.read(model.pd_address(0, 5))), (32767 - 300, 0))
        self.assertEqual(model.unpack(block.read(model.pd_address(1, 5))), (7, 7))
        self.assertEqual(block.read(model.REC_DROPPED), 3)
        self.assertEqual(block.read(model.REC_APPLIED), 2)


class CarrierCount(unittest.TestCase):
    def test_default_is_three(self):
        self.assertEqual(model.NUM_CARRIERS, 3)
        self.assertEqual(model.Block().read(model.ID), 0x4244_0103)

    def test_lanes_past_the_count_are_unmapped(self):
        for carriers in (3, 4, 5):
            block = model.Block(carriers)
            self.assertEqual(block.read(model.ID), 0x4244_0100 + carriers)
            self.assertTrue(block.write(model.lane_register(carriers - 1, model.FCW), 0x1234_5678))
            self.assertTrue(block.write(model.pd_address(carriers - 1, 511), 1))
            self.assertTrue(block.write(model.nco_address(carriers - 1, 255), 1))
            self.assertFalse(block.write(model.lane_register(carriers, model.FCW), 0x1234_5678))
            self.assertFalse(block.write(model.pd_address(carriers, 0), 1))
            self.assertFalse(block.write(model.nco_address(carriers, 0), 1))
            self.assertEqual(block.read(model.lane_register(carriers, model.STEP)), 0)
            block.write(model.CTRL, 0xFFFF_FFFF)
            self.assertEqual(block.read(model.CTRL), (1 << carriers) - 1 | model.OUT_EN)

    def test_record_for_carrier_three(self):
        # dropped with three lanes, applied with four
        for carriers, counts in ((3, (0, 1)), (4, (1, 0))):
            block = model.Block(carriers)
            block.write(model.MU, 0x0100)
            block.write(model.pd_address(3, 9), model.pack(100, 100))
            block.write(model.CTRL, 0x10F)
            self.assertEqual(block.apply_records([model.make_record(3, 9, 1, 1)]), counts)

    def test_cases_need_the_build_count(self):
        folder = os.path.join(CASES_FOLDER, "workload")
        self.assertRaises(ValueError, model.load_case, folder, CARRIERS + 1)


class CommittedCases(unittest.TestCase):
    def test_cases_replay(self):
        names = sorted(name for name in os.listdir(CASES_FOLDER)
                       if os.path.isfile(os.path.join(CASES_FOLDER, name, "meta.hex")))
        self.assertTrue(names, "no cases in %s" % CASES_FOLDER)
        for name in names:
            case = model.load_case(os.path.join(CASES_FOLDER, name), CARRIERS)
            _, _, misses = model.replay(case)
            self.assertEqual(misses, [], name)

    def test_cases_match_generator(self):
        self.assertEqual(make_cases.differences(CASES_FOLDER, CARRIERS), [])


def main():
    global CASES_FOLDER, CARRIERS
    parser = argparse.ArgumentParser(description="Self-check of the reference model.")
    parser.add_argument("--cases", default=CASES_FOLDER, help="case folder to replay (default tests/cases)")
    parser.add_argument("--carriers", type=int, default=CARRIERS, help="NUM_CARRIERS of those cases")
    arguments = parser.parse_args()
    CASES_FOLDER = arguments.cases
    CARRIERS = arguments.carriers

    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=1).run(suite)
    failed = len(result.failures) + len(result.errors)
    print("%d passed, %d failed" % (result.testsRun - failed, failed))
    return 1 if failed or result.testsRun == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
