#!/usr/bin/env python3
# =============================================================================
# gen_cases.py          Testbench input and expected bins from the model
# =============================================================================
#
# Writes tests/cases/*.hex, which the testbench reads with $readmemh.
# tests/cases/bad/base_bins.hex has one expected bin changed: a run with
# +bins=tests/cases/bad/base_bins.hex must fail.

import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import chan_model  # noqa: E402
import sched_table  # noqa: E402

TAPS = 15
FRAME_TICKS = 4096
STREAMS = 4

# Programmed registers of the fft_scaling and ring_reset runs
SHIFTS = (0x00, 0x38, 0x07)
CASES = os.path.join(ROOT, "tests", "cases")


def banner(name, text):
    return ["// " + "=" * 77, "// %-24s %s" % (name, text), "// " + "=" * 77]


def ticks_for_frames(table, frames):
    """Input ticks after which frames 0 .. frames-1 are in the corner turn."""
    last_window = table["window_first_period"] + 64 * frames - 1
    return table["window_first_slot"] + 64 * last_window + 64


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

def tone(count, frequency, amplitude, phase=0.0):
    n = np.arange(count)
    return amplitude * np.exp(1j * (2 * np.pi * frequency * n + phase))


def base_streams(count, rng):
    """Noise and a few channel-centre tones, well inside full scale."""
    streams = []
    for stream in range(STREAMS):
        signal = rng.normal(0, 45, count) + 1j * rng.normal(0, 45, count)
        for index in range(3):
            path = int(rng.integers(16))
            fft_bin = int(rng.integers(64))
            frequency = chan_model.channel_frequency(path, fft_bin)
            signal += tone(count, frequency, 70 + 20 * index, rng.uniform(0, 6.28))
        streams.append(signal)
    return quantize(np.array(streams))


def hot_streams(count, rng):
    """Full-scale square waves and strong tones, to saturate every stage."""
    streams = []
    n = np.arange(count)
    for stream in range(STREAMS):
        frequency = chan_model.channel_frequency(int(rng.integers(16)), int(rng.integers(64)))
        square = 511 * (np.sign(np.cos(2 * np.pi * frequency * n)) + 1j * np.sign(np.sin(2 * np.pi * frequency * n)))
        strong = tone(count, chan_model.channel_frequency(int(rng.integers(16)), 5), 300)
        noise = rng.normal(0, 30, count) + 1j * rng.normal(0, 30, count)
        burst = (n // 512) % 3 == 0
        streams.append(np.where(burst, square, strong + noise))
    return quantize(np.array(streams))


def quantize(streams):
    re = np.clip(np.round(streams.real), -512, 511).astype(np.int64)
    im = np.clip(np.round(streams.imag), -512, 511).astype(np.int64)
    return re, im


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def port_words(re, im, ticks):
    """Tick t carries sample t // 4 of stream t % 4."""
    words = []
    for tick in range(ticks):
        stream, index = tick % STREAMS, tick // STREAMS
        words.append(chan_model.pack_sample(re[stream, index], im[stream, index]))
    return words


def bin_lines(frames):
    lines = []
    for frame in frames:
        for chan, re, im in zip(frame["chan"], frame["re"], frame["im"]):
            lines.append("%03x%03x%03x" % (int(chan), int(re) & 0xFFF, int(im) & 0xFFF))
    return lines


def write(directory, name, text, lines):
    with open(os.path.join(directory, name), "w") as handle:
        handle.write("\n".join(banner(name, text + ", from tests/gen_cases.py") + lines) + "\n")


def group_overflow(re, im, gain_schedule, shift):
    """FFT overflow of every 64-bin group in output order, from the model's own stages."""
    coef = chan_model.coefficients(TAPS)
    sub_re, sub_im, _ = chan_model.subbands(re, im, coef)
    flags = []
    for frame, gains in enumerate(gain_schedule):
        window = slice(frame * 64, (frame + 1) * 64)
        gain = np.asarray(gains).reshape(STREAMS, 16, 1)
        rq_re, _ = chan_model.requant(sub_re[:, :, window], gain)
        rq_im, _ = chan_model.requant(sub_im[:, :, window], gain)
        for group in range(64):
            stream, path = group // 16, group % 16
            _, _, overflow, _, _ = chan_model.fft64(rq_re[stream, path], rq_im[stream, path], shift)
            flags.append(int(overflow))
    return flags


def status_bits(status):
    return (int(status["saturation"]) << 1) | (int(status["fft_overflow"]) << 2)


def main():
    table = sched_table.build_table()
    rng = np.random.default_rng(20240611)

    # Three frames of continuous input; the runs take what they need.
    frames = 3
    ticks = ticks_for_frames(table, frames)
    per_stream = (ticks + STREAMS - 1) // STREAMS
    ticks = per_stream * STREAMS

    base_re, base_im = base_streams(per_stream, rng)
    base_frames, base_status = chan_model.channelize(base_re, base_im, taps=TAPS)
    assert len(base_frames) == frames

    # Programmed gains: every corner of the requantizer in the first set
    first_gains = np.array([[0, 1, 64, 128, 200, 255, 255, 33][index % 8] for index in range(64)])
    # Only a few gains change in mid-frame, so that the writes fit in one frame.
    second_gains = first_gains.copy()
    for index, value in ((5, 10), (6, 3), (8, 200), (21, 128), (40, 255), (63, 0)):
        second_gains[index] = value
    gain_schedule = np.array([first_gains, first_gains, second_gains])

    hot_re, hot_im = hot_streams(per_stream, rng)
    hot = []
    for shift in SHIFTS:
        result, status = chan_model.channelize(hot_re, hot_im, gains=gain_schedule, fft_shift=shift, taps=TAPS)
        hot.append((result, status))
    hot_status = status_bits(hot[0][1]) & 0x2
    hot_overflow = [group_overflow(hot_re[:, :per_stream // 1024 * 1024], hot_im[:, :per_stream // 1024 * 1024],
                                   gain_schedule, shift) for shift in SHIFTS]
    for index, (_, status) in enumerate(hot):
        assert status["frame_fft_overflow"] == [any(hot_overflow[index][64 * f:64 * f + 64]) for f in range(frames)]

    # Drain and gap runs stop after two frames
    short_ticks = ticks_for_frames(table, 2)

    params = [
        TAPS,
        ticks,
        frames,
        ticks,
        frames,
        short_ticks,
        2,
        status_bits(base_status),
        ticks,
        frames,
        hot_status,
        len(SHIFTS),
        table["window_first_slot"] + 64 * table["window_first_period"],
    ]
    params += list(SHIFTS)
    registers = list(first_gains) + list(second_gains)

    write(CASES, "params.hex", "Run lengths and expected status", ["%08x" % value for value in params])
    write(CASES, "base_input.hex", "Workload input ticks", ["%05x" % w for w in port_words(base_re, base_im, ticks)])
    write(CASES, "base_bins.hex", "Workload bins", bin_lines(base_frames))
    write(CASES, "hot_input.hex", "Saturating input ticks", ["%05x" % w for w in port_words(hot_re, hot_im, ticks)])
    write(CASES, "hot_regs.hex", "Gains before and after the change", ["%02x" % g for g in registers])
    for index, (result, _) in enumerate(hot):
        write(CASES, "hot_bins_%d.hex" % index, "Saturating input bins, shift %02x" % SHIFTS[index], bin_lines(result))
        write(CASES, "hot_overflow_%d.hex" % index, "FFT overflow of each group",
              ["%x" % flag for flag in hot_overflow[index]])

    # One bin of frame 1 changed in its last bit
    lines = bin_lines(base_frames)
    wrong = FRAME_TICKS + 1234
    lines[wrong] = lines[wrong][:-1] + "%x" % (int(lines[wrong][-1], 16) ^ 1)
    os.makedirs(os.path.join(CASES, "bad"), exist_ok=True)
    write(os.path.join(CASES, "bad"), "base_bins.hex", "Workload bins with one wrong", lines)

    print("ticks %d (%d frames), short run %d ticks, window tick %d"
          % (ticks, frames, short_ticks, params[12]))
    print("base status %s, hot status %s" % (base_status, hex(hot_status)))
    for index, (_, status) in enumerate(hot):
        print("  shift %02x: saturation per frame %s, overflow per frame %s"
              % (SHIFTS[index], status["frame_saturation"], status["frame_fft_overflow"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
