import math
import unittest

import numpy as np

import closed_loop
import loop_poles
from afc_model import (CARRIERS, LOOPS_ON, SETTLED_BURSTS, Estimator, PilotResult, PrefixResult, Tracker,
                       arctangent, wrap)
from ofdm_signal import PILOT_BINS, OfdmSource, WordStream, pilot_bins


def drift_angle(smoothed, pairs):
    total = sum(complex(*smoothed[a]) * complex(*smoothed[b]).conjugate() for a, b in pairs)
    return math.atan2(total.imag, total.real)


FREQUENCY_PAIRS = [(q, q - 1) for q in range(1, 128) if q != 64] + [(0, 127)]
INDEX_PAIRS = [(q, q - 1) for q in range(1, 128)]


def ideal_correlations(drift):
    source = OfdmSource(seed=3, drift=drift)
    previous = np.fft.fft(source.symbol()[128:])[PILOT_BINS]
    current = np.fft.fft(source.symbol()[128:])[PILOT_BINS]
    return [(value.real, value.imag) for value in current * np.conj(previous)]


class DriftSumTest(unittest.TestCase):
    def test_ideal_drift_sum(self):
        for drift in (10e-6, -10e-6):
            correlations = ideal_correlations(drift)
            self.assertAlmostEqual(drift_angle(correlations, FREQUENCY_PAIRS), 2 * math.pi * 9 * drift,
                                   delta=1e-9)
            self.assertAlmostEqual(drift_angle(correlations, INDEX_PAIRS), -math.copysign(3.96e-6, drift),
                                   delta=0.01e-6)

    def test_block_drift_sum(self):
        for drift in (10e-6, -10e-6):
            tracker = closed_loop.run(6, drift=drift, loop_enable=0)
            expected = 2 * math.pi * 9 * drift
            result = tracker.bursts[0][-1]["pilot"]
            measured = math.atan2(result.drift_imag, result.drift_real)
            self.assertAlmostEqual(measured, expected, delta=0.15 * abs(expected))
            wrong = drift_angle(tracker.pilots.smoothed[0], INDEX_PAIRS)
            self.assertLess(abs(wrong), 0.05 * abs(expected))


class LoopPoleTest(unittest.TestCase):
    def test_default_gains_stable(self):
        self.assertLess(max(abs(p) for p in loop_poles.poles(loop_poles.frequency_loop())), 0.7)
        for carriers, largest in ((4, 0.96), (1, 0.99)):
            for delay in (1, 2, 3):
                rate = loop_poles.poles(loop_poles.rate_loop(carriers=carriers, delay=delay))
                self.assertLess(max(abs(p) for p in rate), largest)

    def test_excess_gain_unstable(self):
        self.assertGreater(max(abs(p) for p in loop_poles.poles(loop_poles.frequency_loop(128, 128))), 1)

    def test_step_responses_decay(self):
        frequency = loop_poles.frequency_step(40)
        self.assertLess(max(abs(value) for value in frequency[30:]), 1e-3)
        rate = loop_poles.rate_step(300)
        self.assertLess(max(abs(value) for value in rate[250:]), 1e-3)

    def test_block_follows_difference_equation(self):
        offset = 0.05
        tracker = closed_loop.run(12, offsets=(offset,) * CARRIERS)
        expected = [offset * value for value in loop_poles.frequency_step(12)]
        for carrier in range(CARRIERS):
            measured = closed_loop.residual(tracker, carrier, offset)
            for value, prediction in zip(measured, expected):
                self.assertAlmostEqual(value, prediction, delta=0.1 * offset)

    def test_no_phase_step(self):
        tracker = closed_loop.run(10, offsets=(0.2, -0.1, 0.05, -0.3))
        for carrier in range(CARRIERS):
            bursts = tracker.bursts[carrier]
            for previous, current in zip(bursts, bursts[1:]):
                self.assertEqual(current["phase_mark"],
                                 (previous["phase_mark"] + 1152 * previous["increment"]) % 2 ** 32)

    def test_corrections_apply_two_bursts_later(self):
        tracker = closed_loop.run(10, offsets=(0.2, -0.1, 0.05, -0.3), snr_db=15)
        for carrier in range(CARRIERS):
            bursts = tracker.bursts[carrier]
            self.assertEqual(bursts[1]["increment"], bursts[0]["increment"])
            for k in range(len(bursts) - 2):
                step = wrap(bursts[k + 2]["increment"] - bursts[k + 1]["increment"], 32)
                self.assertEqual(step, -bursts[k]["correction"])

    def test_hold_independent_of_pilot_latency(self):
        prefix = PrefixResult(True, 0, 1000, 300, [], [], [], [])
        pilot = PilotResult(True, 1000, 350, 1000, 1)
        early, late = Estimator(loop_enable=LOOPS_ON), Estimator(loop_enable=LOOPS_ON)
        used_early, used_late = [], []
        for burst in range(6):
            used_early.append(early.increment_load(0))
            early.prefix_result(0, burst, prefix)
            early.pilot_result(0, burst, pilot)
            used_late.append(late.increment_load(0))
            late.prefix_result(0, burst, prefix)
            if burst:
                late.pilot_result(0, burst - 1, pilot)
        self.assertEqual(used_early, used_late)
        self.assertEqual(used_early[0], used_early[1])
        self.assertNotEqual(used_early[1], used_early[2])


    def test_loops_off_until_control_written(self):
        prefix = PrefixResult(True, 0, 1000, 300, [], [], [], [])
        pilot = PilotResult(True, 1000, 350, 1000, 1)
        estimator = Estimator()
        used = []
        for burst in range(SETTLED_BURSTS + 2):
            used.append(estimator.increment_load(0))
            estimator.prefix_result(0, burst, prefix)
            estimator.pilot_result(0, burst, pilot)
        self.assertEqual(set(used), {0})
        self.assertEqual(estimator.rate_word, 0)
        self.assertEqual(estimator.loops[0].settled, SETTLED_BURSTS)

        estimator.write_control(LOOPS_ON)
        for burst in range(SETTLED_BURSTS + 2, SETTLED_BURSTS + 5):
            used.append(estimator.increment_load(0))
            estimator.prefix_result(0, burst, prefix)
            estimator.pilot_result(0, burst, pilot)
        self.assertEqual(used[-2], 0)
        self.assertNotEqual(used[-1], 0)
        self.assertNotEqual(estimator.rate_word, 0)

    def test_loop_switched_off_drops_held_corrections(self):
        prefix = PrefixResult(True, 0, 1000, 300, [], [], [], [])
        pilot = PilotResult(True, 1000, 350, 1000, 1)
        for control, kept in ((0, 0), (1, 1), (2, 2)):
            reference, estimator = Estimator(loop_enable=LOOPS_ON), Estimator(loop_enable=LOOPS_ON)
            for model in (reference, estimator):
                model.increment_load(0)
                model.prefix_result(0, 0, prefix)
                model.increment_load(0)
                model.prefix_result(0, 1, prefix)
                model.pilot_result(0, 1, pilot)
            held = reference.loops[0].held[1]
            self.assertEqual(set(held), {1, 2})
            estimator.write_control(control)
            estimator.write_increment(0, 0xFFFFFC0A)
            estimator.increment_load(0)
            expected = (0xFFFFFC0A - held.get(kept, 0)) & 0xFFFFFFFF
            self.assertEqual(estimator.increment_load(0), expected)
            self.assertEqual(estimator.loops[0].increment, expected)

    def test_terms_rounded_separately(self):
        prefix = PrefixResult(True, 0, 1000, -297, [], [], [], [])
        pilot = PilotResult(True, 1000, -350, 1000, 1)
        estimator = Estimator(prefix_gain=3, pilot_gain=5, loop_enable=LOOPS_ON)
        for burst in range(3):
            estimator.increment_load(0)
            estimator.prefix_result(0, burst, prefix)
            estimator.pilot_result(0, burst, pilot)
        entry = estimator.loops[0].log[2]
        prefix_angle, cpe_angle = entry["prefix_angle"], entry["cpe_angle"]
        separate = (3 * (prefix_angle << 6)) // 256 + (5 * cpe_angle * 57) // 256
        joint = (3 * (prefix_angle << 6) + 5 * cpe_angle * 57) // 256
        self.assertNotEqual(separate, joint)
        self.assertTrue(entry["gate"])
        self.assertEqual(entry["correction"], separate)
        before = estimator.loops[0].increment
        estimator.increment_load(0)
        self.assertEqual(wrap(before - estimator.loops[0].increment, 32), separate)

    def test_lost_bins_skip_one_measurement(self):
        count = [0]

        def transform(real, imag):
            count[0] += 1
            return None if count[0] == 4 else pilot_bins(real, imag)

        tracker = Tracker(transform, loop_enable=LOOPS_ON)
        stream = WordStream(OfdmSource(seed=4, offset=0.05))
        for _ in range(8):
            tracker.words(0, *stream.next_symbol())
        measured = [record["pilot"].measured for record in tracker.bursts[0]]
        self.assertEqual(measured, [False, True, True, False, False, True, True])
        self.assertFalse(tracker.bursts[0][4]["fill"])
        log = tracker.estimator.loops[0].log
        self.assertEqual([log[burst]["pilot_correction"] != 0 for burst in range(7)], measured)


class OffsetSignTest(unittest.TestCase):
    def test_estimates_agree_in_sign(self):
        for offset in (0.1, -0.1):
            tracker = closed_loop.run(4, offsets=(offset,) * CARRIERS, snr_db=15, loop_enable=0)
            for record in tracker.bursts[0][1:]:
                prefix = arctangent(record["prefix"].real, record["prefix"].imag)
                cpe = arctangent(record["pilot"].cpe_real, record["pilot"].cpe_imag)
                self.assertAlmostEqual(prefix, offset * 65536, delta=0.05 * abs(offset) * 65536)
                self.assertAlmostEqual(cpe, offset * 1.125 * 65536, delta=0.05 * abs(offset) * 65536)

    def test_converges_from_each_sign(self):
        for offset in (0.1, -0.1):
            tracker = closed_loop.run(20, offsets=(offset,) * CARRIERS, snr_db=15)
            for carrier in range(CARRIERS):
                residual = closed_loop.residual(tracker, carrier, offset)
                self.assertLess(max(abs(value) for value in residual[12:]), 0.01)


class PilotGateTest(unittest.TestCase):
    def test_wrapped_cpe_is_gated(self):
        for offset in (0.48, -0.48):
            tracker = closed_loop.run(24, offsets=(offset,) * CARRIERS, snr_db=15)
            for carrier in range(CARRIERS):
                log = tracker.estimator.loops[carrier].log
                bursts = tracker.bursts[carrier]
                first = log[1]
                self.assertEqual(math.copysign(1, first["cpe_angle"]), -math.copysign(1, offset))
                self.assertFalse(first["gate"])
                prefix = bursts[1]["prefix"]
                self.assertEqual(first["correction"],
                                 (64 * (arctangent(prefix.real, prefix.imag) << 6)) >> 8)
                self.assertTrue(all(log[burst]["gate"] for burst in log if burst >= 8))
                residual = closed_loop.residual(tracker, carrier, offset)
                self.assertLess(max(abs(value) for value in residual[16:]), 0.01)


class RateLoopTest(unittest.TestCase):
    def test_rate_word_cancels_drift(self):
        for drift in (10e-6, -10e-6):
            tracker = closed_loop.run(150, drift=drift)
            final = closed_loop.drift_ppm(tracker.estimator.rate_word)
            self.assertAlmostEqual(final, drift * 1e6, delta=2.5)
            for carrier in range(CARRIERS):
                residual = closed_loop.residual(tracker, carrier, 0.0)
                self.assertLess(max(abs(value) for value in residual), 0.005)


if __name__ == "__main__":
    unittest.main()
