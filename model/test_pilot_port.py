import random
import unittest

from afc_model import PilotCorrelator
from pilot_port import DISCARD_CYCLES, FREED_AFTER, LAST_PILOT, LATENCY, QUEUE_DEPTH, Bin, PilotPort, Push


class Port:
    """Drives a PilotPort cycle by cycle and keeps each symbol's pilots for an ideal correlator."""

    def __init__(self, seed=1, settle=True):
        self.random = random.Random(seed)
        self.port = PilotPort()
        self.sequence = [0] * 4
        self.pending = None
        for _ in range(4):
            self.port.step(reset=True)
        if settle:
            self.idle(DISCARD_CYCLES)

    @property
    def cycle(self):
        return self.port.cycle + 1

    def push(self, carrier, fill=False, with_next=False):
        """Pushes a burst in a cycle of its own, or in the cycle of the next step."""
        self.pending = Push(carrier, self.sequence[carrier], fill)
        self.sequence[carrier] = (self.sequence[carrier] + 1) % 4
        if not with_next:
            self.step()

    def step(self, bin=None, reset=False, shift=3):
        push, self.pending = self.pending, None
        self.port.step(reset, push, bin, shift)

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()

    def until(self, cycle):
        self.idle(cycle - self.cycle)

    def symbol(self, carrier, first=0, last=1022, shift=3):
        """Sends bins first to last and returns the 128 pilots that a whole symbol would carry."""
        pilots = [(self.random.randint(-30000, 30000), self.random.randint(-30000, 30000)) for _ in range(128)]
        for index in range(first, last + 1, 2):
            data = 0
            if index % 8 == 0:
                real, imag = pilots[index // 8]
                data = (real & 0xFFFF) | ((imag & 0xFFFF) << 16)
            self.step(Bin(index, carrier, data), shift=shift)
        return pilots

    def results(self):
        return self.port.finish()


def flags(results):
    return [(result.carrier, result.sequence, result.measured) for result in results]


def sums(result):
    return (result.cpe_real, result.cpe_imag, result.drift_real, result.drift_imag)


class RegularTrafficTest(unittest.TestCase):
    def test_fill_then_measured_with_ideal_sums(self):
        port = Port()
        reference = PilotCorrelator()
        expected = []
        for number in range(4):
            for carrier in (0, 1):
                port.push(carrier, fill=number == 0)
                pilots = port.symbol(carrier)
                expected.append(reference.symbol(carrier, pilots, number == 0))
                port.idle(5)
        results = port.results()
        self.assertEqual(flags(results), [(c, n, n > 0) for n in range(4) for c in (0, 1)])
        for result, ideal in zip(results, expected):
            if ideal.measured:
                self.assertEqual(sums(result), (ideal.cpe_real, ideal.cpe_imag, ideal.drift_real, ideal.drift_imag))

    def test_result_cycle_is_last_pilot(self):
        port = Port()
        port.push(2, fill=True)
        start = port.cycle
        port.symbol(2)
        result, = port.results()
        self.assertEqual(result.cycle, start + LAST_PILOT // 2)
        self.assertEqual(result.valid_cycle, result.cycle + LATENCY)

    def test_first_symbol_after_reset_unmeasured(self):
        port = Port()
        for _ in range(3):
            port.push(3)
            port.symbol(3)
        self.assertEqual([result.measured for result in port.results()], [False, True, True])

    def test_smoothing_shift_held_through_a_symbol(self):
        port = Port()
        port.push(0)
        port.symbol(0, last=500, shift=3)
        with self.assertRaisesRegex(ValueError, "smoothing shift"):
            port.symbol(0, first=502, shift=4)


class WindowAndQueueTest(unittest.TestCase):
    def test_bin_zero_in_last_cycle_of_window_starts_nothing(self):
        port = Port(settle=False)
        port.push(1)
        port.push(1)
        port.push(1)
        port.until(port.port.settled_at - 1)
        port.symbol(1)
        port.symbol(1)
        port.symbol(1)
        results = port.results()
        self.assertEqual([result.cause for result in results], ["bin-0-in-window", "store-not-valid", "measured"])

    def test_bin_zero_in_first_cycle_after_window_starts(self):
        port = Port(settle=False)
        port.push(1)
        port.push(1)
        port.until(port.port.settled_at)
        port.symbol(1)
        port.symbol(1)
        self.assertEqual([result.cause for result in port.results()], ["store-not-valid", "measured"])

    def test_bin_zero_in_window_with_burst_releases_it(self):
        port = Port(settle=False)
        port.push(2)
        port.push(2)
        port.symbol(2)
        last_pilot = port.cycle - 4
        port.until(port.port.settled_at)
        port.symbol(2)
        results = port.results()
        self.assertEqual([(result.sequence, result.cause) for result in results],
                         [(0, "bin-0-in-window"), (1, "store-not-valid")])
        self.assertEqual(results[0].cycle, last_pilot)

    def test_bin_zero_in_window_without_burst_releases_nothing(self):
        port = Port(settle=False)
        port.symbol(2, last=100)
        port.push(2)
        port.symbol(2, first=102)
        port.until(port.port.settled_at)
        port.symbol(2)
        self.assertEqual([result.cause for result in port.results()], ["store-not-valid"])

    def test_lost_head_in_window_releases_its_burst_after_it(self):
        port = Port(settle=False)
        port.push(1)
        port.push(1)
        port.until(port.port.settled_at - 100)
        port.symbol(1)
        last_pilot = port.cycle - 4
        port.symbol(1)
        results = port.results()
        self.assertEqual([(result.cycle, result.sequence, result.cause) for result in results],
                         [(last_pilot, 0, "bin-0-in-window"), (results[1].cycle, 1, "store-not-valid")])

    def test_symbol_from_before_reset_releases_nothing(self):
        port = Port(settle=False)
        port.push(0)
        port.symbol(0, first=300)
        port.push(3)
        port.symbol(3, last=LAST_PILOT)
        self.assertEqual(port.port.outstanding, [1, 0, 0, 0])
        port.until(port.port.settled_at)
        port.symbol(0)
        self.assertEqual([(result.carrier, result.sequence, result.cause) for result in port.results()],
                         [(3, 0, "bin-0-in-window"), (0, 0, "store-not-valid")])

    def test_push_into_full_queue_lost(self):
        port = Port()
        for _ in range(QUEUE_DEPTH + 1):
            port.push(0)
            port.idle(1)
        for _ in range(QUEUE_DEPTH + 1):
            port.symbol(0)
        self.assertEqual([result.sequence for result in port.results()], [0, 1, 2, 3])

    def test_result_frees_full_queue_two_cycles_after_its_bin(self):
        for delay in range(4):
            port = Port()
            for _ in range(QUEUE_DEPTH):
                port.push(0)
            port.symbol(0, last=LAST_PILOT - 2)
            if delay == 0:
                port.push(0, with_next=True)
            port.symbol(0, first=LAST_PILOT, last=LAST_PILOT)
            if delay > 0:
                port.idle(delay - 1)
                port.push(0)
            for _ in range(QUEUE_DEPTH):
                port.symbol(0)
            self.assertEqual(len(port.results()), QUEUE_DEPTH + (delay >= FREED_AFTER), delay)

    def test_push_in_cycle_of_bin_zero_counts(self):
        port = Port()
        port.push(0, with_next=True)
        port.symbol(0)
        self.assertEqual(len(port.results()), 1)

    def test_reset_drops_results_not_yet_out(self):
        for wait, kept in ((LATENCY - 2, 1), (LATENCY - 1, 2)):
            port = Port()
            port.push(0)
            port.push(1)
            port.symbol(0)
            port.symbol(1, last=LAST_PILOT)
            port.idle(wait)
            port.step(reset=True)
            self.assertEqual(len(port.results()), kept)


class OutcomeTest(unittest.TestCase):
    def primed(self, carriers=(0, 1)):
        port = Port()
        for _ in range(2):
            for carrier in carriers:
                port.push(carrier)
                port.symbol(carrier)
                port.idle(5)
        return port

    def test_outcome_1_ends_measured_and_store_valid(self):
        port = self.primed()
        port.push(0)
        port.symbol(0, last=1018)
        port.idle(2)
        port.push(0)
        port.symbol(0)
        self.assertEqual([result.cause for result in port.results()[-2:]], ["measured", "measured"])

    def test_outcome_2_own_bin_zero_cuts_and_starts_fill_only(self):
        port = self.primed()
        port.push(0)
        port.push(0)
        port.push(0)
        port.symbol(0, last=600)
        cut = port.cycle
        port.symbol(0)
        port.symbol(0)
        results = port.results()[-3:]
        self.assertEqual((results[0].cycle, results[0].cause), (cut, "cut-by-own-bin-0"))
        self.assertEqual([result.cause for result in results[1:]], ["store-not-valid", "measured"])

    def test_outcome_2_without_next_burst_starts_nothing(self):
        port = self.primed()
        port.push(0)
        port.symbol(0, last=600)
        port.symbol(0)
        self.assertEqual(port.results()[-1].cause, "cut-by-own-bin-0")
        self.assertEqual(port.port.outstanding[0], 0)

    def test_outcome_3_result_waits_for_next_bin_zero(self):
        port = self.primed()
        port.push(0)
        port.push(0)
        port.push(0)
        port.push(1)
        port.symbol(0, last=0)
        port.symbol(1)
        port.idle(30)
        waited = port.cycle
        port.symbol(0)
        port.symbol(0)
        results = port.results()[-4:]
        self.assertEqual([(result.carrier, result.cause) for result in results],
                         [(1, "measured"), (0, "cut-by-other-carrier"), (0, "store-not-valid"), (0, "measured")])
        self.assertEqual(results[1].cycle, waited)

    def test_outcome_3_next_bin_zero_with_nothing_outstanding(self):
        port = self.primed()
        port.push(0)
        port.push(1)
        port.symbol(0, last=300)
        port.symbol(1, last=LAST_PILOT)
        waited = port.cycle
        port.symbol(0)
        port.push(0)
        port.symbol(0)
        results = port.results()[-3:]
        self.assertEqual([(result.cycle, result.carrier, result.cause) for result in results],
                         [(waited - 1, 1, "measured"), (waited, 0, "cut-by-other-carrier"),
                          (results[2].cycle, 0, "store-not-valid")])

    def test_outcome_3_bins_without_burst_cut(self):
        port = self.primed()
        port.push(0)
        port.push(0)
        port.symbol(0, last=500)
        port.symbol(3, last=300)
        waited = port.cycle
        port.symbol(0)
        results = port.results()[-2:]
        self.assertEqual([(result.cycle, result.cause) for result in results],
                         [(waited, "cut-by-other-carrier"), (waited + LAST_PILOT // 2, "store-not-valid")])
        self.assertEqual(port.port.outstanding, [0, 0, 0, 0])

    def test_outcome_4_late_start(self):
        for same in (True, False):
            for delay in (1, 2, 3, 4):
                port = self.primed()
                port.push(0)
                port.push(0 if same else 1)
                port.push(0)
                port.symbol(0, last=LAST_PILOT + 2 * (delay - 1))
                port.symbol(0 if same else 1)
                port.idle(5)
                port.symbol(0)
                ended, started, after = port.results()[-3:]
                self.assertEqual(ended.measured, delay == 4, (same, delay))
                self.assertEqual(ended.cause, "measured" if delay == 4 else "late-start")
                self.assertEqual(ended.sequence, 2)
                self.assertTrue(started.measured)
                self.assertTrue(after.measured)

    def test_outcome_4_store_keeps_ended_symbol(self):
        port = Port()
        reference = PilotCorrelator()
        for number in range(4):
            port.push(0, fill=number == 0)
        for number in range(4):
            ideal = reference.symbol(0, port.symbol(0, last=LAST_PILOT), number == 0)
        results = port.results()
        self.assertEqual([result.measured for result in results], [False, False, False, True])
        self.assertEqual(sums(results[-1]), sums(ideal))

    def test_outcome_4_bin_zero_without_burst_changes_nothing(self):
        port = self.primed()
        port.push(0)
        port.symbol(0, last=LAST_PILOT)
        port.symbol(3, last=4)
        self.assertEqual(port.results()[-1].cause, "measured")

    def test_outcome_5_stray_bins_cut_other_carrier_only(self):
        port = self.primed()
        port.push(0)
        port.push(0)
        port.symbol(3, last=100)
        port.symbol(0, last=300)
        port.symbol(3, last=100)
        cut = port.cycle
        port.symbol(0)
        results = port.results()[-2:]
        self.assertEqual([(result.cycle, result.cause) for result in results],
                         [(cut, "cut-by-other-carrier"), (cut + LAST_PILOT // 2, "store-not-valid")])
        self.assertEqual(port.port.outstanding[3], 0)

    def test_outcome_5_push_inside_symbol_without_burst(self):
        port = self.primed()
        port.symbol(1, last=200)
        port.push(1)
        port.symbol(1, first=202)
        self.assertEqual(port.port.outstanding[1], 1)
        port.symbol(1)
        self.assertEqual([(result.sequence, result.cause) for result in port.results()[-2:]],
                         [(1, "measured"), (2, "measured")])


class RefusedInputTest(unittest.TestCase):
    """Lost heads anywhere but after a reset, each refused at its first bin."""

    def refused(self, port, carrier, first, previous):
        pattern = f"bin {first} of carrier {carrier} follows bin {previous[1]} of carrier {previous[0]}"
        with self.assertRaisesRegex(ValueError, pattern):
            port.symbol(carrier, first=first)

    def primed(self):
        port = Port()
        for number in range(2):
            for carrier in (0, 1):
                port.push(carrier, fill=number == 0)
                port.symbol(carrier)
                port.idle(8)
        return port

    def test_own_symbol_without_bin_zero_inside_active_one(self):
        port = Port()
        port.push(0)
        port.push(0)
        port.symbol(0, last=500)
        self.refused(port, 0, 100, (0, 500))

    def test_symbol_without_bin_zero_behind_unfinished_one(self):
        for first in (100, 504):
            port = Port()
            port.symbol(0, last=500)
            self.refused(port, 0, first, (0, 500))

    def test_symbol_without_bin_zero_after_whole_one(self):
        port = Port()
        port.push(0)
        port.push(0)
        port.symbol(0)
        self.refused(port, 0, 2, (0, 1022))

    def test_cut_symbol_continued(self):
        port = self.primed()
        port.push(0)
        port.push(0)
        port.symbol(0, last=100)
        port.symbol(2, last=20)
        self.refused(port, 0, 102, (2, 20))

    def test_bin_0_lost(self):
        port = self.primed()
        port.push(0)
        self.refused(port, 0, 2, (1, 1022))

    def test_cut_by_other_next_bin_2(self):
        port = self.primed()
        port.push(0)
        port.push(1)
        port.symbol(0, last=0)
        port.symbol(1)
        port.push(0)
        self.refused(port, 0, 2, (1, 1022))

    def test_cut_at_last_pilot(self):
        port = self.primed()
        for _ in range(3):
            port.push(0)
        port.push(1)
        port.symbol(0, last=100)
        port.symbol(1)
        self.refused(port, 0, LAST_PILOT, (1, 1022))

    def test_stray_bins_without_bin_0(self):
        port = self.primed()
        self.refused(port, 3, 100, (1, 1022))

    def test_burstless_stopped(self):
        port = self.primed()
        port.symbol(0, last=300)
        port.push(1)
        port.symbol(1)
        port.push(0)
        self.refused(port, 0, 500, (1, 1022))

    def test_window_bin_0_lost(self):
        port = Port(settle=False)
        port.push(3)
        port.push(3)
        port.symbol(1)
        self.refused(port, 3, 50, (1, 1022))

    def test_lost_head_in_window_after_another_symbol_from_before_reset(self):
        port = Port(settle=False)
        port.symbol(2, first=600)
        port.push(0)
        self.refused(port, 0, 200, (2, 1022))


if __name__ == "__main__":
    unittest.main()
