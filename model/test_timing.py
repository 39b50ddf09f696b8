import sys
import unittest

import closed_loop


class TimingPeakTest(unittest.TestCase):
    def test_peak_on_injected_offset(self):
        for offsets in (8, 16):
            for snr_db in (None, 30.0):
                exact, near = closed_loop.timing_hits(offsets, snr_db=snr_db, trials=40, seed=offsets)
                self.assertEqual(exact, 1.0, (offsets, snr_db))

    def test_peak_near_injected_offset_at_15_db(self):
        for offsets in (8, 16):
            exact, near = closed_loop.timing_hits(offsets, snr_db=15.0, trials=40, seed=offsets)
            print(f"\ntiming peak, N = {offsets}, 15 dB: on the offset {exact:.1%}, "
                  f"within one sample {near:.1%}", file=sys.stderr)
            self.assertGreaterEqual(near, 0.97)


if __name__ == "__main__":
    unittest.main()
