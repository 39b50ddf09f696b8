import cmath
import math

import numpy as np

SYMBOL_SAMPLES = 1152
WINDOW_CENTRE = 128 + 511.5        # pilot phase is taken at the middle of the FFT window
CPE_SCALE = 57
DRIFT_SCALE = 14564


def frequency_loop(prefix_gain=64, pilot_gain=32):
    """Characteristic polynomial of the residual e[k] of one carrier.

    e[k+2] = e[k+1] - gp*e[k] - gc*(a*e[k-1] + b*e[k])
    """
    gp = prefix_gain / 256
    gc = pilot_gain / 256 * CPE_SCALE * SYMBOL_SAMPLES / 65536
    a = (SYMBOL_SAMPLES - WINDOW_CENTRE) / SYMBOL_SAMPLES
    b = WINDOW_CENTRE / SYMBOL_SAMPLES
    return np.array([1.0, -1.0, gp + b * gc, a * gc])


def rate_loop(rate_gain=16, smoothing_shift=3, carriers=4, delay=2):
    """Characteristic polynomial of the residual drift, one step a symbol period.

    s[k] = (1 - A)*s[k-1] + A*e[k-delay]; e[k] = e[k-1] - G*s[k]
    """
    smoothing = 2.0 ** -smoothing_shift
    gain = carriers * rate_gain / 1024 * DRIFT_SCALE * 9 / 2 ** 17
    order = max(2, delay)
    polynomial = np.zeros(order + 1)
    polynomial[:3] += [1.0, -(2.0 - smoothing), 1.0 - smoothing]
    polynomial[delay] += gain * smoothing
    return polynomial


def poles(polynomial):
    return sorted(np.roots(polynomial), key=lambda pole: -abs(pole))


def frequency_step(symbols, prefix_gain=64, pilot_gain=32):
    """Residual after a unit offset step at burst 0, with the rules of the block.

    Burst 0 is fill-only, so the first pilot term comes from burst 1.
    """
    gp = prefix_gain / 256
    gc = pilot_gain / 256 * CPE_SCALE * SYMBOL_SAMPLES / 65536
    a = (SYMBOL_SAMPLES - WINDOW_CENTRE) / SYMBOL_SAMPLES
    b = WINDOW_CENTRE / SYMBOL_SAMPLES
    increment = [0.0] * (symbols + 2)
    residual = []
    for k in range(symbols):
        residual.append(1.0 + increment[k])
        correction = gp * residual[k]
        if k >= 1:
            correction += gc * (a * residual[k - 1] + b * residual[k])
        increment[k + 2] = increment[k + 1] - correction
    return residual


def quantized_step(symbols, offset, prefix_gain=64, pilot_gain=32):
    """Residual in spacings after an offset step, with the estimator's integer terms.

    Angles are ideal and rounded to 16 bits, and the prefix and pilot terms are
    each floored before they are subtracted from the increment.
    """
    spacing = 2 ** 22
    a = (SYMBOL_SAMPLES - WINDOW_CENTRE) / SYMBOL_SAMPLES
    b = WINDOW_CENTRE / SYMBOL_SAMPLES
    start = round(offset * spacing)
    increment = [0] * (symbols + 2)
    residual = []
    for k in range(symbols):
        residual.append(start + increment[k])
        correction = (prefix_gain * (round(residual[k] / 64) << 6)) >> 8
        if k >= 1:
            cpe = round(1.125 * (a * residual[k - 1] + b * residual[k]) / 64)
            correction += (pilot_gain * cpe * CPE_SCALE) >> 8
        increment[k + 2] = increment[k + 1] - correction
    return [value / spacing for value in residual]


def rate_step(symbols, rate_gain=16, smoothing_shift=3, carriers=4, delay=2):
    """Residual drift after a unit drift step, the first symbol fill-only."""
    smoothing = 2.0 ** -smoothing_shift
    gain = carriers * rate_gain / 1024 * DRIFT_SCALE * 9 / 2 ** 17
    rate = [0.0] * symbols
    residual = []
    smoothed = 0.0
    for k in range(symbols):
        residual.append(1.0 - (rate[k - delay] if k >= delay else 0.0))
        if k == 0:
            continue
        smoothed = residual[k] if k == 1 else smoothed + smoothing * (residual[k] - smoothed)
        rate[k] = rate[k - 1] + gain * smoothed
    return residual


def time_constant(pole):
    magnitude = abs(pole)
    return math.inf if magnitude >= 1 else -1 / math.log(magnitude) if magnitude > 0 else 0.0


def damping(pole):
    """Damping ratio of the continuous pair that a complex pole stands for."""
    decay = math.log(abs(pole))
    return -decay / math.hypot(decay, cmath.phase(pole))


def describe(name, polynomial):
    lines = []
    for pole in poles(polynomial):
        lines.append(f"{name:34s} {pole.real:+.4f} {pole.imag:+.4f}j  |z| {abs(pole):.4f}  "
                     f"angle {math.degrees(cmath.phase(pole)):+6.1f} deg  tau {time_constant(pole):5.1f}")
    return lines


def main():
    print("per-carrier frequency loop (one step a symbol)")
    for line in describe("prefix 64, pilot 32", frequency_loop()):
        print(line)
    for line in describe("prefix 64, pilot off", frequency_loop(64, 0)):
        print(line)
    for line in describe("prefix off, pilot 32", frequency_loop(0, 32)):
        print(line)
    print()
    print("rate loop (one step a symbol period)")
    for carriers in (4, 1):
        for delay in (1, 2, 3):
            name = f"{carriers} carriers, delay {delay}"
            for line in describe(name, rate_loop(carriers=carriers, delay=delay)):
                print(line)
    print()
    response = frequency_step(12)
    print("frequency step residual:  " + " ".join(f"{value:+.3f}" for value in response))
    for gains in ((64, 32), (62, 30)):
        response = quantized_step(40, 0.05, *gains)
        print(f"integer step of 0.05, gains {gains[0]}, {gains[1]}: "
              + " ".join(f"{value / 0.05:+.3f}" for value in response[:12])
              + f"  final {response[-1] * 2 ** 22:+.0f} increment units")
    for rate_gain in (16, 32):
        for delay in (1, 2, 3):
            response = rate_step(120, rate_gain, delay=delay)
            low = min(response)
            settle = max(k for k, value in enumerate(response) if abs(value) > 0.01) + 1
            print(f"rate gain {rate_gain}, delay {delay}: damping {damping(poles(rate_loop(rate_gain, delay=delay))[0]):.2f}, "
                  f"overshoot {-low:.1%} at symbol {response.index(low)}, within 1% from symbol {settle}")
    response = rate_step(100)
    print("rate step residual, every tenth symbol: " + " ".join(f"{value:+.3f}" for value in response[::10]))


if __name__ == "__main__":
    main()
