#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Self-checks of the bit-accurate code stream model
# ============================================================================
#
# Every test runs twice: on the model as specified, where it must pass, and on
# a deliberately wrong variant (bad=True), where it must fail. A test counts as
# passed only when both hold, so each check is seen to fail on a bad input in
# every run.

import random
import sys
import time
from dataclasses import replace

import numpy as np

import gen_cases
import txbf_model as model

STEP        = 32768
STATE_MAX   = 524287
STATE_MIN   = -524288
FULL_SCALE  = 32640
BAND_EDGE   = 1 / 16
SER_LIMIT   = 26.0
DELAY_LIMIT = 1 / 64
NTF_LIMIT   = 8
NTF_NUMERATOR   = (1, -4, 6, -4, 1)
NTF_DENOMINATOR = (1, -2, 1.5, -0.375)

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def loop_inputs(wave, fine, weight, length, arithmetic=model.LOOP):
    return [model.loop_input(sample * weight, arithmetic)
            for sample in model.interpolate(wave, fine, length)]


def in_band_ser(u, codes):
    """Signal-to-error ratio in dB over DC..fs/16 for one burst.

    The error is v*STEP - u over the L+1 codes of the burst, zero padded
    to 4096 points, rectangular window.
    """
    size = 4096
    signal = np.asarray(u, dtype=float)
    error = np.asarray(codes, dtype=float) * STEP - signal
    bins = int(size * BAND_EDGE) + 1
    signal_energy = np.sum(np.abs(np.fft.rfft(signal, size)[:bins]) ** 2)
    error_energy = np.sum(np.abs(np.fft.rfft(error, size)[:bins]) ** 2)
    return 10 * np.log10(signal_energy / error_energy)


def measured_delay(stream, reference, upsample=64):
    """Lag of the cross-correlation peak, in samples."""
    size = 4096
    spectrum = np.fft.rfft(np.asarray(stream, float), size) * \
        np.conj(np.fft.rfft(np.asarray(reference, float), size))
    correlation = np.fft.irfft(spectrum, size * upsample)
    peak = int(np.argmax(correlation))
    left, centre, right = correlation[peak - 1], correlation[peak], correlation[(peak + 1) % len(correlation)]
    offset = 0.5 * (left - right) / (left - 2 * centre + right)
    return (peak + offset) / upsample


def saturation_events(trace):
    return sum(1 for _, sums, _ in trace for s in sums if s > STATE_MAX or s < STATE_MIN)


# ----------------------------------------------------------------------------
# Interpolation
# ----------------------------------------------------------------------------
@test
def interpolation_values(bad):
    """Hand-worked y[k] for a 4-sample burst at f = 5, L + 1 = 5 values.

    Bad input: the advancing form y = w[k] + f/16 (w[k+1] - w[k]).
    """
    interpolator = model.interpolate_advancing if bad else model.interpolate
    wave = [100, -200, 32767, -32768] + [0] * 1020
    expected = [69, -106, 22465, -12288, -10240]
    got = interpolator(wave, 5, 4)
    return got == expected, f"y = {got}, expected {expected}"


@test
def interpolation_range(bad):
    """y stays inside 16-bit range for every fraction and corner pair.

    Bad input: the extrapolating form y = w[k] + f/16 (w[k] - w[k-1]).
    """
    corners = (-32768, -32767, -1, 0, 1, 32766, 32767)
    low, high = 0, 0
    for previous in corners:
        for current in corners:
            for fine in range(16):
                if bad:
                    y = current + ((fine * (current - previous)) >> 4)
                else:
                    y = model.interpolate([previous, current], fine, 2)[1]
                low, high = min(low, y), max(high, y)
    ok = low >= -32768 and high <= 32767
    return ok, f"y range [{low}, {high}]"


# ----------------------------------------------------------------------------
# Delay
# ----------------------------------------------------------------------------
@test
def delay_by_cross_correlation(bad):
    """Emitted delay equals D + f/16 within 1/64 sample, f = 0..15.

    The emitted code stream (code k at sample D + k, full weight, L = 1024)
    is cross-correlated with the undelayed waveform, upsampled 64 times
    with a parabolic peak fit. Bad input: the advancing interpolation.
    """
    interpolator = model.interpolate_advancing if bad else model.interpolate
    wave = gen_cases.chirp_wave()
    worst = 0.0
    for coarse in (0, 37):
        for fine in range(16):
            delay = (coarse << 4) | fine
            codes = model.element_codes(wave, delay, 255, 1024, interpolator=interpolator)
            if len(codes) != 1025:
                return False, f"{len(codes)} codes for L = 1024"
            stream = model.emitted_stream(codes, delay, 2048)
            error = measured_delay(stream, wave) - (coarse + fine / 16)
            worst = max(worst, abs(error))
    return worst <= DELAY_LIMIT, f"largest delay error {worst:.4f} sample (limit {DELAY_LIMIT:.4f})"


# ----------------------------------------------------------------------------
# Loop
# ----------------------------------------------------------------------------
@test
def stability_full_scale(bad):
    """Full-scale bursts at full weight: no saturation, states below half
    their bound, in-band SER of at least 26 dB over DC..fs/16.

    Bad input: input scaling u = p >>> 7, twice the specified amplitude.
    """
    arithmetic = replace(model.LOOP, input_shift=7) if bad else model.LOOP
    waves = {
        "sine fs/32":  gen_cases.sine_wave(1 / 32),
        "square /64":  gen_cases.square_wave(64),
        "chirp":       gen_cases.chirp_wave(),
    }
    worst_state = 0
    worst_ser = {}
    events = 0
    for name, wave in waves.items():
        for fine in (0, 5, 15):
            u = loop_inputs(wave, fine, 255, 1024, arithmetic)
            trace = []
            codes = model.run_loop(u, arithmetic, trace=trace)
            events += saturation_events(trace)
            worst_state = max(worst_state, max(abs(x) for states, _, _ in trace for x in states))
            worst_ser[name] = min(worst_ser.get(name, 99.0), in_band_ser(u, codes))
    ok = events == 0 and worst_state <= STATE_MAX // 2 and min(worst_ser.values()) >= SER_LIMIT
    ser_text = ", ".join(f"{name} {value:.1f}" for name, value in worst_ser.items())
    return ok, (f"saturation events {events}, largest state {worst_state / STEP:.2f} STEP "
                f"(bound 16), lowest SER (dB) {ser_text}")


@test
def stability_margin(bad):
    """Inputs 1.25 times full scale (DC and sines, 8,192 samples) stay
    unsaturated, so full scale sits at least 1.9 dB under the MSA.

    Bad input: a2 = 6 instead of 5 (a more aggressive NTF).
    """
    arithmetic = replace(model.LOOP, a_shifts=((0,), (2, 1), (1, 0), (1,))) if bad else model.LOOP
    amplitude = 1.25 * FULL_SCALE
    samples = np.arange(8192)
    inputs = {"DC +": [int(amplitude)] * 8192, "DC -": [-int(amplitude)] * 8192}
    for divider in (8, 16, 37):
        inputs[f"sine fs/{divider}"] = [int(np.floor(amplitude * np.sin(2 * np.pi * t / divider + 0.3)))
                                        for t in samples]
    failing = []
    for name, u in inputs.items():
        trace = []
        model.run_loop(u, arithmetic, trace=trace)
        if saturation_events(trace):
            failing.append(name)
    return not failing, f"saturated: {', '.join(failing) or 'none'}"


@test
def noise_transfer_function(bad):
    """v*STEP - u equals the documented NTF applied to the quantizer error
    within 8 LSB (the floor shifts in c2, c3 cause the residue).

    Bad input: a3 = 2 instead of 3.
    """
    arithmetic = replace(model.LOOP, a_shifts=((0,), (2, 0), (1,), (1,))) if bad else model.LOOP
    u = loop_inputs(gen_cases.chirp_wave(), 5, 255, 1024, arithmetic)
    trace = []
    codes = model.run_loop(u, arithmetic, trace=trace)
    quantizer_error = [v * STEP - (states[3] + uk) for (states, _, v), uk in zip(trace, u)]
    shaped = []
    for n in range(len(quantizer_error)):
        value = sum(b * quantizer_error[n - j] for j, b in enumerate(NTF_NUMERATOR) if n >= j)
        value -= sum(a * shaped[n - j] for j, a in enumerate(NTF_DENOMINATOR) if j and n >= j)
        shaped.append(value)
    residue = max(abs(v * STEP - uk - s) for v, uk, s in zip(codes, u, shaped))
    return residue <= NTF_LIMIT, f"largest residue {residue:.2f} LSB (limit {NTF_LIMIT})"


@test
def saturation_never_wraps(bad):
    """An overloaded input (u = +-60000, 1.83 STEP) drives the integrators
    into their bounds, and every next state is the clamped exact sum.

    Bad input: integrators that wrap instead of saturating.
    """
    arithmetic = replace(model.LOOP, overflow="wrap") if bad else model.LOOP
    u = [60000] * 400 + [-60000 if (t // 50) % 2 else 60000 for t in range(1200)]
    trace = []
    model.run_loop(u, arithmetic, trace=trace)
    clamped = 0
    mismatches = 0
    for (_, sums, _), (states, _, _) in zip(trace, trace[1:]):
        for s, x in zip(sums, states):
            expected = min(max(s, STATE_MIN), STATE_MAX)
            clamped += expected != s
            mismatches += x != expected
    ok = clamped > 0 and mismatches == 0
    return ok, f"clamped updates {clamped}, states differing from the clamped sum {mismatches}"


@test
def code_range(bad):
    """Codes stay in -2..+2 for random inputs over the whole 17-bit u range.

    Bad input: a quantizer without the -2..+2 clamp.
    """
    arithmetic = replace(model.LOOP, clamp_codes=False) if bad else model.LOOP
    generator = random.Random(7)
    seen = set()
    for _ in range(40):
        level = generator.choice((32640, 49152, 65535))
        u = [generator.randint(-level, level) for _ in range(600)]
        seen.update(model.run_loop(u, arithmetic))
    ok = seen <= {-2, -1, 0, 1, 2}
    return ok, f"codes seen {sorted(seen)}"


@test
def zero_input(bad):
    """A zero waveform, or weight 0, gives all-zero codes from cleared state.

    Bad input: a burst that starts from a leftover state (x4 = 20000).
    """
    state = (0, 0, 0, 20000) if bad else model.CLEARED
    full = gen_cases.chirp_wave()
    nonzero = 0
    for delay, weight, length in ((0, 255, 1024), (0x3FF7, 128, 300), (0xFFFF, 1, 1), (0x0128, 255, 2)):
        nonzero += sum(c != 0 for c in model.element_codes([0] * 1024, delay, weight, length, state=state))
        nonzero += sum(c != 0 for c in model.element_codes(full, delay, 0, length, state=state))
    return nonzero == 0, f"non-zero codes {nonzero}"


# ----------------------------------------------------------------------------
# Generated vector sets
# ----------------------------------------------------------------------------
def read_hex(path, digits):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith(gen_cases.HEADER):
        raise ValueError(f"{path}: first line is not the generator header")
    values = []
    for number, line in enumerate(lines[1:], start=2):
        if len(line) != digits or any(c not in "0123456789abcdef" for c in line):
            raise ValueError(f"{path}:{number}: {line!r} is not {digits} hex digits")
        values.append(int(line, 16))
    return values


def case_mismatches(name, corrupt):
    folder = gen_cases.CASES_DIR / name
    wave = [model.signed(v, 16) for v in read_hex(folder / "wave.hex", 4)]
    entries = read_hex(folder / "table.hex", 6)
    shots = [(v & 0xFF, v >> 8) for v in read_hex(folder / "shots.hex", 5)]
    expect = read_hex(folder / "expect.hex", 1)
    if len(wave) != 1024 or len(entries) != 256 * 32:
        return 1, "wave or table size"
    if len(expect) != len(shots) * 32 * 1025:
        return 1, "expect size"
    table = [[(entries[32 * line + e] >> 8, entries[32 * line + e] & 0xFF) for e in range(32)]
             for line in range(256)]
    if corrupt:
        expect[len(expect) // 2] ^= 1
    mismatches = 0
    for s, shot in enumerate(model.array_codes(wave, table, shots)):
        for e, codes in enumerate(shot):
            row = expect[(s * 32 + e) * 1025:(s * 32 + e + 1) * 1025]
            mismatches += sum(a != (b & 7) for a, b in zip(row, codes + [0] * (1025 - len(codes))))
    return mismatches, f"{len(shots)} shots"


@test
def vector_sets(bad):
    """tests/cases files have the stated format and match the model.

    Bad input: one expected code flipped in each case after reading.
    """
    details = []
    total = 0
    for name in gen_cases.CASES:
        try:
            mismatches, note = case_mismatches(name, corrupt=bad)
        except (OSError, ValueError) as failure:
            return False, f"{name}: {failure}"
        total += mismatches
        details.append(f"{name} {note} {mismatches} mismatches")
    return total == 0, ", ".join(details)


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------
def main():
    passed = 0
    failed = 0
    start = time.monotonic()
    for function in TESTS:
        try:
            good_ok, good_detail = function(bad=False)
            bad_ok, bad_detail = function(bad=True)
        except Exception as failure:
            good_ok, good_detail, bad_ok, bad_detail = False, f"crashed: {failure!r}", False, "not run"
        ok = good_ok and not bad_ok
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {function.__name__}: {good_detail}")
        print(f"      bad input {'rejected' if not bad_ok else 'NOT rejected'}: {bad_detail}")
    print(f"time {time.monotonic() - start:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
