#!/usr/bin/env python3
# ============================================================================
# measure_msa.py
# Maximum stable amplitude of the noise-shaping loop
# ============================================================================

import math
import sys

import txbf_model as model

SAMPLES    = 16384
FULL_SCALE = 32640


def saturates(u):
    trace = []
    model.run_loop(u, trace=trace)
    bounds = (model.LOOP.state_min, model.LOOP.state_max)
    return any(s < bounds[0] or s > bounds[1] for _, sums, _ in trace for s in sums)


def stimulus(divider, amplitude):
    level = amplitude * model.LOOP.step
    if divider is None:
        return [math.floor(level)] * SAMPLES
    return [math.floor(level * math.sin(2 * math.pi * t / divider + 0.3)) for t in range(SAMPLES)]


def largest_stable(divider):
    """Amplitude in STEP, in hundredths, just below the first that saturates."""
    hundredths = 100
    while not saturates(stimulus(divider, (hundredths + 1) / 100)):
        hundredths += 1
    return hundredths / 100


def main():
    step = model.LOOP.step
    print(f"full scale |u| = {FULL_SCALE} = {FULL_SCALE / step:.3f} STEP "
          f"= {FULL_SCALE / (2 * step):.3f} of the quantizer range")
    print(f"{'input':<12} {'MSA (STEP)':>10} {'of range':>9} {'margin (dB)':>12}")
    lowest = None
    for divider in (None, 8, 12, 16, 24, 37, 64, 100):
        amplitude = largest_stable(divider)
        name = "DC" if divider is None else f"sine fs/{divider}"
        margin = 20 * math.log10(amplitude * step / FULL_SCALE)
        print(f"{name:<12} {amplitude:>10.2f} {amplitude / 2:>9.3f} {margin:>12.1f}")
        lowest = amplitude if lowest is None else min(lowest, amplitude)
    print(f"lowest MSA {lowest:.2f} STEP, full scale {20 * math.log10(lowest * step / FULL_SCALE):.1f} dB below it")

    overload = [round(1.6 * step)] * 400 + [0] * 3000
    trace = []
    model.run_loop(overload, trace=trace)
    late = sum(1 for _, sums, _ in trace[-1000:]
               for s in sums if s < model.LOOP.state_min or s > model.LOOP.state_max)
    print(f"overload recovery: 400 codes at 1.60 STEP then 3000 zero codes, "
          f"saturated updates in the last 1000 codes {late}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
