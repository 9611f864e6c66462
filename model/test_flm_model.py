# -----------------------------------------------------------------------------
# test_flm_model.py
# Hand-computed checks of the reference model
# -----------------------------------------------------------------------------

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import flm_model as m
import gen_cases


def constant_chip(i, q):
    return m.pack_chip([(i, q)] * 4)


class Arithmetic(unittest.TestCase):

    def test_round_half_up(self):
        self.assertEqual(m.rnd(7, 4), 0)
        self.assertEqual(m.rnd(8, 4), 1)
        self.assertEqual(m.rnd(24, 4), 2)
        self.assertEqual(m.rnd(-8, 4), 0)
        self.assertEqual(m.rnd(-9, 4), -1)
        self.assertEqual(m.rnd(-24, 4), -1)
        self.assertEqual(m.rnd(-2048, 12), 0)
        self.assertEqual(m.rnd(-2049, 12), -1)

    def test_saturation(self):
        self.assertEqual(m.sat16(32767), 32767)
        self.assertEqual(m.sat16(32768), 32767)
        self.assertEqual(m.sat16(-32768), -32768)
        self.assertEqual(m.sat16(-32769), -32768)
        self.assertEqual(m.sat16(12 * 30000), 32767)

    def test_constant_is_exact_for_every_mu(self):
        for x in (-128, -1, 0, 1, 57, 127):
            for mu in range(0, 4096, 7):
                self.assertEqual(m.farrow(x, x, x, x, mu), 1536 * x)
        # 1536 * 100 * 2048 / 2^15 = 9600 exactly
        self.assertEqual(m.user_sample((100,) * 4, (-100,) * 4, 1234, 2048), (9600, -9600))

    def test_linear_ramp(self):
        # y = a + b * mu / 4096, exact when mu is a multiple of 8
        for a, b in ((0, 1), (10, -3), (-60, 40), (-128, 85)):
            window = (a - b, a, a + b, a + 2 * b)
            if min(window) < -128 or max(window) > 127:
                continue
            for mu in range(0, 4096, 8):
                self.assertEqual(m.farrow(*window, mu), 1536 * a + 3 * b * mu // 8)

    def test_coefficients(self):
        # window (1, 2, 4, 8): c3 = 8 - 1 + 6 - 12, c2 = 3 + 12 - 12, c1 = 24 - 2 - 6 - 8, c0 = 12
        self.assertEqual(m.farrow_coefficients(1, 2, 4, 8), (1, 3, 8, 12))
        # mu = 2048: h2 = 768 + rnd(2048, 4) = 896, h1 = 2048 + 448 = 2496, h0 = 3072 + 1248
        self.assertEqual(m.farrow(1, 2, 4, 8, 2048), 4320)

    def test_cubic_matches_polynomial(self):
        def poly(t):
            return t ** 3 - 2.0 * t ** 2 + 3.0 * t - 7.0
        window = tuple(int(poly(t)) for t in (-1, 0, 1, 2))
        self.assertEqual(window, tuple(poly(t) for t in (-1, 0, 1, 2)))
        for mu in range(0, 4096, 64):
            got = m.farrow(*window, mu) / 1536.0
            self.assertAlmostEqual(got, poly(mu / 4096.0), delta=2.0 / 1536)

    def test_gain_rounding(self):
        self.assertEqual(m.apply_gain(16384, 1), 1)
        self.assertEqual(m.apply_gain(16383, 1), 0)
        self.assertEqual(m.apply_gain(-16384, 1), 0)
        self.assertEqual(m.apply_gain(-16385, 1), -1)
        # 1536 * 127 * 4095 / 2^15 = 24377.98, and 1536 * 128 * 4095 / 2^15 = 6 * 4095
        self.assertEqual(m.apply_gain(1536 * 127, 4095), 24378)
        self.assertEqual(m.apply_gain(1536 * -128, 4095), -24570)

    def test_one_user_never_saturates(self):
        # the largest Lagrange overshoot is at mu = 0.5 with alternating extremes
        worst = max(abs(m.farrow(a, b, b, a, 2048)) for a in (-128, 127) for b in (-128, 127))
        self.assertLess(m.rnd(worst * 4095, 15), 32767)


class Formats(unittest.TestCase):

    def test_chip(self):
        word = m.pack_chip([(1, -1), (-128, 127), (0, 5), (-2, 3)])
        self.assertEqual(word, 0x03FE_0500_7F80_FF01)
        self.assertEqual(m.unpack_chip(word), [(1, -1), (-128, 127), (0, 5), (-2, 3)])

    def test_segment(self):
        word = m.pack_segment(phase=1 << 28, rate=1 << 36, accel=-1, gain=0x800, tag=5)
        self.assertEqual(word & ((1 << 44) - 1), 1 << 28)
        self.assertEqual((word >> 44) & ((1 << 38) - 1), 1 << 36)
        self.assertEqual((word >> 82) & 0xFFFFF, 0xFFFFF)
        self.assertEqual((word >> 102) & 0xFFF, 0x800)
        self.assertEqual((word >> 114) & 0xFF, 5)
        self.assertEqual(word >> 122, 0)
        self.assertEqual(m.unpack_segment(word)["accel"], -1)


class PhaseAndWindow(unittest.TestCase):

    def test_phase_steps(self):
        gen = m.PhaseGen()
        gen.load(m.unpack_segment(m.pack_segment(3 << 28, 1 << 36, 0, 1, 0)))
        self.assertEqual(gen.rate, 1 << 46)
        for _ in range(16):
            gen.step()
        self.assertEqual(gen.phase, 4 << 28)
        self.assertEqual(gen.index, 4)
        self.assertEqual(gen.mu, 0)

    def test_phase_with_accel(self):
        gen = m.PhaseGen()
        gen.load(m.unpack_segment(m.pack_segment(0, 1 << 36, -(1 << 19), 1, 0)))
        gen.step()
        gen.step()
        # R0 >> 22 = 2^24, then (2^46 - 2^19) >> 22 = 2^24 - 1
        self.assertEqual(gen.phase, (1 << 25) - 1)
        self.assertEqual(gen.rate, (1 << 46) - (1 << 20))
        self.assertEqual(gen.mu, ((1 << 25) - 1) >> 16)

    def test_phase_wraps(self):
        gen = m.PhaseGen()
        gen.phase = (1 << 44) - 1
        gen.rate = 1 << 22
        gen.step()
        self.assertEqual(gen.phase, 0)

    def test_window(self):
        self.assertEqual(m.window_state(8, 5), "valid")
        self.assertEqual(m.window_state(8, 6), "underrun")
        self.assertEqual(m.window_state(490, 10), "valid")
        self.assertEqual(m.window_state(490, 9), "overrun")
        self.assertEqual(m.window_state(65538, 65535), "valid")
        self.assertEqual(m.window_state(2, 65535), "underrun")
        self.assertEqual(m.window_state(8, 0), "underrun")
        self.assertEqual(m.window_state(8, 1), "valid")
        self.assertEqual(m.window_state(0, 10), "underrun")

    def test_tags(self):
        self.assertEqual(m.tag_action(5, 5), "stage")
        self.assertEqual(m.tag_action(4, 5), "late")
        self.assertEqual(m.tag_action(6, 5), "wait")
        self.assertEqual(m.tag_action(133, 5), "late")
        self.assertEqual(m.tag_action(132, 5), "wait")
        self.assertEqual(m.tag_action(0, 255), "wait")
        self.assertEqual(m.tag_action(255, 0), "late")


class CoreTiming(unittest.TestCase):

    def one_user(self, strobe, arrival, x=50, gain=2048, users=m.USERS):
        core = m.Core(users)
        core.chips[0] = [(None, constant_chip(x, -x))] * 8
        core.segments[0] = [(arrival, m.pack_segment(4 << 28, 1 << 36, 0, gain, 0))]
        core.strobes = [strobe]
        return core

    def test_default_size(self):
        self.assertEqual(m.USERS, 8)
        self.assertEqual(m.Core().users, 8)
        with self.assertRaises(ValueError):
            m.Core(9)

    def test_epoch_latency(self):
        # eight users sum in three adder levels, twelve and sixteen in four
        for users, latency in ((8, 25), (12, 26), (16, 26)):
            strobe = 100
            dac = self.one_user(strobe, 0, users=users).run(200)
            first = next(e for e, v in enumerate(dac) if v != (0, 0))
            self.assertEqual(first - strobe + 1, latency)
            self.assertEqual(m.epoch_latency(users), latency)
            self.assertEqual(dac[first], (4800, -4800))
        self.assertEqual(m.EPOCH_LATENCY, 25)

    def test_short_lead_is_timing_dependent(self):
        with self.assertRaises(m.TimingError):
            self.one_user(100, 90).run(200)

    def test_missed_and_late(self):
        for users in (8, 12):
            core = self.one_user(100, 150, users=users)
            core.strobes = [100, 300]
            dac = core.run(400)
            self.assertEqual(set(dac), {(0, 0)})
            self.assertEqual(core.flags["missed"], set(range(users)))
            self.assertEqual(core.flags["late"], {0})

    def test_underrun(self):
        core = self.one_user(100, 0)
        core.chips[0] = [(None, constant_chip(50, -50))] * 2
        dac = core.run(400)
        self.assertIn(0, core.flags["underrun"])
        self.assertEqual(dac[399], (0, 0))

    def test_sum_saturates(self):
        # 1536 * 127 * 4095 / 2^15 = 24378 per user, so two users already clip
        for users in (8, 12):
            core = m.Core(users)
            for user in range(users):
                core.chips[user] = [(None, constant_chip(127, -128))] * 8
                core.segments[user] = [(0, m.pack_segment(4 << 28, 1 << 30, 0, 4095, 0))]
            core.strobes = [100]
            dac = core.run(140)
            first = 100 + m.epoch_latency(users) - 1
            self.assertEqual(dac[first - 1], (0, 0))
            self.assertEqual(dac[first], (32767, -32768))

    def test_disabled_user_is_zero(self):
        # lane_en falls at edge 200; the sample of phase edge e leaves the lane at
        # e + 14, so the last nonzero one is that of edge 186
        core = self.one_user(100, 0)
        core.enables[0] = [(0, 1), (200, 0)]
        dac = core.run(260)
        last = max(e for e, v in enumerate(dac) if v != (0, 0))
        self.assertEqual(last, 186 + m.PHASE_TO_DAC)


class Workload(unittest.TestCase):

    def run_dry(self, users):
        saved = gen_cases.WORKLOAD_PREFILL
        gen_cases.WORKLOAD_PREFILL = 4
        try:
            with self.assertRaisesRegex(ValueError, "infeasible"):
                gen_cases.workload(gen_cases.random.Random(1), users)
        finally:
            gen_cases.WORKLOAD_PREFILL = saved

    def test_four_words_run_dry_at_the_limit(self):
        # four words leave 7 samples of lead, less than one segment burst
        self.run_dry(8)

    def test_four_words_run_dry_at_twelve_users(self):
        # the burst is 24 beats at 12 users, and each user still loses about
        # eight samples to it at 0.164 samples per clock
        self.run_dry(12)

    def test_twelve_users_at_the_limit(self):
        chips, segments, strobes, holds, dac, prefill, target = gen_cases.workload(gen_cases.random.Random(1), 12)
        self.assertEqual(len(segments[0]), 12)
        for row in segments:
            rates = [m.unpack_segment(word)["rate"] / (1 << 40) for word in row]
            self.assertTrue(all(0.1625 < rate < 0.1636 for rate in rates))
            self.assertLess(sum(rates), 1.9617)
        lowest = gen_cases.lowest_lead(12, len(chips[0]), segments, strobes, len(dac), prefill, target, 2.0)
        self.assertGreaterEqual(lowest, gen_cases.WORKLOAD_LEAD)

    def test_lead_below_the_limit(self):
        strobes = [100, 600]
        segments = [[m.pack_segment(6 << 28, int(0.2 * (1 << 40)), 0, 100, s)] for s in range(2)]
        # one word written, window top at sample 6 + 3
        self.assertEqual(gen_cases.lowest_lead(1, 100, segments, strobes, 1000, 1, 40, 2.0), 4 - 9)
        self.assertGreaterEqual(gen_cases.lowest_lead(1, 400, segments, strobes, 1000, 12, 40, 2.0), 30)


if __name__ == "__main__":
    unittest.main()
