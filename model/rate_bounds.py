import argparse
import math
import os
import sys
from multiprocessing import Pool

# one thread per worker, because the pool already takes a core per process
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import afc_model
import closed_loop
from afc_model import CARRIERS

# PHASES
TRACKING_BURST = 64                 # first burst whose rate update counts as tracking

# BOUNDS
# Each bound is set in ppm from the system and floored to whole LSBs.
LSB_PER_PPM = 2 ** 33 / 1e6
BOUNDS_PPM = dict(step_acquisition=4.0, excursion_acquisition=10.0, step_tracking=1.0, excursion_tracking=10.0)
BOUNDS = {name: math.floor(ppm * LSB_PER_PPM) for name, ppm in BOUNDS_PPM.items()}

# worst value of each figure over the sweep below at the default gate and gain, and the case that gave it
WORST_CASES = dict(
    step_acquisition=(10468, dict(offsets=(0.301, 0.429, -0.304, -0.003), drift=-40e-6, snr_db=15.0, seed=5,
                                  rate_delay=2, prefix_offsets=4)),
    excursion_acquisition=(56967, dict(offsets=(0.3,) * 4, drift=-40e-6, snr_db=15.0, seed=6,
                                       rate_delay=2, prefix_offsets=4)),
    step_tracking=(1820, dict(offsets=(0.45, -0.45, 0.45, -0.45), drift=-40e-6, snr_db=15.0, seed=6,
                              rate_delay=2, prefix_offsets=4)),
    excursion_tracking=(37499, dict(offsets=(-0.45,) * 4, drift=40e-6, snr_db=15.0, seed=1,
                                    rate_delay=2, prefix_offsets=4)),
)

# worst acquisition excursion of the earlier gate of 8 bursts with a rate gain of 32, which the bounds reject
SHORT_GATE = dict(settled_bursts=8, rate_gain=32)
SHORT_GATE_WORST = (404192, dict(offsets=(0.45, -0.45, 0.45, -0.45), drift=-40e-6, snr_db=None, seed=5,
                                 rate_delay=2, prefix_offsets=4))


def interference_db(excursion_ppm, subcarrier=512):
    """Interference between subcarriers at one subcarrier from a residual sampling offset, against the signal."""
    return 10 * math.log10((math.pi * subcarrier * excursion_ppm * 1e-6) ** 2 / 3)


# CASES
PREFIX_OFFSETS = 4
OFFSET_LIMIT = 0.45
DRIFTS = (-40e-6, -20e-6, 0.0, 20e-6, 40e-6)
NOISE = (None, 15.0)
SEEDS = tuple(range(1, 7))
RATE_DELAYS = (0, 1, 2)
SYMBOLS = 100


def offset_sets(seed):
    sets = [(sign * value,) * CARRIERS for value in (0.05, 0.15, 0.3, OFFSET_LIMIT) for sign in (1, -1)]
    sets += [(0.05, 0.13, 0.27, 0.45), (-0.05, -0.13, -0.27, -0.45), (0.45, -0.45, 0.45, -0.45)]
    spread = np.random.default_rng(1000 + seed)
    sets += [tuple(float(value) for value in spread.uniform(-OFFSET_LIMIT, OFFSET_LIMIT, CARRIERS).round(3))
             for _ in range(2)]
    return sets


def cases(seeds=SEEDS):
    return [dict(offsets=offsets, drift=drift, snr_db=snr_db, seed=seed, rate_delay=rate_delay,
                 prefix_offsets=PREFIX_OFFSETS)
            for seed in seeds for offsets in offset_sets(seed) for drift in DRIFTS
            for snr_db in NOISE for rate_delay in RATE_DELAYS]


def settled_value(drift):
    """Rate word that cancels the drift exactly."""
    return round(drift * 2 ** 33)


def rate_updates(case, symbols=SYMBOLS):
    """(burst, rate word) after each burst of each carrier, in the order the estimator takes them."""
    tracker = closed_loop.run(symbols, **case)
    bursts = min(len(records) for records in tracker.bursts)
    return [(burst, tracker.bursts[carrier][burst]["rate_word"])
            for burst in range(bursts) for carrier in range(CARRIERS)]


def figures(updates, settled):
    """Largest step and excursion of the rate word in each phase, in LSBs.

    In acquisition the excursion is the distance beyond the span from the reset
    value (0) to the settled value, because the word has to cross that span to
    cancel a drift. In tracking it is the distance from the settled value.
    """
    low, high = min(0, settled), max(0, settled)
    result = dict.fromkeys(BOUNDS, 0)
    previous = 0
    for burst, word in updates:
        step = abs(word - previous)
        previous = word
        if burst < TRACKING_BURST:
            result["step_acquisition"] = max(result["step_acquisition"], step)
            result["excursion_acquisition"] = max(result["excursion_acquisition"], low - word, word - high)
        else:
            result["step_tracking"] = max(result["step_tracking"], step)
            result["excursion_tracking"] = max(result["excursion_tracking"], abs(word - settled))
    return result


def case_figures(case, symbols=SYMBOLS):
    return figures(rate_updates(case, symbols), settled_value(case["drift"]))


def describe(case):
    noise = "no noise" if case["snr_db"] is None else f"{case['snr_db']:g} dB"
    offsets = ", ".join(f"{offset:+.3f}" for offset in case["offsets"])
    return (f"offsets {offsets}, drift {case['drift'] * 1e6:+g} ppm, {noise}, seed {case['seed']}, "
            f"loop delay {2 + case['rate_delay']} symbols")


def main():
    parser = argparse.ArgumentParser(description="rate word steps and excursions over the specified cases")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seeds", type=int, default=len(SEEDS))
    parser.add_argument("--settled-bursts", type=int, default=afc_model.SETTLED_BURSTS)
    parser.add_argument("--rate-gain", type=int, default=afc_model.DEFAULT_RATE_GAIN)
    arguments = parser.parse_args()

    # design under test
    # The workers are forked after this, so they inherit the gate length.
    afc_model.SETTLED_BURSTS = arguments.settled_bursts
    todo = [dict(case, rate_gain=arguments.rate_gain) for case in cases(range(1, arguments.seeds + 1))]

    # sweep
    with Pool(arguments.jobs) as pool:
        results = pool.map(case_figures, todo, chunksize=4)
    worst = {name: max(zip((result[name] for result in results), range(len(todo)))) for name in BOUNDS}

    # table
    print(f"{len(todo)} cases of {SYMBOLS} symbols, tracking from burst {TRACKING_BURST}, "
          f"settled gate {arguments.settled_bursts} bursts, rate gain {arguments.rate_gain}")
    print(f"{'figure':24s} {'worst LSB':>10s} {'ppm':>7s} {'bound LSB':>10s} {'ppm':>7s} {'margin ppm':>11s}  case")
    exceeded = False
    for name, (value, index) in worst.items():
        bound = BOUNDS[name]
        margin = (bound - value) / LSB_PER_PPM
        print(f"{name:24s} {value:10d} {value / LSB_PER_PPM:7.2f} {bound:10d} {BOUNDS_PPM[name]:7.2f} {margin:+11.2f}  "
              f"{describe(todo[index])}")
        if value > bound:
            print(f"{name} exceeds its bound")
            exceeded = True
    return 1 if exceeded else 0


if __name__ == "__main__":
    sys.exit(main())
