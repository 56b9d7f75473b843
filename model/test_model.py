#!/usr/bin/env python3
# =============================================================================
# test_model.py          Self-tests of the reference model and schedule
# =============================================================================

import argparse
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import chan_model  # noqa: E402  (sets the solver thread count before numpy loads)
import sched_table  # noqa: E402

import numpy as np  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
PACKAGE = os.path.join(HERE, "..", "rtl", "chan_sched_pkg.sv")
BAD_INPUTS = ("coef", "split", "saturation", "map", "order", "fft", "requant", "symmetric", "rotation", "table",
              "period")

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect(condition, text):
    if not condition:
        raise AssertionError(text)


# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

def apply_bad_input(name):
    """Break one part of the model so that its tests must fail."""
    if name == "coef":
        chan_model.COEF_TABLE[15][1] += 40
    elif name == "split":
        original = chan_model.split

        def conjugated(u_re, u_im, coef, frac=chan_model.COEF_FRAC):
            lo_re, lo_im, hi_re, hi_im, flag = original(u_re, u_im, coef, frac)
            return hi_re, hi_im, lo_re, lo_im, flag
        chan_model.split = conjugated
    elif name == "saturation":
        chan_model.saturate = lambda value, bits: (np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1), False)
    elif name == "map":
        chan_model.subband_position = lambda path: path % 15
    elif name == "order":
        chan_model.BIN_OF_POSITION = np.arange(64)
    elif name == "fft":
        original_fft = chan_model.fft64
        chan_model.fft64 = lambda x_re, x_im, shift=0, rotate_upper=True: original_fft(x_re, x_im, shift, False)
    elif name == "requant":
        chan_model.requant = lambda x, gain, symmetric=True: chan_model.saturate((x * gain) >> 8,
                                                                                 chan_model.REQUANT_BITS)
    elif name == "symmetric":
        original_requant = chan_model.requant
        chan_model.requant = lambda x, gain, symmetric=True: original_requant(x, gain, symmetric=False)
    elif name == "rotation":
        original_rotate = chan_model.rotate_port

        def no_discard(valid, tag, data):
            return original_rotate(valid, [0 if v else t for v, t in zip(valid, tag)], data)
        chan_model.rotate_port = no_discard
    elif name == "table":
        original_build = sched_table.build_table

        def swapped():
            table = original_build()
            table["b"][12], table["b"][13] = table["b"][13], table["b"][12]
            return table
        sched_table.build_table = swapped
    elif name == "period":
        original_periods = sched_table.build_table

        def early():
            table = original_periods()
            level, stream, path, first = table["b"][4]
            table["b"][4] = (level, stream, path, first - 1)
            return table
        sched_table.build_table = early


# -----------------------------------------------------------------------------
# Split
# -----------------------------------------------------------------------------

@test
def coefficients_match_design():
    for taps in (11, 15, 19):
        design = chan_model.design_split(taps)
        expect(list(design["coef"]) == chan_model.coefficients(taps),
               "N = %d: table %s, design %s" % (taps, chan_model.coefficients(taps), list(design["coef"])))


@test
def split_meets_stopband():
    for taps in (11, 15, 19):
        coef = chan_model.coefficients(taps)
        signs = [1 if (2 * i + 1) % 4 == 1 else -1 for i in range(len(coef))]
        unfolded = np.array(coef) * np.array(signs) / (1 << chan_model.COEF_FRAC)
        transition = chan_model.design_split(taps)["transition"]
        ripple, attenuation = chan_model.split_figures(taps, unfolded, transition)
        expect(attenuation >= chan_model.STOPBAND_TARGET_DB and ripple < 0.1,
               "N = %d: ripple %.3f dB, stopband %.1f dB" % (taps, ripple, attenuation))


def direct_split(u, taps):
    """Split from g[k] = h[k] j^(k-c) by direct convolution in integers."""
    coef = chan_model.COEF_TABLE[taps]
    centre = (taps - 1) // 2
    frac = chan_model.COEF_FRAC
    g = [0j] * taps
    g[centre] = complex(1 << (frac - 1))
    for index, value in enumerate(coef):
        d = 2 * index + 1
        sign = 1 if d % 4 == 1 else -1
        g[centre + d] = sign * value * (1j ** d)
        g[centre - d] = sign * value * (1j ** (-d))
    lo, hi = [], []
    for m in range(len(u) // 2):
        n = 2 * m + 1
        for taps_used, out in ((g, hi), ([v.conjugate() for v in g], lo)):
            total = 0j
            for k, tap in enumerate(taps_used):
                if n - k >= 0:
                    total += tap * u[n - k]
            parts = []
            for value in (int(round(total.real)), int(round(total.imag))):
                value = (value + (1 << (frac - 1))) >> frac
                parts.append(max(-512, min(511, value)))
            out.append(complex(*parts))
    return lo, hi


@test
def split_matches_direct_form():
    rng = np.random.default_rng(3)
    for taps in (11, 15, 19):
        for amplitude in (200, 512):
            u_re = rng.integers(-amplitude, amplitude, size=96)
            u_im = rng.integers(-amplitude, amplitude, size=96)
            lo_re, lo_im, hi_re, hi_im, _ = chan_model.split(u_re, u_im, chan_model.coefficients(taps))
            lo, hi = direct_split([complex(a, b) for a, b in zip(u_re, u_im)], taps)
            expect(np.array_equal(lo_re + 1j * lo_im, np.array(lo)) and np.array_equal(hi_re + 1j * hi_im, np.array(hi)),
                   "N = %d amplitude %d: split differs from the direct form" % (taps, amplitude))


@test
def split_saturation_flag():
    u = np.full(64, 511)
    alternating = np.where(np.arange(64) % 4 < 2, 511, -512)
    _, _, _, _, quiet = chan_model.split(u // 4, u // 4, chan_model.coefficients(15))
    _, _, _, _, loud = chan_model.split(alternating, -alternating, chan_model.coefficients(15))
    expect(not quiet and loud, "saturation flag quiet=%s loud=%s" % (quiet, loud))


# -----------------------------------------------------------------------------
# Channel map
# -----------------------------------------------------------------------------

@test
def channel_map_tiles_band():
    centres = np.sort(chan_model.channel_map().reshape(-1))
    expect(np.allclose(centres, -0.5 + np.arange(1024) / 1024.0), "channel centres do not tile the band")
    edges = sorted(chan_model.channel_frequency(p, 0) for p in range(16))
    expect(np.allclose(np.diff(edges), 1 / 16.0), "subbands are not contiguous")


@test
def tones_land_where_the_map_says():
    for taps in (11, 15, 19):
        misses = chan_model.tone_test(taps)
        expect(not misses, "N = %d: %d tones missed, first %s" % (taps, len(misses), misses[:3]))


@test
def real_split_merges_tone_pair():
    pairs = chan_model.tone_pair_subbands()
    expected = [p for p in range(16) if chan_model.subband_position(p) == 11] + \
               [p for p in range(16) if chan_model.subband_position(p) == 4]
    expect(pairs["real"][0] == pairs["real"][1], "real split separated the tones: %s" % pairs["real"])
    expect(pairs["complex"] == expected, "complex split gave %s, map %s" % (pairs["complex"], expected))


# -----------------------------------------------------------------------------
# Requantizer and FFT
# -----------------------------------------------------------------------------

@test
def requant_rounding_and_saturation():
    cases = [(100, 64, 25), (102, 64, 26), (-3, 64, -1), (-2, 64, 0), (511, 255, 127), (-512, 255, -127), (5, 0, 0)]
    for x, gain, expected in cases:
        value, flag = chan_model.requant(np.array([x]), gain)
        expect(int(value[0]) == expected, "requant(%d, %d) = %d, expected %d" % (x, gain, int(value[0]), expected))
    expect(chan_model.requant(np.array([511]), 255)[1], "saturation not flagged")


@test
def requant_symmetric_range():
    # At gain 255, x = -130 .. -128 and 127, 128 round to -129 .. -127, 127, 128.
    cases = [(-130, -127, True), (-129, -127, True), (-128, -127, False), (127, 127, False), (128, 127, True)]
    for x, expected, clipped in cases:
        value, flag = chan_model.requant(np.array([x]), 255)
        expect(int(value[0]) == expected and flag == clipped,
               "requant(%d, 255) = %d flag %s, expected %d flag %s" % (x, int(value[0]), flag, expected, clipped))
    value, flag = chan_model.requant(np.array([-129]), 255, symmetric=False)
    expect(int(value[0]) == -128 and not flag, "release 1.1 rule gives %d flag %s for -129" % (int(value[0]), flag))


# ER-1: the bias that one-sided clipping gives a symmetric signal. Every
# value comes with its negation, so only the clamp can move the mean.
MEAN_TOLERANCE = 0.02


@test
def requant_symmetric_mean():
    rng = np.random.default_rng(11)
    half = np.clip(np.round(rng.normal(0, 600, 50000)), -511, 511).astype(np.int64)
    x = np.concatenate([half, -half])
    before, _ = chan_model.requant(x, 255, symmetric=False)
    after, _ = chan_model.requant(x, 255)
    level = (x * 255 + 128) >> 8
    clipped = float(np.mean((level > 127) | (level < -127)))
    expect(clipped > 0.8, "only %.2f of the samples clip" % clipped)
    expect(abs(before.mean() + clipped / 2) <= MEAN_TOLERANCE and before.mean() < -0.4,
           "release 1.1 mean %.3f, expected %.3f" % (before.mean(), -clipped / 2))
    expect(abs(after.mean()) <= MEAN_TOLERANCE,
           "mean %.3f codes with %.2f of the samples clipped, tolerance %.2f" % (after.mean(), clipped, MEAN_TOLERANCE))


@test
def fft_equals_dft():
    amplitude = 28
    error = chan_model.fft_error(amplitude=amplitude)
    # Bound: stage-2 products rounded to 0.71 grow by 16, stage-4 ones by 4,
    # and the 10-bit twiddles add 0.71 / 1024 of the value at each multiply.
    bound = 0.71 * 16 + 0.71 * 4 + 16 * 0.71 / 1024 * (4 * amplitude * 1.42) + 4 * 0.71 / 1024 * (16 * amplitude * 1.42)
    expect(error <= bound, "largest error %.2f LSB, bound %.2f" % (error, bound))


@test
def fft_single_bins():
    for k in (0, 1, 5, 31, 32, 63):
        n = np.arange(64)
        x_re = np.round(60 * np.cos(2 * np.pi * k * n / 64)).astype(np.int64)
        x_im = np.round(60 * np.sin(2 * np.pi * k * n / 64)).astype(np.int64)
        out_re, out_im, overflow, _, _ = chan_model.fft64(x_re, x_im, 0b000111)
        power = out_re[0].astype(float) ** 2 + out_im[0].astype(float) ** 2
        position = int(np.argmax(power))
        expect(chan_model.BIN_OF_POSITION[position] == k and abs(out_re[0][position] - 480) <= 3 and not overflow,
               "tone on bin %d found at position %d value %d" % (k, position, out_re[0][position]))


@test
def fft_overflow_flag():
    full = np.full((1, 64), 127)
    _, _, overflow, _, _ = chan_model.fft64(full, full, 0)
    _, _, quiet, _, _ = chan_model.fft64(full, full, 0b111111)
    expect(overflow and not quiet, "overflow %s, with full scaling %s" % (overflow, quiet))


# -----------------------------------------------------------------------------
# Whole slice
# -----------------------------------------------------------------------------

@test
def channelize_order_gain_and_speed():
    rng = np.random.default_rng(7)
    frames_wanted = 4
    length = frames_wanted * 1024
    stream_re = rng.integers(-300, 300, size=(4, length))
    stream_im = rng.integers(-300, 300, size=(4, length))
    gains = np.full((frames_wanted, 64), 64)
    gains[2, 16 * 1 + 5] = 0
    start = time.time()
    frames, status = chan_model.channelize(stream_re, stream_im, gains, [0b000111] * frames_wanted)
    elapsed = time.time() - start
    expect(len(frames) == frames_wanted, "%d frames" % len(frames))
    expect(elapsed < 5.0, "four frames took %.1f s" % elapsed)
    chan = frames[0]["chan"]
    expect(chan[0] == 0 and chan[1] == 32 and chan[64] == 64 and chan[1024] == 1024 and chan[-1] == 4095,
           "output order %s" % chan[:4])
    expect(sorted(chan) == list(range(4096)), "bin_chan is not a permutation")
    muted = (chan >> 6) == 16 * 1 + 5
    expect(np.all(frames[2]["re"][muted] == 0) and np.any(frames[1]["re"][muted] != 0), "per-frame gain not applied")
    expect(set(status) >= {"tag_error", "saturation", "fft_overflow"}, "status keys %s" % sorted(status))


@test
def rotation_drops_one_sample_per_stream():
    valid, tag, data = [], [], []
    sequence = [3, 1] + [t % 4 for t in range(12)]
    del sequence[2 + 6]
    for index, value in enumerate(sequence):
        valid.append(1)
        tag.append(value)
        data.append(chan_model.pack_sample(index, -index))
    streams, tag_error = chan_model.rotate_port(valid, tag, data)
    lengths = [len(s) for s in streams]
    expect(tag_error and lengths == [2, 2, 2, 2], "tag error %s, stream lengths %s" % (tag_error, lengths))


# -----------------------------------------------------------------------------
# Schedule
# -----------------------------------------------------------------------------

@test
def schedule_holds_for_latency_range():
    table = sched_table.build_table()
    faults = sched_table.check_table(table, sched_table.SPLIT_LATENCY)
    expect(not faults, "table faults at L = 8: %s" % faults[:3])
    expect(sched_table.latency_range(table) == (1, 8), "latency range %s" % (sched_table.latency_range(table),))


@test
def schedule_with_gaps():
    table = sched_table.build_table()
    gaps = {}
    index = 0
    for length in range(1, 17):
        for phase in range(8):
            gaps[sched_table.SLOTS * (8 + index) + 8 * (index % 8) + phase] = length
            index += 1
    gaps[sched_table.SLOTS * 200] = 5000
    cycles = sched_table.tick_cycles(sched_table.SLOTS * 240, gaps)
    for latency in (1, 7, 8):
        faults = sched_table.simulate(table, latency, cycles)
        expect(not faults, "L = %d with gaps: %s" % (latency, faults[:3]))
    expect(sched_table.simulate(table, 9, cycles), "L = 9 passed, but the table allows at most 8")
    margin = sched_table.corner_margin(table, 8, sched_table.tick_cycles(sched_table.SLOTS * 64 * 4))
    expect(margin is not None and margin >= 1, "corner-turn margin %s cycles" % margin)


@test
def level_pointers_drain_every_frame():
    table = sched_table.build_table()
    cases = sched_table.drain_cases()
    gaps, ticks = sched_table.gap_pattern()
    cases["gap pattern"] = sched_table.arrivals_from_gaps(ticks, gaps)
    for name, arrivals in cases.items():
        faults, frames, margin = sched_table.simulate_pointers(table, sched_table.SPLIT_LATENCY, arrivals)
        expect(not faults, "%s: %s" % (name, faults[:3]))
        late = {frame: fill - last for frame, (last, fill, read) in frames.items() if fill - last > 128}
        expect(not late, "%s: halves filled later than 128 cycles after the last tick: %s" % (name, late))
        expect(margin is None or margin >= 1, "%s: corner-turn margin %s cycles" % (name, margin))
    faults, frames, margin = sched_table.simulate_pointers(table, sched_table.SPLIT_LATENCY,
                                                           cases["stop after frame 0"], run_ahead=False)
    expect(faults, "frame 0 filled its half without the pointers running ahead")


@test
def package_is_current():
    with open(PACKAGE) as handle:
        committed = handle.read()
    expect(committed == sched_table.package_text(sched_table.build_table(), 15),
           "rtl/chan_sched_pkg.sv differs from the generator's output")


# -----------------------------------------------------------------------------
# Runner
# -----------------------------------------------------------------------------

def run_suite(bad):
    if bad:
        apply_bad_input(bad)
    passed = failed = 0
    for function in TESTS:
        start = time.time()
        try:
            function()
            passed += 1
            print("PASS %-40s %5.1f s" % (function.__name__, time.time() - start))
        except Exception as error:  # a crash counts as a failure
            failed += 1
            print("FAIL %-40s %s" % (function.__name__, error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def run_bad_inputs():
    """Every bad input must make the suite fail."""
    passed = failed = 0
    for name in BAD_INPUTS:
        result = subprocess.run([sys.executable, os.path.abspath(__file__), "--bad", name],
                                capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        if result.returncode != 0 and lines:
            passed += 1
            print("PASS bad input %-10s caught by %s" % (name, ", ".join(line.split()[1] for line in lines)))
        else:
            failed += 1
            print("FAIL bad input %-10s not caught (exit %d)" % (name, result.returncode))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Reference model self-tests")
    parser.add_argument("--bad", choices=BAD_INPUTS, help="break one part of the model first")
    parser.add_argument("--bad-all", action="store_true", help="check that every bad input is caught")
    args = parser.parse_args()
    if args.bad_all:
        return run_bad_inputs()
    return run_suite(args.bad)


if __name__ == "__main__":
    sys.exit(main())
