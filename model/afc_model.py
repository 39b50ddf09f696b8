from collections import deque
from dataclasses import dataclass, field

import numpy as np

from sine_table import table as sine_table

# SIZES
SYMBOL_WORDS = 576
SYMBOL_SAMPLES = 1152
FFT_SIZE = 1024
PREFIX_SAMPLES = 128
PILOT_SPACING = 8
PILOTS = 128
CARRIERS = 4
DEFAULT_PREFIX_OFFSETS = 8

# ESTIMATOR CONSTANTS
DRIFT_HALF = 1 << 14            # half an LSB of a drift term
PREFIX_SCALE_SHIFT = 6
CPE_SCALE = 57
DRIFT_SCALE = 14564
GATE_LIMIT = 26214
SETTLED_LIMIT = 3277                 # 0.05 subcarrier spacing
SETTLED_BURSTS = 15
DEFAULT_PREFIX_GAIN = 64
DEFAULT_PILOT_GAIN = 32
DEFAULT_RATE_GAIN = 16
DEFAULT_SMOOTHING_SHIFT = 3
CONTROL_RESET = 0b000                # every loop off until CONTROL is written
LOOPS_ON = 0b111


# INTEGER HELPERS
def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def unpack_word(word):
    samples = []
    for lane in range(2):
        sample = (word >> (24 * lane)) & 0xFFFFFF
        samples.append(complex(wrap(sample, 12), wrap(sample >> 12, 12)))
    return samples


def unpack_words(words):
    words = np.asarray(words, dtype=np.int64)
    lanes = np.stack([words & 0xFFFFFF, (words >> 24) & 0xFFFFFF], axis=1).reshape(-1)
    real = lanes & 0xFFF
    imag = (lanes >> 12) & 0xFFF
    real = np.where(real >= 2048, real - 4096, real)
    imag = np.where(imag >= 2048, imag - 4096, imag)
    return real, imag


# ARCTANGENT
ATAN_TABLE = [65536, 38688, 20442, 10377, 5208, 2607, 1304, 652,
              326, 163, 81, 41, 20, 10, 5, 3]     # round(atan(2^-i) * 2^18 / pi)
HALF_TURN = 1 << 18


def redundant_signs(value):
    """Sign bits beyond the first of a 32-bit value (31 for 0 and -1)."""
    return 31 - (~value if value < 0 else value).bit_length()


def arctangent(real, imag):
    """Angle of real + j imag in 16-bit units (2^15 = pi), bit exact with the estimator's CORDIC."""
    real = wrap(real, 32)
    imag = wrap(imag, 32)
    if real == 0 and imag == 0:
        return 0

    # normalize
    shift = min(redundant_signs(real), redundant_signs(imag))
    x = wrap(real << shift, 32) >> 15
    y = wrap(imag << shift, 32) >> 15

    # pre-rotation by pi
    z = 0
    if x < 0:
        x, y, z = -x, -y, HALF_TURN
    x &= (1 << 18) - 1
    y = wrap(y, 18)

    # vectoring
    for i, step in enumerate(ATAN_TABLE):
        x_shifted = x >> i
        y_shifted = y >> i
        if y < 0:
            x, y, z = x - y_shifted, y + x_shifted, z - step
        else:
            x, y, z = x + y_shifted, y - x_shifted, z + step
        x &= (1 << 18) - 1
        y = wrap(y, 18)
        z &= (1 << 19) - 1

    return wrap(((z + 4) & ((1 << 19) - 1)) >> 3, 16)


# FRAMING
@dataclass
class Symbol:
    index: int
    fill: bool
    words: list
    pre: list                                     # (word, present) for positions -N/4..-1
    post: list = field(default_factory=list)      # (word, present) for positions 576..575+N/4
    post_closed: bool = False

    def burst(self, quarter):
        post = self.post + [(0, False)] * (quarter - len(self.post))
        data = [word for word, _ in self.pre] + self.words + [word for word, _ in post]
        present = [flag for _, flag in self.pre] + [True] * SYMBOL_WORDS + [flag for _, flag in post]
        return data, present


class Framer:
    def __init__(self, prefix_offsets=DEFAULT_PREFIX_OFFSETS):
        self.quarter = prefix_offsets // 4
        self.history = deque(maxlen=self.quarter)
        self.run = 0                    # words received since the last break
        self.count = None               # words of the symbol in progress
        self.fill_next = True
        self.excess_run = False
        self.current = None
        self.completed = 0
        self.waiting = []               # complete symbols still collecting post words
        self.ready = deque()
        self.events = dict(symbol=0, early=0, excess=0, gap=0, drop=0)

    def _close_posts(self):
        for symbol in self.waiting:
            symbol.post_closed = True
            self.ready.append(symbol)
        self.waiting = []

    def word(self, data, mark=False, gap=False):
        # break
        if gap:
            if self.count is not None:
                self.events["gap"] += 1
            self.count = None
            self.current = None
            self.fill_next = True
            self.run = 0
            self._close_posts()
        self.run += 1

        # post words of complete symbols
        still_waiting = []
        for symbol in self.waiting:
            symbol.post.append((data, True))
            if len(symbol.post) == self.quarter:
                self.ready.append(symbol)
            else:
                still_waiting.append(symbol)
        self.waiting = still_waiting

        if mark:
            if self.count is not None and self.count < SYMBOL_WORDS:
                self.events["early"] += 1
                self.fill_next = True
            pre = []
            for back, previous in enumerate(reversed(self.history), start=1):
                pre.insert(0, (previous, back <= self.run - 1))
            pre = [(0, False)] * (self.quarter - len(pre)) + pre
            self.current = Symbol(index=-1, fill=self.fill_next, words=[data], pre=pre)
            self.fill_next = False
            self.excess_run = False
            self.count = 1
        elif self.count is None:
            pass
        elif self.count < SYMBOL_WORDS:
            self.current.words.append(data)
            self.count += 1
        elif not self.excess_run:
            self.events["excess"] += 1
            self.excess_run = True
            self.fill_next = True

        # completion
        if self.count == SYMBOL_WORDS and self.current is not None:
            self.events["symbol"] += 1
            self.current.index = self.completed
            self.completed += 1
            self.waiting.append(self.current)
            self.current = None

        self.history.append(data)

    def words(self, data, marks=None, gaps=None):
        for position, value in enumerate(data):
            self.word(value,
                      bool(marks[position]) if marks is not None else False,
                      bool(gaps[position]) if gaps is not None else False)

    def drop_current(self):
        """Drops the symbol in progress as the overwrite protection does."""
        if self.current is not None:
            self.events["drop"] += 1
            self.current = None
            self.count = None
            self.fill_next = True

    def flush(self):
        self._close_posts()

    def take(self):
        symbols = list(self.ready)
        self.ready.clear()
        return symbols


# ERRORS REGISTER
ERROR_COUNTS = ("early", "excess", "gap", "drop")       # bytes 0 to 3 of ERRORS c, as Framer names them
COUNT_LIMIT = 255


class ErrorsRegister:
    """ERRORS of one carrier, one clk_core cycle at a time."""

    def __init__(self):
        self.counts = dict.fromkeys(ERROR_COUNTS, 0)

    def read(self):
        return sum(self.counts[name] << (8 * byte) for byte, name in enumerate(ERROR_COUNTS))

    def cycle(self, events=(), write=None):
        """Counts the named events of one cycle and applies a write of ERRORS in the same cycle."""
        for byte, name in enumerate(ERROR_COUNTS):
            if write is not None and (write >> (8 * byte)) & 0xFF:
                self.counts[name] = 0
            elif name in events:
                self.counts[name] = min(self.counts[name] + 1, COUNT_LIMIT)
        return self.read()


# DEROTATOR
class Derotator:
    def __init__(self, prefix_offsets=DEFAULT_PREFIX_OFFSETS):
        self.half = prefix_offsets // 2
        self.phase_mark = [0] * CARRIERS
        table = np.array(sine_table(), dtype=np.int64)
        self.cos_table, self.sin_table = table[:, 0], table[:, 1]

    def burst(self, carrier, words, increment):
        """Rotates the words -N/4..575+N/4 of one burst; returns (real, imag)."""
        increment &= 0xFFFFFFFF
        real, imag = unpack_words(words)
        steps = np.arange(len(real), dtype=np.int64) - self.half
        phase = (self.phase_mark[carrier] + steps * increment) % (1 << 32)
        point = phase >> 20
        cos_t = self.cos_table[point]
        sin_t = self.sin_table[point]
        rotated_real = real * cos_t - imag * sin_t
        rotated_imag = real * sin_t + imag * cos_t
        rotated_real = np.clip((rotated_real + 1024) >> 11, -2048, 2047)
        rotated_imag = np.clip((rotated_imag + 1024) >> 11, -2048, 2047)
        self.phase_mark[carrier] = (self.phase_mark[carrier] + SYMBOL_SAMPLES * increment) % (1 << 32)
        return rotated_real, rotated_imag


# PREFIX CORRELATOR
@dataclass
class PrefixResult:
    found: bool
    offset: int
    real: int
    imag: int
    correlation: list       # (real, imag) per offset
    energy: list
    valid: list
    metric: list            # M - 4 h^2 per offset


def prefix_correlate(real, imag, present_words, prefix_offsets=DEFAULT_PREFIX_OFFSETS):
    half = prefix_offsets // 2
    present = np.repeat(np.asarray(present_words, dtype=bool), 2)
    length = PREFIX_SAMPLES + prefix_offsets - 1
    early = slice(0, length)                    # n = -N/2 .. 127+N/2-1
    late = slice(FFT_SIZE, FFT_SIZE + length)
    product_real = real[late] * real[early] + imag[late] * imag[early]
    product_imag = imag[late] * real[early] - real[late] * imag[early]
    energy = real[early] ** 2 + imag[early] ** 2 + real[late] ** 2 + imag[late] ** 2
    both_present = present[early] & present[late]

    correlation, energies, valid, metric = [], [], [], []
    best = None
    for position in range(prefix_offsets):
        window = slice(position, position + PREFIX_SAMPLES)
        sum_real = int(product_real[window].sum())
        sum_imag = int(product_imag[window].sum())
        sum_energy = int(energy[window].sum())
        is_valid = bool(both_present[window].all())
        scaled_real = sum_real >> 6
        scaled_imag = sum_imag >> 6
        threshold = sum_energy >> 8
        magnitude = scaled_real * scaled_real + scaled_imag * scaled_imag
        correlation.append((sum_real, sum_imag))
        energies.append(sum_energy)
        valid.append(is_valid)

        # |C| reaches E/2 only where the two windows match, so the distance from (E/2)^2
        # ranks the offsets, where |C| alone favours a window of high energy
        score = magnitude - 4 * threshold * threshold
        metric.append(score)
        if is_valid and magnitude >= threshold * threshold:
            if best is None or score > metric[best]:
                best = position
    if best is None:
        return PrefixResult(False, 0, 0, 0, correlation, energies, valid, metric)
    return PrefixResult(True, best - half, correlation[best][0], correlation[best][1],
                        correlation, energies, valid, metric)


# PILOT CORRELATOR
@dataclass
class PilotResult:
    measured: bool
    cpe_real: int
    cpe_imag: int
    drift_real: int
    drift_imag: int


class PilotCorrelator:
    def __init__(self):
        self.previous = [[(0, 0)] * PILOTS for _ in range(CARRIERS)]
        self.smoothed = [[(0, 0)] * PILOTS for _ in range(CARRIERS)]
        self.primed = [False] * CARRIERS
        self.stored = [False] * CARRIERS        # store holds every pilot of one symbol

    def lost(self, carrier):
        """A symbol whose bin 0 was missed or that a new bin 0 cut short.

        Its burst is released unmeasured and the store is left torn, so the
        carrier's next symbol is taken as fill-only.
        """
        self.stored[carrier] = False
        return PilotResult(False, 0, 0, 0, 0)

    def symbol(self, carrier, pilots, fill, smoothing_shift=DEFAULT_SMOOTHING_SHIFT):
        """pilots: 128 (real, imag) bins of 16 bits, pilot q from bin 8q."""
        previous = self.previous[carrier]
        smoothed = self.smoothed[carrier]
        measured = not fill and self.stored[carrier]
        self.stored[carrier] = True
        if not measured:
            self.previous[carrier] = [(int(r), int(i)) for r, i in pilots]
            self.smoothed[carrier] = [(0, 0)] * PILOTS
            self.primed[carrier] = False
            return PilotResult(False, 0, 0, 0, 0)

        cpe_real = cpe_imag = 0
        written = []
        for q in range(PILOTS):
            pilot_real, pilot_imag = int(pilots[q][0]), int(pilots[q][1])
            old_real, old_imag = previous[q]
            product_real = pilot_real * old_real + pilot_imag * old_imag
            product_imag = pilot_imag * old_real - pilot_real * old_imag
            c_real = saturate(product_real >> 15, 16)
            c_imag = saturate(product_imag >> 15, 16)
            if self.primed[carrier]:
                s_real, s_imag = smoothed[q]
                s_real = saturate(s_real + ((c_real - s_real) >> smoothing_shift), 16)
                s_imag = saturate(s_imag + ((c_imag - s_imag) >> smoothing_shift), 16)
            else:
                s_real, s_imag = c_real, c_imag
            written.append((s_real, s_imag))
            cpe_real += c_real
            cpe_imag += c_imag

        # drift terms rounded
        drift_real = drift_imag = 0
        pairs = [(q, q - 1) for q in range(1, PILOTS) if q != PILOTS // 2] + [(0, PILOTS - 1)]
        for upper, lower in pairs:
            a_real, a_imag = written[upper]
            b_real, b_imag = written[lower]
            drift_real += (a_real * b_real + a_imag * b_imag + DRIFT_HALF) >> 15
            drift_imag += (a_imag * b_real - a_real * b_imag + DRIFT_HALF) >> 15

        self.previous[carrier] = [(int(r), int(i)) for r, i in pilots]
        self.smoothed[carrier] = written
        self.primed[carrier] = True
        return PilotResult(True, wrap(cpe_real, 24), wrap(cpe_imag, 24),
                           wrap(drift_real, 24), wrap(drift_imag, 24))


# ESTIMATOR
@dataclass
class CarrierLoop:
    increment: int = 0
    loads: int = 0                              # bursts that have loaded an increment
    gate_open: dict = field(default_factory=dict)
    settled: int = 0                            # prefix estimates in a row within SETTLED_LIMIT
    held: dict = field(default_factory=dict)    # burst -> {loop bit: correction} waiting for burst+1
    log: dict = field(default_factory=dict)     # burst -> terms and angles


class Estimator:
    def __init__(self, prefix_gain=DEFAULT_PREFIX_GAIN, pilot_gain=DEFAULT_PILOT_GAIN,
                 rate_gain=DEFAULT_RATE_GAIN, loop_enable=CONTROL_RESET):
        self.prefix_gain = prefix_gain
        self.pilot_gain = pilot_gain
        self.rate_gain = rate_gain
        self.loop_enable = loop_enable
        self.loops = [CarrierLoop() for _ in range(CARRIERS)]
        self.rate_word = 0
        self.angles = []                        # (kind, carrier, angle)

    def write_control(self, value):
        """A loop switched off drops the corrections it holds; the other loop's stay."""
        self.loop_enable = value & LOOPS_ON
        for loop in self.loops:
            for burst in list(loop.held):
                kept = {bit: value for bit, value in loop.held[burst].items() if bit & self.loop_enable}
                if kept:
                    loop.held[burst] = kept
                else:
                    del loop.held[burst]

    def write_increment(self, carrier, value):
        self.loops[carrier].increment = value & 0xFFFFFFFF

    def write_rate(self, value):
        self.rate_word = wrap(value, 24)

    def increment_load(self, carrier):
        """Increment used by the carrier's next burst; then releases the previous burst's corrections."""
        loop = self.loops[carrier]
        value = loop.increment
        burst = loop.loads
        loop.loads += 1
        if burst - 1 in loop.held:
            self._apply(loop, sum(loop.held.pop(burst - 1).values()))
        return value

    def _apply(self, loop, correction):
        loop.increment = (loop.increment - correction) & 0xFFFFFFFF

    def _release(self, loop, burst, correction, bit):
        if loop.loads > burst + 1:
            self._apply(loop, correction)
        elif correction:
            held = loop.held.setdefault(burst, {})
            held[bit] = held.get(bit, 0) + correction

    def _entry(self, loop, burst):
        return loop.log.setdefault(burst, dict(burst=burst, prefix_angle=None, prefix_correction=0,
                                               cpe_angle=None, drift_angle=None, gate=False,
                                               pilot_correction=0, correction=0))

    def prefix_result(self, carrier, burst, result):
        loop = self.loops[carrier]
        entry = self._entry(loop, burst)
        correction = 0
        loop.gate_open[burst] = False
        if not result.found:
            loop.settled = 0
        if result.found:
            angle = arctangent(result.real, result.imag)
            self.angles.append(("prefix", carrier, angle))
            entry["prefix_angle"] = angle
            loop.gate_open[burst] = abs(angle) < GATE_LIMIT
            loop.settled = min(loop.settled + 1, SETTLED_BURSTS) if abs(angle) < SETTLED_LIMIT else 0
            if self.loop_enable & 1:
                correction = (self.prefix_gain * (angle << PREFIX_SCALE_SHIFT)) >> 8
        entry["prefix_correction"] = correction
        entry["correction"] += correction
        self._release(loop, burst, correction, 1)
        return correction

    def pilot_result(self, carrier, burst, result):
        loop = self.loops[carrier]
        entry = self._entry(loop, burst)
        correction = 0
        gate = loop.gate_open.get(burst, False) and loop.gate_open.get(burst - 1, False)
        if result.measured:
            cpe_angle = arctangent(result.cpe_real, result.cpe_imag)
            drift_angle = arctangent(result.drift_real, result.drift_imag)
            self.angles.append(("cpe", carrier, cpe_angle))
            self.angles.append(("drift", carrier, drift_angle))
            entry.update(cpe_angle=cpe_angle, drift_angle=drift_angle)
            if self.loop_enable & 2 and gate:
                correction = (self.pilot_gain * (cpe_angle * CPE_SCALE)) >> 8
            if self.loop_enable & 4 and loop.settled == SETTLED_BURSTS:
                step = (self.rate_gain * drift_angle * DRIFT_SCALE) >> 10
                self.rate_word = saturate(self.rate_word + step, 24)
        entry["gate"] = gate
        entry["pilot_correction"] = correction
        entry["correction"] += correction
        self._release(loop, burst, correction, 2)
        return entry["correction"]


# TRACKER
class Tracker:
    """Symbol-level chain of one block: framing, derotation, prefix, pilots, estimator.

    transform maps the 1,152 rotated samples of a burst (real, imag) to the
    128 pilot bins that the FFT returns, or to None where those bins are lost.
    """

    def __init__(self, transform, prefix_offsets=DEFAULT_PREFIX_OFFSETS,
                 smoothing_shift=DEFAULT_SMOOTHING_SHIFT, **gains):
        self.prefix_offsets = prefix_offsets
        self.transform = transform
        self.smoothing_shift = smoothing_shift
        self.framers = [Framer(prefix_offsets) for _ in range(CARRIERS)]
        self.derotator = Derotator(prefix_offsets)
        self.pilots = PilotCorrelator()
        self.estimator = Estimator(**gains)
        self.bursts = [[] for _ in range(CARRIERS)]

    def words(self, carrier, data, marks=None, gaps=None):
        framer = self.framers[carrier]
        framer.words(data, marks, gaps)
        return [self.burst(carrier, symbol) for symbol in framer.take()]

    def burst(self, carrier, symbol):
        burst = self.estimator.loops[carrier].loads
        increment = self.estimator.increment_load(carrier)
        phase_mark = self.derotator.phase_mark[carrier]
        data, present = symbol.burst(self.prefix_offsets // 4)
        real, imag = self.derotator.burst(carrier, data, increment)
        prefix = prefix_correlate(real, imag, present, self.prefix_offsets)
        self.estimator.prefix_result(carrier, burst, prefix)

        half = self.prefix_offsets // 2
        sent = slice(half, half + SYMBOL_SAMPLES)
        pilots = self.transform(real[sent], imag[sent])
        if pilots is None:
            pilot = self.pilots.lost(carrier)
        else:
            pilot = self.pilots.symbol(carrier, pilots, symbol.fill, self.smoothing_shift)
        correction = self.estimator.pilot_result(carrier, burst, pilot)

        record = dict(burst=burst, sequence=burst % 4, symbol=symbol.index, fill=symbol.fill,
                      increment=wrap(increment, 32), phase_mark=phase_mark, prefix=prefix, pilot=pilot,
                      correction=correction, rate_word=self.estimator.rate_word)
        self.bursts[carrier].append(record)
        return record
