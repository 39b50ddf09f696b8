from collections import deque
from dataclasses import dataclass, field

from afc_model import CARRIERS, DEFAULT_SMOOTHING_SHIFT, PILOT_SPACING, PILOTS, PilotCorrelator, wrap

# PORT CONSTANTS
LAST_PILOT = 1016
QUEUE_DEPTH = 4
DISCARD_CYCLES = 4096
LATENCY = 10                    # bin at bin_ in cycle t, its result on pilot_valid in cycle t + 10
LATE_START_CYCLES = 3           # a start this close behind a last pilot spoils that symbol's CPE sum
FREED_AFTER = 2                 # a result's queue place is free for a push this many cycles after its bin


@dataclass
class Push:
    carrier: int
    sequence: int
    fill: bool = False


@dataclass
class Bin:
    index: int
    carrier: int
    data: int = 0                # low half of bin_data, Q in the upper 16 bits


@dataclass
class PortResult:
    cycle: int                   # cycle of the bin that gave the result
    carrier: int
    sequence: int
    measured: bool
    cause: str
    cpe_real: int = 0
    cpe_imag: int = 0
    drift_real: int = 0
    drift_imag: int = 0

    @property
    def valid_cycle(self):
        return self.cycle + LATENCY


@dataclass
class ActiveSymbol:
    carrier: int
    sequence: int
    fill: bool
    measured: bool               # burst not fill-only and store valid at bin 0
    pilots: dict = field(default_factory=dict)
    shifts: set = field(default_factory=set)


class PilotPort:
    """The pilot correlator seen at its ports, one clk cycle per step.

    The discard window counts from the first step without reset. Results come out of finish() in
    the order of their cycles on pilot_valid, with sums from PilotCorrelator as an ideal store.
    Bins outside the traffic that the interface notes allow (section Cut symbols) raise
    ValueError.
    """

    def __init__(self):
        self.cycle = -1
        self.results = []
        self._clear()
        self.settled_at = None

    def _clear(self):
        self.correlator = PilotCorrelator()
        self.queues = [deque() for _ in range(CARRIERS)]
        self.active = None
        self.waiting = [False] * CARRIERS       # cut by another carrier, released at its next bin 0
        self.previous = None                     # (carrier, index) of the last bin since the reset
        self.owns_burst = False                  # unprocessed symbol whose bin 0 came in the window
        self.popped = [None] * CARRIERS
        self.ended = None                        # (result, end cycle) still open to a late start

    # RESULTS
    def _emit(self, carrier, measured, cause, sums=None):
        if self.popped[carrier] == self.cycle:
            raise AssertionError(f"cycle {self.cycle}: two results of carrier {carrier}")
        sequence, _ = self.queues[carrier].popleft()
        self.popped[carrier] = self.cycle
        result = PortResult(self.cycle, carrier, sequence, measured, cause)
        if measured:
            result.cpe_real, result.cpe_imag = sums.cpe_real, sums.cpe_imag
            result.drift_real, result.drift_imag = sums.drift_real, sums.drift_imag
        self.results.append(result)
        return result

    def _close_ended(self):
        if self.ended is not None and self.cycle > self.ended[1] + LATE_START_CYCLES:
            self.ended = None

    # SYMBOLS
    def _start(self, bin, shift):
        sequence, fill = self.queues[bin.carrier][0]
        measured = not fill and self.correlator.stored[bin.carrier]
        self.active = ActiveSymbol(bin.carrier, sequence, fill, measured)
        self._pilot(bin, shift)
        if self.ended is not None:
            result = self.ended[0]
            if result.measured:
                result.measured = False
                result.cause = "late-start"
                result.cpe_real = result.cpe_imag = result.drift_real = result.drift_imag = 0
            self.ended = None

    def _cut(self, carrier, cause):
        self.correlator.lost(carrier)
        return self._emit(carrier, False, cause)

    def _end(self):
        symbol = self.active
        self.active = None
        pilots = [symbol.pilots[q] for q in range(PILOTS)]
        if len(symbol.shifts) > 1:
            raise ValueError(f"cycle {self.cycle}: smoothing shift changed inside a symbol")
        sums = self.correlator.symbol(symbol.carrier, pilots, symbol.fill, symbol.shifts.pop())
        if sums.measured != symbol.measured:
            raise AssertionError("store validity changed inside a symbol")
        cause = "measured" if sums.measured else ("fill-only" if symbol.fill else "store-not-valid")
        result = self._emit(symbol.carrier, sums.measured, cause, sums)
        self.ended = (result, self.cycle)

    def _check_order(self, carrier, index):
        """Every symbol comes from its bin 0 without a gap, and only the first bins after a reset
        may continue a symbol whose head came before it."""
        if index % 2 or not 0 <= index < 1024 or not 0 <= carrier < CARRIERS:
            raise ValueError(f"cycle {self.cycle}: bin {index} of carrier {carrier}")
        if index == 0 or self.previous is None or self.previous == (carrier, index - 2):
            return
        previous_carrier, previous_index = self.previous
        raise ValueError(f"cycle {self.cycle}: bin {index} of carrier {carrier} follows bin {previous_index} of "
                         f"carrier {previous_carrier}. A symbol that has lost its head is allowed only as "
                         "the first bins after a reset. Every other symbol must start at bin 0 and "
                         "go on without a gap until it is cut.")

    def _bin(self, bin, shift, settled):
        carrier, index = bin.carrier, bin.index
        self._check_order(carrier, index)
        self.previous = (carrier, index)
        queue = self.queues[carrier]

        # another carrier's bin 0 cuts the active symbol, released at its own carrier's next bin 0
        if self.active is not None and self.active.carrier != carrier:
            self.waiting[self.active.carrier] = True
            self.correlator.stored[self.active.carrier] = False
            self.active = None

        if index == 0:
            if self.waiting[carrier]:
                self.waiting[carrier] = False
                self._cut(carrier, "cut-by-other-carrier")
            elif self.active is not None:
                self.active = None
                self._cut(carrier, "cut-by-own-bin-0")
            if queue and settled:
                self._start(bin, shift)
            else:
                self.owns_burst = bool(queue)
            return

        if self.active is not None:
            if index % PILOT_SPACING == 0:
                self._pilot(bin, shift)
            if index == LAST_PILOT:
                self._end()
            return

        # A symbol from before the reset releases nothing, and one whose bin 0 came in the window
        # with a burst outstanding releases that burst at its last pilot.
        if index == LAST_PILOT and self.owns_burst:
            self.owns_burst = False
            self._cut(carrier, "bin-0-in-window")

    def _pilot(self, bin, shift):
        self.active.pilots[bin.index // PILOT_SPACING] = (wrap(bin.data, 16), wrap(bin.data >> 16, 16))
        self.active.shifts.add(shift)

    # ONE CYCLE
    def step(self, reset=False, push=None, bin=None, smoothing_shift=DEFAULT_SMOOTHING_SHIFT):
        self.cycle += 1
        if reset:
            self.results = [result for result in self.results if result.valid_cycle <= self.cycle]
            self._clear()
            self.settled_at = None
            return
        if self.settled_at is None:
            self.settled_at = self.cycle + DISCARD_CYCLES
        self._close_ended()

        # A push counts for a bin 0 in its own cycle, but a result's queue place is taken until
        # FREED_AFTER cycles after its bin, so a push into a full queue in the meantime is lost.
        if push is not None:
            queue = self.queues[push.carrier]
            popped = self.popped[push.carrier]
            freeing = popped is not None and self.cycle - popped < FREED_AFTER
            if len(queue) + freeing < QUEUE_DEPTH:
                queue.append((push.sequence, push.fill))

        if bin is not None:
            self._bin(bin, smoothing_shift, self.cycle >= self.settled_at)

    def finish(self):
        self.ended = None
        return sorted(self.results, key=lambda result: result.cycle)

    @property
    def outstanding(self):
        return [len(queue) for queue in self.queues]
