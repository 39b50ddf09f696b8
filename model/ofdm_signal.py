import numpy as np

from afc_model import FFT_SIZE, PREFIX_SAMPLES, PILOT_SPACING, SYMBOL_SAMPLES, SYMBOL_WORDS

DATA_AMPLITUDE = 12288          # per component, in bin units of an unscaled FFT
PILOT_AMPLITUDE = 16384         # 4/3 of the data
SUBCARRIERS = np.where(np.arange(FFT_SIZE) < FFT_SIZE // 2,
                       np.arange(FFT_SIZE), np.arange(FFT_SIZE) - FFT_SIZE)
PILOT_BINS = np.arange(0, FFT_SIZE, PILOT_SPACING)


def pilot_signs():
    """Sign of pilot q from the sequence x^11 + x^2 + 1 started at all ones.

    Equal pilots would add up to a pulse every 128 samples and clip.
    """
    register = [1] * 11
    signs = []
    for _ in range(len(PILOT_BINS)):
        bit = register[10]
        signs.append(1 - 2 * bit)
        register = [register[10] ^ register[8]] + register[:10]
    return np.array(signs)


class OfdmSource:
    """Random QPSK OFDM symbols with carrier offset, sampling drift and noise.

    offset is in subcarrier spacings. drift is the relative amount by which the
    receive sample clock runs slow, so a positive drift advances the phase of
    subcarrier m by 2*pi*m*1152*drift/1024 every symbol. The rate word passed to
    symbol() is subtracted from it in units of 2^-33, as the synthesizer would.
    """

    def __init__(self, seed=0, offset=0.0, drift=0.0, snr_db=None,
                 data_amplitude=DATA_AMPLITUDE, pilot_amplitude=PILOT_AMPLITUDE):
        self.random = np.random.default_rng(seed)
        self.frequency = 2 * np.pi * offset / FFT_SIZE
        self.drift = drift
        self.snr_db = snr_db
        self.data_amplitude = data_amplitude
        self.pilot_values = pilot_amplitude * (1 + 1j) * pilot_signs()
        self.timing = 0.0
        self.sample = 0
        power = (FFT_SIZE - len(PILOT_BINS)) * 2 * data_amplitude ** 2 + len(PILOT_BINS) * 2 * pilot_amplitude ** 2
        self.signal_power = power / FFT_SIZE ** 2

    def bins(self):
        signs = self.random.integers(0, 2, size=(2, FFT_SIZE)) * 2 - 1
        values = self.data_amplitude * (signs[0] + 1j * signs[1])
        values[PILOT_BINS] = self.pilot_values
        return values

    def symbol(self, rate_word=0):
        self.timing += SYMBOL_SAMPLES * (self.drift - rate_word / 2.0 ** 33)
        values = self.bins() * np.exp(2j * np.pi * SUBCARRIERS * self.timing / FFT_SIZE)
        body = np.fft.ifft(values)
        samples = np.concatenate([body[-PREFIX_SAMPLES:], body])

        # carrier offset
        n = self.sample + np.arange(SYMBOL_SAMPLES)
        samples = samples * np.exp(1j * self.frequency * n)
        self.sample += SYMBOL_SAMPLES

        if self.snr_db is not None:
            sigma = np.sqrt(self.signal_power / 10 ** (self.snr_db / 10) / 2)
            samples = samples + sigma * (self.random.standard_normal(SYMBOL_SAMPLES)
                                         + 1j * self.random.standard_normal(SYMBOL_SAMPLES))
        return samples


def quantize(samples):
    real = np.clip(np.floor(samples.real + 0.5), -2048, 2047).astype(np.int64)
    imag = np.clip(np.floor(samples.imag + 0.5), -2048, 2047).astype(np.int64)
    return real, imag


def pack_words(real, imag):
    """Two samples a word: sample 0 in [23:0], each sample I in [11:0] and Q in [23:12]."""
    samples = (real & 0xFFF) | ((imag & 0xFFF) << 12)
    return [int(s0) | (int(s1) << 24) for s0, s1 in zip(samples[0::2], samples[1::2])]


class WordStream:
    """Word stream of one carrier with a mark every 576 words.

    The true start of every symbol lies timing_offset samples after its mark.
    The stream opens with lead_words unmarked words before the first mark.
    """

    def __init__(self, source, timing_offset=0, lead_words=16):
        self.source = source
        tail = source.symbol()[-64:]
        self.buffer = tail[64 - timing_offset - 2 * lead_words:]
        self.lead_words = lead_words
        self.first = True

    def next_symbol(self, rate_word=0):
        """Returns (words, marks) up to and including the next symbol's 576 words."""
        lead = self.lead_words if self.first else 0
        needed = 2 * lead + SYMBOL_SAMPLES
        while len(self.buffer) < needed:
            self.buffer = np.concatenate([self.buffer, self.source.symbol(rate_word)])
        chunk, self.buffer = self.buffer[:needed], self.buffer[needed:]
        self.first = False
        words = pack_words(*quantize(chunk))
        marks = np.zeros(lead + SYMBOL_WORDS, dtype=bool)
        marks[lead] = True
        return words, marks


def pilot_bins(real, imag):
    """FFT stand-in: unscaled transform of samples 128..1151, rounded to 16 bits."""
    spectrum = np.fft.fft(np.asarray(real[PREFIX_SAMPLES:], dtype=float)
                          + 1j * np.asarray(imag[PREFIX_SAMPLES:], dtype=float))
    pilots = spectrum[PILOT_BINS]
    pilot_real = np.clip(np.sign(pilots.real) * np.floor(np.abs(pilots.real) + 0.5), -32768, 32767)
    pilot_imag = np.clip(np.sign(pilots.imag) * np.floor(np.abs(pilots.imag) + 0.5), -32768, 32767)
    return [(int(r), int(i)) for r, i in zip(pilot_real, pilot_imag)]
