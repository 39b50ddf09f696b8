#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from afc_model import CARRIERS, DEFAULT_SMOOTHING_SHIFT  # noqa: E402
from pilot_port import DISCARD_CYCLES, LAST_PILOT, LATENCY, Bin, PilotPort, Push  # noqa: E402

RESET_CYCLES = 8
DRAIN_CYCLES = LATENCY + 16
SYMBOL_START = RESET_CYCLES + DISCARD_CYCLES + 16

# The held write-back register is full in this cycle after a last pilot that the same carrier's
# next bin 0 follows by one cycle.
HELD_AFTER_LAST_PILOT = 7


class Stimulus:
    """Port inputs of one case, cycle by cycle, with each carrier's burst sequence counted."""

    def __init__(self, name, seed, shift=DEFAULT_SMOOTHING_SHIFT):
        self.name = name
        self.random = random.Random(seed)
        self.shift = shift
        self.resets = set(range(RESET_CYCLES))
        self.held = set()
        self.pushes = {}
        self.bins = {}
        self.shifts = {}
        self.sequence = [0] * CARRIERS

    # INPUTS
    def reset(self, start, cycles=RESET_CYCLES, held=False):
        self.resets.update(range(start, start + cycles))
        self.sequence = [0] * CARRIERS
        if held:
            self.held.add(start)
        return start + cycles

    def push(self, cycle, carrier, fill=False):
        if cycle in self.pushes:
            raise ValueError(f"{self.name}: two pushes in cycle {cycle}")
        self.pushes[cycle] = Push(carrier, self.sequence[carrier], fill)
        self.sequence[carrier] = (self.sequence[carrier] + 1) % 4

    def bin(self, cycle, index, carrier):
        if cycle in self.bins:
            raise ValueError(f"{self.name}: two bins in cycle {cycle}")
        self.bins[cycle] = Bin(index, carrier, self.random.getrandbits(32))

    def symbol(self, cycle, carrier, first=0, last=1022, gaps=0.0):
        """Bins first to last, one pair a cycle with a random idle cycle now and then; returns
        the cycle after the last pair."""
        for index in range(first, last + 1, 2):
            self.bin(cycle, index, carrier)
            cycle += 1
            while self.random.random() < gaps:
                cycle += 1
        return cycle

    def pushed_symbol(self, cycle, carrier, fill=False, ahead=200, **bins):
        self.push(cycle - ahead, carrier, fill)
        return self.symbol(cycle, carrier, **bins)

    def set_shift(self, cycle, shift):
        self.shifts[cycle] = shift

    # OUTPUT
    @property
    def length(self):
        used = list(self.resets) + list(self.pushes) + list(self.bins) + list(self.shifts)
        return max(used) + 1 + DRAIN_CYCLES

    def lines(self):
        shift = self.shift
        for cycle in range(self.length):
            shift = self.shifts.get(cycle, shift)
            push = self.pushes.get(cycle)
            bin = self.bins.get(cycle)
            yield (cycle not in self.resets, push, bin, shift, cycle in self.held)

    def stimulus_text(self):
        rows = []
        for running, push, bin, shift, held in self.lines():
            push_fields = f"1 {push.carrier} {push.sequence} {int(push.fill)}" if push else "0 0 0 0"
            bin_fields = f"1 {bin.index:03x} {bin.carrier} {bin.data:08x}" if bin else "0 000 0 00000000"
            rows.append(f"{int(running)} {push_fields} {bin_fields} {shift:x} {int(held)}")
        return "\n".join(rows) + "\n"

    def expected(self):
        port = PilotPort()
        for running, push, bin, shift, _ in self.lines():
            port.step(not running, push, bin, shift)
        return port.finish()


def expected_text(results):
    rows = []
    for result in results:
        sums = (result.cpe_real, result.cpe_imag, result.drift_real, result.drift_imag)
        rows.append(f"{result.cycle} {result.carrier} {result.sequence} {int(result.measured)} "
                    + " ".join(f"{value & 0xFFFFFF:06x}" for value in sums) + f" {result.cause}")
    return "\n".join(rows) + "\n"


# CASES
def rounds(stimulus, cycle, carriers, count, fill_first=False, ahead=200):
    """Whole symbols of each carrier in turn, count rounds; returns the cycle after them."""
    for number in range(count):
        for carrier in carriers:
            fill = fill_first and number == 0
            cycle = stimulus.pushed_symbol(cycle, carrier, fill=fill, ahead=ahead) + 8
    return cycle


def regular():
    stimulus = Stimulus("regular", 101, shift=2)
    cycle = SYMBOL_START
    fill_only = {(0, 0), (1, 0), (2, 0), (3, 0), (1, 2), (3, 3)}
    for number in range(5):
        # The block applies the shift some cycles behind bin_, so it changes only between
        # symbols with a margin on both sides.
        if number == 3:
            stimulus.set_shift(cycle + 20, 5)
            cycle += 40
        for carrier in range(CARRIERS):
            gaps = 0.15 if (number + carrier) % 2 else 0.0
            cycle = stimulus.pushed_symbol(cycle, carrier, fill=(carrier, number) in fill_only,
                                           ahead=300 + 40 * carrier, gaps=gaps)
            cycle += stimulus.random.randint(0, 12)
    return stimulus


def late_start(delay, same):
    stimulus = Stimulus(f"late-start-{delay}-{'same' if same else 'other'}", 200 + 10 * delay + same)
    cycle = rounds(stimulus, SYMBOL_START, (0, 1), 2, fill_first=True)

    # carrier 0's last pilot, then a bin 0 delay cycles later
    cycle = stimulus.pushed_symbol(cycle, 0, last=LAST_PILOT + 2 * (delay - 1))
    cycle = stimulus.pushed_symbol(cycle, 0 if same else 1) + 8
    rounds(stimulus, cycle, (1, 0) if same else (0, 1), 2)
    return stimulus


def cut_by_other(queued):
    name = "cut-by-other-next-bin-0" if queued else "cut-by-other-nothing-queued"
    stimulus = Stimulus(name, 300 if queued else 310)
    cycle = rounds(stimulus, SYMBOL_START, (0, 1), 2, fill_first=True)

    # carrier 0 cut after one pair by a whole symbol of carrier 1, released at its next bin 0
    cycle = stimulus.pushed_symbol(cycle, 0, last=0)
    cycle = stimulus.pushed_symbol(cycle, 1) + 8
    if queued:
        cycle = stimulus.pushed_symbol(cycle, 0) + 8
        rounds(stimulus, cycle, (0, 1), 3)
        return stimulus
    cycle = stimulus.symbol(cycle, 0) + 8
    cycle = rounds(stimulus, cycle, (0, 1), 2)

    # the same with carrier 1 stopping at its last pilot, so the release follows its result at once
    cycle = stimulus.pushed_symbol(cycle, 0, last=300)
    cycle = stimulus.pushed_symbol(cycle, 1, last=LAST_PILOT)
    cycle = stimulus.symbol(cycle, 0) + 8
    rounds(stimulus, cycle, (0, 1), 2)
    return stimulus


def five_starts():
    stimulus = Stimulus("five-starts", 400)
    cycle = rounds(stimulus, SYMBOL_START, range(CARRIERS), 2, fill_first=True)

    # carrier 0's last pilot in cycle t, then bin 0 of carrier 1, 2, 2, 0 and 1 in t + 1, 2, 3, 5 and 7
    for carrier in (0, 1, 2, 2, 0, 1):
        stimulus.push(cycle, carrier)
        cycle += 2
    t = stimulus.symbol(cycle + 100, 0, last=LAST_PILOT) - 1
    for delay, carrier in ((1, 1), (2, 2), (3, 2), (5, 0)):
        stimulus.bin(t + delay, 0, carrier)
    cycle = stimulus.symbol(t + 7, 1) + 8
    rounds(stimulus, cycle, (0, 2, 3, 1), 3)
    return stimulus


def reset_held():
    stimulus = Stimulus("reset-held", 500)
    cycle = rounds(stimulus, SYMBOL_START, (0, 1), 2, fill_first=True)

    # carrier 0's next bin 0 one cycle after its last pilot fills the held register
    cycle = stimulus.pushed_symbol(cycle, 0, last=LAST_PILOT)
    stimulus.pushed_symbol(cycle, 0, last=40)
    cycle = stimulus.reset(cycle - 1 + HELD_AFTER_LAST_PILOT, held=True)
    rounds(stimulus, cycle + DISCARD_CYCLES + 16, (0, 1), 3, fill_first=True)
    return stimulus


def stray_bins():
    stimulus = Stimulus("stray-bins", 700)
    cycle = rounds(stimulus, SYMBOL_START, (0, 1), 2, fill_first=True)

    # carrier 3 has no burst, and its bins cut carrier 0 as any other carrier's would
    cycle = stimulus.symbol(cycle, 3) + 8
    cycle = stimulus.pushed_symbol(cycle, 0, last=500)
    cycle = stimulus.symbol(cycle, 3, last=300)
    cycle = stimulus.pushed_symbol(cycle, 0) + 8
    cycle = stimulus.pushed_symbol(cycle, 1) + 8
    rounds(stimulus, cycle, (0, 1), 3)
    return stimulus


def burstless_push():
    stimulus = Stimulus("burstless-push", 750)
    cycle = rounds(stimulus, SYMBOL_START, (2, 3), 2, fill_first=True)

    # carrier 2's bin 0 finds nothing outstanding, and a burst is pushed before its last pilot
    start = cycle
    cycle = stimulus.symbol(cycle, 2) + 8
    stimulus.push(start + 300, 2)
    cycle = stimulus.symbol(cycle, 2) + 8
    cycle = rounds(stimulus, cycle, (3, 2), 2)

    # the same after carrier 2's own bin 0 cut its symbol with no other burst queued
    cycle = stimulus.pushed_symbol(cycle, 2, last=200)
    start = cycle
    cycle = stimulus.symbol(cycle, 2) + 8
    stimulus.push(start + 400, 2)
    cycle = stimulus.symbol(cycle, 2) + 8
    rounds(stimulus, cycle, (3, 2), 2)
    return stimulus


def cut_by_own():
    stimulus = Stimulus("cut-by-own-bin-0", 800)
    cycle = rounds(stimulus, SYMBOL_START, (0, 1), 2, fill_first=True)
    cycle = stimulus.pushed_symbol(cycle, 0, last=600)
    cycle = stimulus.pushed_symbol(cycle, 0) + 8
    rounds(stimulus, cycle, (1, 0), 3)
    return stimulus


def queue_full():
    stimulus = Stimulus("queue-full", 900)

    # five bursts of carrier 2 queued at once, so the fifth is lost and its symbol discarded
    cycle = SYMBOL_START
    for number in range(5):
        stimulus.push(cycle - 100 + 2 * number, 2, fill=number == 0)
    for _ in range(5):
        cycle = stimulus.symbol(cycle, 2) + 8
    rounds(stimulus, cycle, (2,), 3, ahead=4)
    return stimulus


def queue_release():
    stimulus = Stimulus("queue-release", 950)
    cycle = SYMBOL_START
    for number in range(4):
        stimulus.push(cycle - 100 + 2 * number, 2, fill=number == 0)

    # A result frees its queue place two cycles after its bin, so of each pair of pushes into the
    # full queue the first is lost and the second kept.
    last_pilot = stimulus.symbol(cycle, 2) - 4
    stimulus.push(last_pilot + 1, 2)
    stimulus.push(last_pilot + 2, 2)
    cycle = stimulus.symbol(last_pilot + 10, 2, last=300)
    stimulus.push(cycle, 2)
    stimulus.push(cycle + 2, 2)
    cycle = stimulus.symbol(cycle, 2) + 8
    for _ in range(4):
        cycle = stimulus.symbol(cycle, 2) + 8
    rounds(stimulus, cycle, (2,), 2, ahead=4)
    return stimulus


def discard_window():
    stimulus = Stimulus("discard-window", 1000)

    # a bin 0 in the window's last cycle starts nothing, so its last pilot releases the burst
    window_end = RESET_CYCLES + DISCARD_CYCLES
    cycle = stimulus.pushed_symbol(window_end - 1, 1, ahead=300) + 8
    cycle = rounds(stimulus, cycle, (1,), 3)

    # after a second reset, a bin 0 in the first cycle after the window starts a symbol
    window_end = stimulus.reset(cycle + 20) + DISCARD_CYCLES
    cycle = stimulus.pushed_symbol(window_end, 1, ahead=300) + 8
    rounds(stimulus, cycle, (1,), 3)
    return stimulus


def window_symbol():
    stimulus = Stimulus("window-symbol", 1100)

    # a whole symbol inside the window, after its carrier's first burst was queued
    stimulus.push(100, 2, fill=True)
    stimulus.symbol(200, 2)
    rounds(stimulus, SYMBOL_START, (2, 0), 3, ahead=4)
    return stimulus


def window_stopped():
    stimulus = Stimulus("window-stopped", 1250)
    window_end = RESET_CYCLES + DISCARD_CYCLES

    # Carrier 1's bin 0 comes in the window twice with two bursts queued, and each symbol stops
    # before its last pilot, the second after the window. Neither releases a burst.
    stimulus.push(50, 1)
    stimulus.push(60, 1)
    cycle = stimulus.symbol(window_end - 2000, 1, last=500)
    stimulus.symbol(cycle, 3)
    cycle = stimulus.symbol(window_end - 200, 1, last=1014)
    cycle = stimulus.symbol(cycle, 3) + 8
    rounds(stimulus, cycle, (1, 3), 3)
    return stimulus


def reset_mid_symbol():
    stimulus = Stimulus("reset-mid-symbol", 1400)
    cycle = rounds(stimulus, SYMBOL_START, (2, 0), 2, fill_first=True)

    # Carrier 2's symbol pauses over a reset and goes on after it. Its bins come before any bin 0
    # of the carrier, so its last pilot releases nothing although a burst is pushed before them.
    stimulus.push(cycle - 200, 2)
    cycle = stimulus.reset(stimulus.symbol(cycle, 2, last=398))
    window_end = cycle + DISCARD_CYCLES
    stimulus.push(cycle + 10, 2)
    stimulus.push(cycle + 20, 0)
    end = stimulus.symbol(cycle + 30, 2, first=400)

    # carrier 0's bin 0 in the window with a burst outstanding, its last pilot after the window
    cycle = stimulus.symbol(window_end - 300, 0) + 8
    rounds(stimulus, max(cycle, end + 8), (2, 0), 3)
    return stimulus


def window_bin_0():
    stimulus = Stimulus("window-bin-0", 1200)
    window_end = RESET_CYCLES + DISCARD_CYCLES

    # carrier 3's bin 0 in the window finds nothing outstanding, so its last pilot releases nothing
    stimulus.symbol(200, 3)
    stimulus.push(400, 3, fill=True)

    # carrier 1's bin 0 in the window with two bursts queued, its last pilot after the window
    stimulus.push(1000, 1, fill=True)
    stimulus.push(1002, 1)
    cycle = stimulus.symbol(window_end - 100, 1) + 8
    cycle = stimulus.symbol(cycle, 3) + 8
    cycle = stimulus.symbol(cycle, 1) + 8
    rounds(stimulus, cycle, (3, 1), 3)
    return stimulus


def random_traffic(seed, symbols=40):
    """Symbols of random carriers from bin 0, some cut, started late or without a burst."""
    stimulus = Stimulus(f"random-{seed}", 5000 + seed, shift=seed % 6)
    generator = stimulus.random
    cycle = SYMBOL_START
    carrier = 0
    for _ in range(symbols):
        if generator.random() < 0.6:
            carrier = (carrier + 1) % CARRIERS
        else:
            carrier = generator.randrange(CARRIERS)
        kind = generator.choices(("full", "stop", "late", "stray"), (12, 3, 3, 1))[0]
        last, after = 1022, generator.choice((0, 0, 1, 3, 8, 30))
        if kind == "stop":
            last = 2 * generator.randrange(508)
        elif kind == "late":
            last, after = LAST_PILOT + 2 * generator.randrange(3), 0
        if kind != "stray":
            pushed = cycle - generator.randrange(1, 600)
            while pushed in stimulus.pushes:
                pushed -= 1
            stimulus.push(pushed, carrier, fill=generator.random() < 0.15)
        cycle = stimulus.symbol(cycle, carrier, last=last, gaps=0.03) + after
    return stimulus


def random_cases(count, seed=1, symbols=40):
    return [random_traffic(number, symbols) for number in range(seed, seed + count)]


def cases():
    return ([regular()]
            + [late_start(delay, same) for same in (True, False) for delay in (1, 2, 3, 4)]
            + [cut_by_other(True), cut_by_other(False), five_starts(), reset_held(), stray_bins(),
               burstless_push(), cut_by_own(), queue_full(), queue_release(), discard_window(),
               window_symbol(), window_bin_0(), window_stopped(), reset_mid_symbol()]
            + random_cases(6))


def main():
    parser = argparse.ArgumentParser(description="Write the pilot correlator's cut-symbol cases.")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--summary", action="store_true", help="print each case's results")
    parser.add_argument("--random", type=int, metavar="COUNT", help="write COUNT random cases only")
    parser.add_argument("--seed", type=int, default=1000, help="first seed of --random")
    parser.add_argument("--symbols", type=int, default=60, help="symbols of each --random case")
    arguments = parser.parse_args()

    arguments.output.mkdir(parents=True, exist_ok=True)
    names = []
    if arguments.random:
        selected = random_cases(arguments.random, arguments.seed, arguments.symbols)
    else:
        selected = cases()
    for stimulus in selected:
        results = stimulus.expected()
        (arguments.output / f"{stimulus.name}.stim").write_text(stimulus.stimulus_text())
        (arguments.output / f"{stimulus.name}.expect").write_text(expected_text(results))
        names.append(stimulus.name)
        if arguments.summary:
            print(f"{stimulus.name}: {stimulus.length} cycles, {len(results)} results")
            for result in results:
                print(f"  {result.cycle:6d} carrier {result.carrier} sequence {result.sequence} "
                      f"{'measured' if result.measured else 'unmeasured'} {result.cause}")
    (arguments.output / "cases.txt").write_text("\n".join(names) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
