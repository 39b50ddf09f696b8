import argparse
import math
import os
import sys
from multiprocessing import Pool

# one thread per worker, because the pool already takes a core per process
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import closed_loop
from afc_model import CARRIERS

# PHASES
TRACKING_BURST = 64                 # first burst whose rate update counts as tracking
LSB_PPM = 1e6 / 2 ** 33

# BOUNDS IN RATE WORD LSBS
MARGIN = 0.25
ROUNDING = 1000

# worst value of each figure over the sweep below, and the case that gave it
WORST_CASES = dict(
    step_acquisition=(76461, dict(offsets=(0.101, -0.436, -0.281, 0.322), drift=40e-6, snr_db=None, seed=1,
                                  rate_delay=2, prefix_offsets=4)),
    excursion_acquisition=(404192, dict(offsets=(0.45, -0.45, 0.45, -0.45), drift=-40e-6, snr_db=None, seed=5,
                                        rate_delay=2, prefix_offsets=4)),
    step_tracking=(4097, dict(offsets=(0.101, -0.436, -0.281, 0.322), drift=-40e-6, snr_db=15.0, seed=1,
                              rate_delay=2, prefix_offsets=4)),
    excursion_tracking=(57684, dict(offsets=(-0.45,) * 4, drift=-40e-6, snr_db=15.0, seed=6,
                                    rate_delay=2, prefix_offsets=4)),
)


def bound_for(worst):
    return ROUNDING * math.ceil(worst * (1 + MARGIN) / ROUNDING)


BOUNDS = {name: bound_for(value) for name, (value, _) in WORST_CASES.items()}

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
    arguments = parser.parse_args()

    # sweep
    todo = cases(range(1, arguments.seeds + 1))
    with Pool(arguments.jobs) as pool:
        results = pool.map(case_figures, todo, chunksize=4)
    worst = {name: max(zip((result[name] for result in results), range(len(todo)))) for name in BOUNDS}

    # table
    print(f"{len(todo)} cases of {SYMBOLS} symbols, tracking from burst {TRACKING_BURST}, "
          f"margin {MARGIN:.0%} rounded up to {ROUNDING} LSB")
    print(f"{'figure':24s} {'worst LSB':>10s} {'ppm':>7s} {'bound LSB':>10s} {'ppm':>7s} {'margin':>7s}  case")
    exceeded = False
    for name, (value, index) in worst.items():
        bound = BOUNDS[name]
        margin = f"{bound / value - 1:+.0%}" if value else "-"
        print(f"{name:24s} {value:10d} {value * LSB_PPM:7.2f} {bound:10d} {bound * LSB_PPM:7.2f} {margin:>7s}  "
              f"{describe(todo[index])}")
        if value > bound:
            print(f"{name} exceeds its bound, which the same margin would put at {bound_for(value)}")
            exceeded = True
    return 1 if exceeded else 0


if __name__ == "__main__":
    sys.exit(main())
