from afc_model import CARRIERS, LOOPS_ON, Derotator, Framer, Tracker, prefix_correlate, wrap
from ofdm_signal import OfdmSource, WordStream, pilot_bins

SUBCARRIER_INCREMENT = 2.0 ** 32 / 1024         # increment of one subcarrier spacing


def run(symbols, offsets=(0.0,) * CARRIERS, drift=0.0, snr_db=None, seed=1,
        timing_offset=0, prefix_offsets=8, smoothing_shift=3, transform=pilot_bins, rate_delay=0,
        loop_enable=LOOPS_ON, **gains):
    """Runs the block on every carrier with the rate word fed back to the sources.

    The loops are on from the first symbol, as after a write of CONTROL that
    follows the reset.

    A symbol is generated with the rate word after the pilots of two symbols
    earlier, which is when a correction reaches the synthesizer. rate_delay
    adds whole symbol periods to that, as a long FFT round trip does.
    """
    tracker = Tracker(transform, prefix_offsets=prefix_offsets,
                      smoothing_shift=smoothing_shift, loop_enable=loop_enable, **gains)
    streams = [WordStream(OfdmSource(seed + 17 * carrier, offsets[carrier], drift, snr_db),
                          timing_offset)
               for carrier in range(CARRIERS)]
    history = []
    for _ in range(symbols):
        for carrier in range(CARRIERS):
            history.append(tracker.estimator.rate_word)
            rate_word = history[max(0, len(history) - 1 - CARRIERS * rate_delay)]
            words, marks = streams[carrier].next_symbol(rate_word)
            tracker.words(carrier, words, marks)
    return tracker


def residual(tracker, carrier, offset):
    """Residual offset of every burst in subcarrier spacings."""
    return [offset + wrap(record["increment"], 32) / SUBCARRIER_INCREMENT
            for record in tracker.bursts[carrier]]


def drift_ppm(rate_word):
    return rate_word / 2.0 ** 33 * 1e6


def timing_hits(prefix_offsets, snr_db=15.0, trials=40, seed=0):
    """Share of bursts whose prefix peak lands on the injected timing offset, and within one sample."""
    half = prefix_offsets // 2
    exact = near = total = 0
    for timing in range(-half, half):
        for trial in range(trials):
            source = OfdmSource(seed + 1000 * (timing + half) + trial, offset=0.02, snr_db=snr_db)
            stream = WordStream(source, timing)
            framer = Framer(prefix_offsets)
            derotator = Derotator(prefix_offsets)
            for _ in range(2):
                framer.words(*stream.next_symbol())
            data, present = framer.take()[0].burst(prefix_offsets // 4)
            result = prefix_correlate(*derotator.burst(0, data, 0), present, prefix_offsets)
            total += 1
            exact += result.found and result.offset == timing
            near += result.found and abs(result.offset - timing) <= 1
    return exact / total, near / total
