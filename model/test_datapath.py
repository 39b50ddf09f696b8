import math
import pathlib
import random
import unittest

import numpy as np

from afc_model import (PILOTS, SYMBOL_WORDS, Derotator, PilotCorrelator, arctangent,
                       prefix_correlate, saturate, unpack_word, wrap)
from ofdm_signal import pack_words
from sine_table import table

VECTORS = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "cordic.txt"


def random_words(generator, count):
    real = np.array([generator.randint(-2048, 2047) for _ in range(2 * count)])
    imag = np.array([generator.randint(-2048, 2047) for _ in range(2 * count)])
    real[:8] = -2048
    imag[:8] = -2048
    return pack_words(real, imag)


def reference_rotation(phase_mark, words, increment, half):
    sines = table()
    phase = (phase_mark - half * increment) % 2 ** 32
    output = []
    for position, word in enumerate(words):
        if position == SYMBOL_WORDS + half // 2:
            next_mark = phase
        for lane, sample in enumerate(unpack_word(word)):
            cos_t, sin_t = sines[((phase + lane * increment) % 2 ** 32) >> 20]
            real, imag = int(sample.real), int(sample.imag)
            rotated_real = real * cos_t - imag * sin_t
            rotated_imag = real * sin_t + imag * cos_t
            output.append((saturate((rotated_real + 1024) >> 11, 12),
                           saturate((rotated_imag + 1024) >> 11, 12)))
        phase = (phase + 2 * increment) % 2 ** 32
    return output, next_mark


def reference_prefix(samples, present, offsets):
    half = offsets // 2
    results = []
    for d in range(-half, half):
        c_real = c_imag = energy = 0
        valid = True
        for n in range(d, d + 128):
            early = samples[n + half]
            late = samples[n + 1024 + half]
            c_real += late[0] * early[0] + late[1] * early[1]
            c_imag += late[1] * early[0] - late[0] * early[1]
            energy += early[0] ** 2 + early[1] ** 2 + late[0] ** 2 + late[1] ** 2
            valid = valid and present[n + half] and present[n + 1024 + half]
        magnitude = (c_real >> 6) ** 2 + (c_imag >> 6) ** 2
        threshold = (energy >> 8) ** 2
        results.append((d, valid and magnitude >= threshold, magnitude - 4 * threshold, c_real, c_imag))
    qualifying = [result for result in results if result[1]]
    if not qualifying:
        return False, 0, 0, 0
    best = max(qualifying, key=lambda result: (result[2], -result[0]))
    return True, best[0], best[3], best[4]


class DerotatorTest(unittest.TestCase):
    def test_matches_word_by_word_rotation(self):
        generator = random.Random(5)
        for offsets in (4, 8, 16):
            derotator = Derotator(offsets)
            phase_mark = 0
            for increment in (0, 0x00ABCDEF, 0xFFF01234, generator.getrandbits(32)):
                words = random_words(generator, SYMBOL_WORDS + offsets // 2)
                expected, next_mark = reference_rotation(phase_mark, words, increment, offsets // 2)
                real, imag = derotator.burst(0, words, increment)
                self.assertEqual(list(zip(real.tolist(), imag.tolist())), expected)
                self.assertEqual(derotator.phase_mark[0], next_mark)
                phase_mark = next_mark

    def test_saturation(self):
        derotator = Derotator(8)
        words = pack_words(np.full(1160, -2048), np.full(1160, -2048))
        real, imag = derotator.burst(1, words, 1 << 29)
        self.assertEqual(int(real.min()), -2048)
        self.assertEqual(int(imag.max()), 2047)


class PrefixTest(unittest.TestCase):
    def samples(self, generator, offsets, timing):
        count = 1152 + offsets
        body = [(generator.randint(-600, 600), generator.randint(-600, 600)) for _ in range(count)]
        start = offsets // 2 + timing
        for n in range(128):
            body[start + 1024 + n] = (body[start + n][0] + generator.randint(-60, 60),
                                      body[start + n][1] + generator.randint(-60, 60))
        return body

    def check(self, body, present, offsets):
        real = np.array([sample[0] for sample in body], dtype=np.int64)
        imag = np.array([sample[1] for sample in body], dtype=np.int64)
        result = prefix_correlate(real, imag, present[::2], offsets)
        expected = reference_prefix(body, present, offsets)
        self.assertEqual((result.found, result.offset, result.real, result.imag), expected)
        return result

    def test_matches_offset_by_offset_sums(self):
        generator = random.Random(11)
        for offsets in (4, 8, 16):
            for timing in range(-offsets // 2, offsets // 2):
                body = self.samples(generator, offsets, timing)
                self.check(body, [True] * len(body), offsets)

    def test_absent_words_invalidate_offsets(self):
        generator = random.Random(12)
        body = self.samples(generator, 8, -3)
        present = [True] * len(body)
        present[0:2] = [False, False]
        result = self.check(body, present, 8)
        self.assertEqual(result.valid, [False, False, True, True, True, True, True, True])
        present = [True] * len(body)
        present[-4:] = [False] * 4
        result = self.check(body, present, 8)
        self.assertEqual(result.valid, [True] * 5 + [False] * 3)

    def test_tie_picks_lowest_offset(self):
        body = [(300, -200)] * 1160
        result = self.check(body, [True] * 1160, 8)
        self.assertEqual((result.found, result.offset), (True, -4))

    def test_uncorrelated_input_not_found(self):
        generator = random.Random(13)
        body = [(generator.randint(-600, 600), generator.randint(-600, 600)) for _ in range(1160)]
        result = self.check(body, [True] * 1160, 8)
        self.assertFalse(result.found)


class PilotTest(unittest.TestCase):
    def pilots(self, generator):
        return [(generator.randint(-20000, 20000), generator.randint(-20000, 20000))
                for _ in range(PILOTS)]

    @staticmethod
    def correlation(new, old):
        real = new[0] * old[0] + new[1] * old[1]
        imag = new[1] * old[0] - new[0] * old[1]
        return saturate(real >> 15, 16), saturate(imag >> 15, 16)

    def test_reset_fill_then_primed(self):
        generator = random.Random(21)
        correlator = PilotCorrelator()
        first, second, third = (self.pilots(generator) for _ in range(3))

        result = correlator.symbol(2, first, fill=True)
        self.assertFalse(result.measured)
        self.assertEqual(correlator.smoothed[2], [(0, 0)] * PILOTS)
        self.assertFalse(correlator.primed[2])

        result = correlator.symbol(2, second, fill=False, smoothing_shift=3)
        c = [self.correlation(new, old) for new, old in zip(second, first)]
        self.assertTrue(result.measured)
        self.assertEqual(correlator.smoothed[2], c)
        self.assertEqual((result.cpe_real, result.cpe_imag),
                         (sum(v[0] for v in c), sum(v[1] for v in c)))

        result = correlator.symbol(2, third, fill=False, smoothing_shift=3)
        c3 = [self.correlation(new, old) for new, old in zip(third, second)]
        expected = [(s[0] + ((n[0] - s[0]) >> 3), s[1] + ((n[1] - s[1]) >> 3)) for s, n in zip(c, c3)]
        self.assertEqual(correlator.smoothed[2], expected)

        correlator.symbol(2, first, fill=True)
        correlator.symbol(2, second, fill=False)
        self.assertEqual(correlator.smoothed[2], c)

    def test_drift_pairs_neighbours_in_frequency(self):
        generator = random.Random(22)
        correlator = PilotCorrelator()
        correlator.symbol(0, self.pilots(generator), fill=True)
        result = correlator.symbol(0, self.pilots(generator), fill=False)
        smoothed = correlator.smoothed[0]
        pairs = [(q, q - 1) for q in range(1, 64)] + [(q, q - 1) for q in range(65, 128)] + [(0, 127)]
        real = sum((smoothed[a][0] * smoothed[b][0] + smoothed[a][1] * smoothed[b][1] + 16384) // 32768
                   for a, b in pairs)
        imag = sum((smoothed[a][1] * smoothed[b][0] - smoothed[a][0] * smoothed[b][1] + 16384) // 32768
                   for a, b in pairs)
        self.assertEqual((result.drift_real, result.drift_imag), (real, imag))

    def test_first_symbol_after_reset_is_fill_only(self):
        generator = random.Random(23)
        correlator = PilotCorrelator()
        first, second = self.pilots(generator), self.pilots(generator)
        self.assertFalse(correlator.symbol(1, first, fill=False).measured)
        self.assertEqual(correlator.smoothed[1], [(0, 0)] * PILOTS)
        self.assertEqual(correlator.previous[1], first)
        self.assertTrue(correlator.symbol(1, second, fill=False).measured)

    def test_lost_symbol_makes_next_fill_only(self):
        generator = random.Random(24)
        correlator = PilotCorrelator()
        symbols = [self.pilots(generator) for _ in range(5)]
        correlator.symbol(3, symbols[0], fill=True)
        self.assertTrue(correlator.symbol(3, symbols[1], fill=False).measured)
        self.assertFalse(correlator.lost(3).measured)
        self.assertFalse(correlator.symbol(3, symbols[2], fill=False).measured)
        self.assertFalse(correlator.primed[3])
        result = correlator.symbol(3, symbols[3], fill=False)
        c = [self.correlation(new, old) for new, old in zip(symbols[3], symbols[2])]
        self.assertTrue(result.measured)
        self.assertEqual(correlator.smoothed[3], c)

    def test_correlation_saturates(self):
        correlator = PilotCorrelator()
        correlator.symbol(0, [(-32768, -32768)] * PILOTS, fill=True)
        correlator.symbol(0, [(-32768, -32768)] * PILOTS, fill=False)
        self.assertEqual(correlator.smoothed[0][0], (32767, 0))


class ArctangentTest(unittest.TestCase):
    def test_axes_and_wrap(self):
        self.assertEqual(arctangent(5, 0), 0)
        self.assertEqual(arctangent(0, 5), 16384)
        self.assertEqual(arctangent(0, -5), -16384)
        self.assertEqual(arctangent(-5, 0), -32768)
        self.assertEqual(arctangent(0, 0), 0)
        self.assertEqual(arctangent(1000, 1000), 8192)

    def test_close_to_ideal(self):
        generator = random.Random(31)
        for _ in range(4000):
            bits = generator.choice((32, 24, 12, 3))
            real = generator.randint(-2 ** (bits - 1), 2 ** (bits - 1) - 1)
            imag = generator.randint(-2 ** (bits - 1), 2 ** (bits - 1) - 1)
            if real == 0 and imag == 0:
                continue
            ideal = math.atan2(imag, real) * 32768 / math.pi
            error = (arctangent(real, imag) - ideal + 32768) % 65536 - 32768
            self.assertLess(abs(error), 2.5, (real, imag))

    def test_common_shift_does_not_change_angle(self):
        generator = random.Random(32)
        for _ in range(500):
            real, imag = generator.randint(-40000, 40000), generator.randint(-40000, 40000)
            for shift in (1, 5, 14):
                self.assertEqual(arctangent(real << shift, imag << shift), arctangent(real, imag))

    def test_matches_testbench_vectors(self):
        lines = VECTORS.read_text().splitlines()
        self.assertTrue(lines[0].startswith("#"))
        rows = [line.split() for line in lines[1:] if line.strip()]
        self.assertEqual(len(rows), 64)
        for real, imag, angle in rows:
            real, imag, angle = wrap(int(real, 16), 32), wrap(int(imag, 16), 32), wrap(int(angle, 16), 16)
            self.assertEqual(arctangent(real, imag), angle, (real, imag))


if __name__ == "__main__":
    unittest.main()
