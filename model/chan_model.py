#!/usr/bin/env python3
# =============================================================================
# chan_model.py          Bit-exact channelizer reference model
# =============================================================================

import argparse
import os
import sys

# Keep the solver single-threaded on the shared machine
for _name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import numpy as np  # noqa: E402

COEF_FRAC = 12
SAMPLE_BITS = 10
REQUANT_BITS = 8
FFT_WIDTH = 14
FFT_OUT_BITS = 12
TWIDDLE_FRAC = 10
FFT_POINTS = 64
STREAMS = 4
PATHS = 16
FRAME_SAMPLES = 64
RESET_GAIN = 64
STOPBAND_TARGET_DB = 50.0
STREAM_RATE_HZ = 1.0625e9 / 4


# -----------------------------------------------------------------------------
# Integer arithmetic
# -----------------------------------------------------------------------------

def saturate(value, bits):
    """Clamp to the signed range of bits; return (clamped, any clamped)."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    clamped = np.clip(value, low, high)
    return clamped, bool(np.any(clamped != value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def bitrev(value, bits):
    result = 0
    for bit in range(bits):
        result |= ((value >> bit) & 1) << (bits - 1 - bit)
    return result


def csd_digits(value):
    """Nonzero digits of the canonical signed-digit form."""
    value = abs(int(value))
    count = 0
    while value:
        if value & 1:
            count += 1
            value -= 2 - (value & 3)
        value >>= 1
    return count


# -----------------------------------------------------------------------------
# Half-band design
# -----------------------------------------------------------------------------

def design_prototype(taps, transition):
    """Minimax real half-band prototype; returns h[c+d] for odd d = 1, 3, .. c.

    Lawson-weighted least squares on the stopband [0.25 + transition, 0.5]
    of the zero-phase response 1/2 + 2 * sum h_d cos(2 pi f d).  The
    passband follows from the half-band symmetry.
    """
    centre = (taps - 1) // 2
    offsets = np.arange(1, centre + 1, 2)
    freq = np.linspace(0.25 + transition, 0.5, 400)
    basis = 2.0 * np.cos(2.0 * np.pi * np.outer(freq, offsets))
    target = -0.5 * np.ones_like(freq)
    weight = np.ones_like(freq)
    for _ in range(100):
        root = np.sqrt(weight)
        taps_odd, *_ = np.linalg.lstsq(basis * root[:, None], target * root, rcond=None)
        error = np.abs(basis @ taps_odd - target)
        weight = weight * error
        weight /= weight.sum()
    return taps_odd


def complex_taps(taps, odd_values, scale=1.0):
    """Complex split filter g[k] = h[k] j^(k-c) from the odd-offset values."""
    centre = (taps - 1) // 2
    g = np.zeros(taps, dtype=complex)
    g[centre] = 0.5 * scale
    for index, value in enumerate(odd_values):
        d = 2 * index + 1
        g[centre + d] = value * (1j ** d)
        g[centre - d] = value * (1j ** (-d))
    return g


def split_figures(taps, odd_values, transition):
    """Passband ripple (dB peak to peak) and stopband attenuation (dB) of the hi filter."""
    g = complex_taps(taps, odd_values)
    freq = np.linspace(-0.5, 0.5, 4001)
    response = np.abs(np.exp(-2j * np.pi * np.outer(freq, np.arange(taps))) @ g)
    passband = (freq >= transition) & (freq <= 0.5 - transition)
    stopband = (freq <= -transition) & (freq >= -0.5 + transition)
    ripple = 20 * np.log10(response[passband].max() / response[passband].min())
    attenuation = -20 * np.log10(response[stopband].max())
    return ripple, attenuation


def design_split(taps, frac=COEF_FRAC, target_db=STOPBAND_TARGET_DB):
    """Narrowest transition whose quantized split meets target_db.

    Returns a dict with the transition (fraction of the branch rate on each
    side of 0 and fs/2), the prototype values h[c+d], the quantized H_d and
    the folded coefficients COEF[i] = H_d * s_d for d = 2i + 1.
    """
    if taps % 4 != 3:
        raise ValueError("taps must be 3 mod 4")
    for step in range(16, 60):
        transition = step * 0.0025
        prototype = design_prototype(taps, transition)
        quantized = np.round(prototype * (1 << frac)).astype(np.int64)
        ripple, attenuation = split_figures(taps, quantized / (1 << frac), transition)
        if attenuation >= target_db:
            break
    signs = np.array([1 if (2 * i + 1) % 4 == 1 else -1 for i in range(len(quantized))])
    _, float_attenuation = split_figures(taps, prototype, transition)
    return {
        "taps": taps,
        "frac": frac,
        "transition": transition,
        "prototype": prototype,
        "quantized": quantized,
        "coef": quantized * signs,
        "ripple_db": ripple,
        "attenuation_db": attenuation,
        "float_attenuation_db": float_attenuation,
    }


# Folded coefficients COEF[i] (d = 2i + 1) as produced by design_split at
# F = 12.  They are fixed here so that the model does not move with the
# numerical library; the self-test checks that the design still gives them.
COEF_TABLE = {
    11: [1241, 273, 62],
    15: [1267, 334, 120, 35],
    19: [1280, 368, 161, 69, 25],
}


def coefficients(taps=15, frac=COEF_FRAC):
    """Folded integer coefficients COEF[i] for odd offset d = 2i + 1."""
    if frac == COEF_FRAC and taps in COEF_TABLE:
        return list(COEF_TABLE[taps])
    return [int(value) for value in design_split(taps, frac)["coef"]]


# -----------------------------------------------------------------------------
# Complex split and tree
# -----------------------------------------------------------------------------

def split(u_re, u_im, coef, frac=COEF_FRAC):
    """One branch: u (..., n) -> lo, hi (..., n // 2) and the saturation flag.

    D = sum COEF[i] * (u[n0 - d] - u[n0 + d]), with s_d folded into COEF.
    """
    taps = 4 * len(coef) - 1
    centre = (taps - 1) // 2
    count = u_re.shape[-1] // 2
    pad = [(0, 0)] * (u_re.ndim - 1) + [(2 * centre, 0)]
    padded_re = np.pad(u_re[..., :2 * count].astype(np.int64), pad)
    padded_im = np.pad(u_im[..., :2 * count].astype(np.int64), pad)
    centre_index = 2 * np.arange(count) + 1 + centre

    b_re = padded_re[..., centre_index] << (frac - 1)
    b_im = padded_im[..., centre_index] << (frac - 1)
    d_re = np.zeros_like(b_re)
    d_im = np.zeros_like(b_im)
    for index, value in enumerate(coef):
        d = 2 * index + 1
        d_re += value * (padded_re[..., centre_index - d] - padded_re[..., centre_index + d])
        d_im += value * (padded_im[..., centre_index - d] - padded_im[..., centre_index + d])
    a_re = -d_im
    a_im = d_re

    saturated = False
    outputs = []
    for v_re, v_im in ((b_re - a_re, b_im - a_im), (b_re + a_re, b_im + a_im)):
        out_re, flag_re = saturate(round_shift(v_re, frac), SAMPLE_BITS)
        out_im, flag_im = saturate(round_shift(v_im, frac), SAMPLE_BITS)
        saturated |= flag_re | flag_im
        outputs.append((out_re, out_im))
    (lo_re, lo_im), (hi_re, hi_im) = outputs
    return lo_re, lo_im, hi_re, hi_im, saturated


def subbands(u_re, u_im, coef, frac=COEF_FRAC, levels=4):
    """Tree of splits: (..., n) -> (..., 16, n // 16), index = path, path[3] = level 1."""
    branches = {0: (np.asarray(u_re, dtype=np.int64), np.asarray(u_im, dtype=np.int64))}
    saturated = False
    for _ in range(levels):
        children = {}
        for path, (re, im) in branches.items():
            lo_re, lo_im, hi_re, hi_im, flag = split(re, im, coef, frac)
            saturated |= flag
            children[(path << 1) | 0] = (lo_re, lo_im)
            children[(path << 1) | 1] = (hi_re, hi_im)
        branches = children
    out_re = np.stack([branches[p][0] for p in range(1 << levels)], axis=-2)
    out_im = np.stack([branches[p][1] for p in range(1 << levels)], axis=-2)
    return out_re, out_im, saturated


# -----------------------------------------------------------------------------
# Requantizer
# -----------------------------------------------------------------------------

# From the ECO on, the code -128 is never given, so that heavy clipping of a
# symmetric signal leaves no negative mean. symmetric=False is release 1.1.
def requant(x, gain, symmetric=True):
    out, flag = saturate((x * gain + 128) >> 8, REQUANT_BITS)
    if symmetric:
        low = out == -(1 << (REQUANT_BITS - 1))
        out = np.where(low, out + 1, out)
        flag |= bool(np.any(low))
    return out, flag


# -----------------------------------------------------------------------------
# FFT
# -----------------------------------------------------------------------------

def twiddle(exponent):
    angle = 2 * np.pi * exponent / FFT_POINTS
    scale = 1 << TWIDDLE_FRAC
    return (int(np.floor(np.cos(angle) * scale + 0.5)), int(np.floor(-np.sin(angle) * scale + 0.5)))


def twiddle_exponents(stage):
    index = np.arange(FFT_POINTS)
    if stage == 2:
        quarter = (index >> 4) & 3
        offset = index & 15
        multiplier = 1
    else:
        quarter = (index >> 2) & 3
        offset = index & 3
        multiplier = 4
    return offset * np.array([bitrev(int(q), 2) for q in quarter]) * multiplier


TWIDDLES = {}
for _stage in (2, 4):
    _pairs = [twiddle(int(e)) for e in twiddle_exponents(_stage)]
    TWIDDLES[_stage] = (np.array([p[0] for p in _pairs], dtype=np.int64),
                        np.array([p[1] for p in _pairs], dtype=np.int64))


def fft64(x_re, x_im, shift=0, rotate_upper=True):
    """Bit-exact 64-point DIF FFT over the last axis; output position n holds bin bitrev6(n).

    rotate_upper=False applies -j to the other half of each 4S block; it
    exists only to show that the DFT check fails with the wrong rule.
    """
    y_re = np.asarray(x_re, dtype=np.int64).reshape(-1, FFT_POINTS).copy()
    y_im = np.asarray(x_im, dtype=np.int64).reshape(-1, FFT_POINTS).copy()
    batch = y_re.shape[0]
    overflow = False

    for stage in range(1, 7):
        span = FFT_POINTS >> stage
        stage_shift = (shift >> (stage - 1)) & 1
        blocks = FFT_POINTS // (2 * span)
        y_re = y_re.reshape(batch, blocks, 2, span)
        y_im = y_im.reshape(batch, blocks, 2, span)
        a_re, a_im = y_re[:, :, 0, :], y_im[:, :, 0, :]
        v_re, v_im = y_re[:, :, 1, :], y_im[:, :, 1, :]

        # -j on the second half of each 4S block
        if stage % 2 == 0:
            odd_block = (np.arange(blocks) & 1) == (1 if rotate_upper else 0)
            rotated_re, _ = saturate(v_im, FFT_WIDTH)
            rotated_im, _ = saturate(-v_re, FFT_WIDTH)
            mask = odd_block[None, :, None]
            overflow |= bool(np.any(mask & (rotated_im != -v_re)))
            v_re = np.where(mask, rotated_re, v_re)
            v_im = np.where(mask, rotated_im, v_im)

        # butterfly
        results = []
        for p_re, p_im in ((a_re + v_re, a_im + v_im), (a_re - v_re, a_im - v_im)):
            s_re, flag_re = saturate(round_shift(p_re, stage_shift), FFT_WIDTH)
            s_im, flag_im = saturate(round_shift(p_im, stage_shift), FFT_WIDTH)
            overflow |= flag_re | flag_im
            results.append((s_re, s_im))
        y_re = np.stack([results[0][0], results[1][0]], axis=2).reshape(batch, FFT_POINTS)
        y_im = np.stack([results[0][1], results[1][1]], axis=2).reshape(batch, FFT_POINTS)

        # twiddle after stages 2 and 4
        if stage in TWIDDLES:
            w_re, w_im = TWIDDLES[stage]
            p_re = y_re * w_re - y_im * w_im
            p_im = y_re * w_im + y_im * w_re
            y_re, flag_re = saturate(round_shift(p_re, TWIDDLE_FRAC), FFT_WIDTH)
            y_im, flag_im = saturate(round_shift(p_im, TWIDDLE_FRAC), FFT_WIDTH)
            overflow |= flag_re | flag_im

    raw_re, raw_im = y_re, y_im
    out_re, flag_re = saturate(raw_re, FFT_OUT_BITS)
    out_im, flag_im = saturate(raw_im, FFT_OUT_BITS)
    overflow |= flag_re | flag_im
    return out_re, out_im, overflow, raw_re, raw_im


BIN_OF_POSITION = np.array([bitrev(n, 6) for n in range(FFT_POINTS)])


# -----------------------------------------------------------------------------
# Channel map
# -----------------------------------------------------------------------------

def subband_position(path):
    """Frequency rank (0 = lowest) of subband path; hi is the upper half only at level 1."""
    return ((path >> 3) << 3) | (~path & 7)


def channel_frequency(path, fft_bin):
    """Centre of channel {path, bin} in units of the stream rate, in [-0.5, 0.5)."""
    return -0.5 + subband_position(path) / 16.0 + fft_bin / 1024.0


def channel_map():
    """Array [path][bin] of channel centres in units of the stream rate."""
    return np.array([[channel_frequency(p, k) for k in range(FFT_POINTS)] for p in range(PATHS)])


# -----------------------------------------------------------------------------
# Input rotation
# -----------------------------------------------------------------------------

def unpack_sample(word):
    """smp_data word {I[9:0], Q[9:0]} -> (I, Q) signed."""
    i_part = (word >> 10) & 0x3FF
    q_part = word & 0x3FF
    return (i_part - 1024 if i_part & 0x200 else i_part,
            q_part - 1024 if q_part & 0x200 else q_part)


def pack_sample(i_part, q_part):
    return ((int(i_part) & 0x3FF) << 10) | (int(q_part) & 0x3FF)


def rotate_port(valid, tag, data):
    """Port sequence after a clean start -> four stream lists of (I, Q), tag-error flag."""
    streams = [[] for _ in range(STREAMS)]
    expected = None
    tag_error = False
    for is_valid, sample_tag, word in zip(valid, tag, data):
        if not is_valid:
            continue
        if expected is None:
            if sample_tag != 0:
                continue
            expected = 0
        if sample_tag != expected:
            tag_error = True
            continue
        streams[expected].append(unpack_sample(int(word)))
        expected = (expected + 1) % STREAMS
    return streams, tag_error


# -----------------------------------------------------------------------------
# Channelizer
# -----------------------------------------------------------------------------

def channelize(stream_re, stream_im=None, gains=None, fft_shift=0, taps=15, coef=None,
               frac=COEF_FRAC):
    """Run the whole slice on four streams from a clean start.

    Inputs
      stream_re, stream_im  integer arrays (4, n): stream s sample k, 10-bit
                            signed; or one complex array (4, n) with
                            integer parts and stream_im None.  n // 1024
                            frames are produced; later samples are ignored
                            and do not reach the status.
      gains                 None (reset value 64 everywhere), an array (64,)
                            used for every frame, or (frames, 64); index
                            {stream, path} = 16 * s + path.
      fft_shift             int, or a sequence with one 6-bit value per frame.
      taps, coef            tap count, or an explicit folded coefficient list.

    Returns (frames, status)
      frames                list, one dict per frame with int arrays of 4096
                            entries in output order: "chan" (bin_chan =
                            {s, path, bin}), "re", "im".
      status                dict of sticky bits: "tag_error" (always False
                            here), "saturation" (split or requantizer),
                            "fft_overflow"; plus "frame_saturation" and
                            "frame_fft_overflow" lists per frame.
    """
    if coef is None:
        coef = coefficients(taps, frac)
    if stream_im is None:
        samples = np.asarray(stream_re)
        stream_re = np.round(samples.real)
        stream_im = np.round(samples.imag)
    stream_re = np.asarray(stream_re, dtype=np.int64)
    stream_im = np.asarray(stream_im, dtype=np.int64)
    frame_count = stream_re.shape[-1] // (PATHS * FRAME_SAMPLES)
    length = frame_count * PATHS * FRAME_SAMPLES

    sub_re, sub_im, split_saturated = subbands(stream_re[:, :length], stream_im[:, :length], coef, frac)

    if gains is None:
        gains = np.full(STREAMS * PATHS, RESET_GAIN)
    gains = np.asarray(gains, dtype=np.int64)
    if gains.ndim == 1:
        gains = np.tile(gains, (frame_count, 1))
    shifts = [fft_shift] * frame_count if np.isscalar(fft_shift) else list(fft_shift)

    position = np.arange(FFT_POINTS)
    chan = ((np.arange(STREAMS)[:, None, None] << 10)
            | (np.arange(PATHS)[None, :, None] << 6)
            | BIN_OF_POSITION[position][None, None, :]).reshape(-1)

    frames = []
    frame_saturation = []
    frame_overflow = []
    for frame in range(frame_count):
        window = slice(frame * FRAME_SAMPLES, (frame + 1) * FRAME_SAMPLES)
        gain = gains[frame].reshape(STREAMS, PATHS, 1)
        rq_re, flag_re = requant(sub_re[:, :, window], gain)
        rq_im, flag_im = requant(sub_im[:, :, window], gain)
        out_re, out_im, overflow, _, _ = fft64(rq_re.reshape(-1, FFT_POINTS),
                                                rq_im.reshape(-1, FFT_POINTS),
                                                int(shifts[frame]))
        frames.append({"chan": chan.copy(), "re": out_re.reshape(-1), "im": out_im.reshape(-1)})
        frame_saturation.append(flag_re | flag_im)
        frame_overflow.append(overflow)

    status = {
        "tag_error": False,
        "saturation": bool(split_saturated or any(frame_saturation)),
        "fft_overflow": bool(any(frame_overflow)),
        "frame_saturation": frame_saturation,
        "frame_fft_overflow": frame_overflow,
    }
    return frames, status


# -----------------------------------------------------------------------------
# Checks used by main and by the self-tests
# -----------------------------------------------------------------------------

def fft_error(rotate_upper=True, trials=64, amplitude=28, seed=1):
    """Largest |bin - exact DFT| with scaling 0 on random inputs."""
    rng = np.random.default_rng(seed)
    x_re = rng.integers(-amplitude, amplitude + 1, size=(trials, FFT_POINTS))
    x_im = rng.integers(-amplitude, amplitude + 1, size=(trials, FFT_POINTS))
    _, _, _, raw_re, raw_im = fft64(x_re, x_im, 0, rotate_upper)
    exact = np.fft.fft(x_re + 1j * x_im, axis=-1)[:, BIN_OF_POSITION]
    return float(np.max(np.abs(raw_re + 1j * raw_im - exact)))


def tone_test(taps=15, coef=None, bins=(4, 12, 20, 32, 44, 52, 60), amplitude=400, shift=0b000111):
    """Put one tone at a time on each listed bin of every subband; return misses.

    Each tone sits at the centre the channel map gives for {path, bin}; the
    largest output over the stream's 1024 channels in the second frame must
    be that channel.  Returns a list of (path, bin, found channel).
    """
    if coef is None:
        coef = coefficients(taps)
    cases = [(p, k) for p in range(PATHS) for k in bins]
    n = np.arange(2 * PATHS * FRAME_SAMPLES)
    freq = np.array([channel_frequency(p, k) for p, k in cases])
    tone = amplitude * np.exp(2j * np.pi * np.outer(freq, n))
    u_re = np.round(tone.real).astype(np.int64)
    u_im = np.round(tone.imag).astype(np.int64)
    sub_re, sub_im, _ = subbands(u_re, u_im, coef)
    window = slice(FRAME_SAMPLES, 2 * FRAME_SAMPLES)
    rq_re, _ = requant(sub_re[:, :, window], RESET_GAIN)
    rq_im, _ = requant(sub_im[:, :, window], RESET_GAIN)
    out_re, out_im, _, _, _ = fft64(rq_re.reshape(-1, FFT_POINTS), rq_im.reshape(-1, FFT_POINTS), shift)
    power = (out_re.astype(float) ** 2 + out_im.astype(float) ** 2).reshape(len(cases), PATHS, FFT_POINTS)
    misses = []
    for index, (p, k) in enumerate(cases):
        found_path, found_position = np.unravel_index(np.argmax(power[index]), (PATHS, FFT_POINTS))
        found = (int(found_path), int(BIN_OF_POSITION[found_position]))
        if found != (p, k):
            misses.append((p, k, found))
    return misses


def real_split_float(u, prototype):
    """Split of the earlier plan: symmetric real taps, lo = B + A, hi = B - A (float)."""
    taps = 4 * len(prototype) - 1
    centre = (taps - 1) // 2
    h = np.zeros(taps)
    h[centre] = 0.5
    for index, value in enumerate(prototype):
        h[centre + 2 * index + 1] = value
        h[centre - 2 * index - 1] = value
    alternating = h * (-1.0) ** (np.arange(taps) - centre)
    low = np.convolve(u, h)[:len(u)][1::2]
    high = np.convolve(u, alternating)[:len(u)][1::2]
    return low, high


def complex_split_float(u, prototype):
    taps = 4 * len(prototype) - 1
    g = complex_taps(taps, prototype)
    high = np.convolve(u, g)[:len(u)][1::2]
    low = np.convolve(u, np.conj(g))[:len(u)][1::2]
    return low, high


def strongest_subband(u, prototype, split_function):
    branches = {0: u}
    for _ in range(4):
        children = {}
        for path, signal in branches.items():
            low, high = split_function(signal, prototype)
            children[(path << 1) | 0] = low
            children[(path << 1) | 1] = high
        branches = children
    power = [np.mean(np.abs(branches[p][32:]) ** 2) for p in range(PATHS)]
    return int(np.argmax(power))


def tone_pair_subbands(taps=15):
    """Strongest subband for tones at +0.2 and -0.2 of the stream rate, real and complex split."""
    prototype = design_split(taps)["prototype"]
    n = np.arange(4096)
    result = {}
    for name, function in (("real", real_split_float), ("complex", complex_split_float)):
        result[name] = [strongest_subband(np.exp(2j * np.pi * f * n), prototype, function)
                        for f in (0.2, -0.2)]
    return result


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def main(argv=None):
    """Print the filter design, the FFT check and the tone test.

    Use from a testbench generator:
        import chan_model
        frames, status = chan_model.channelize(stream_re, stream_im, gains, fft_shift, taps=15)
    stream_re/im are (4, n) integer arrays of each stream's samples from the
    clean start (rotate_port turns a port sequence into them); see
    channelize for the argument and result layout.  coefficients(taps)
    gives the folded COEF list, channel_frequency(path, bin) the channel
    centre in units of the stream rate (1.0625 GHz / 4).
    """
    parser = argparse.ArgumentParser(description="Channelizer reference model report")
    parser.add_argument("--taps", type=int, nargs="*", default=[11, 15, 19])
    parser.add_argument("--tones", action="store_true", help="run the tone test for each tap count")
    args = parser.parse_args(argv)

    print("Half-band splits (F = %d, stopband target %.0f dB)" % (COEF_FRAC, STOPBAND_TARGET_DB))
    for taps in args.taps:
        design = design_split(taps)
        print("  N = %2d  transition +/-%.4f  ripple %.3f dB  stopband %.1f dB (unquantized %.1f dB)"
              % (taps, design["transition"], design["ripple_db"], design["attenuation_db"],
                 design["float_attenuation_db"]))
        for index, value in enumerate(design["coef"]):
            d = 2 * index + 1
            print("    d = %2d  H_d = %5d  COEF = %5d  CSD digits %d"
                  % (d, design["quantized"][index], value, csd_digits(value)))
        for frac in (10, 11, 13):
            quantized = np.round(design["prototype"] * (1 << frac))
            ripple, attenuation = split_figures(taps, quantized / (1 << frac), design["transition"])
            print("    at F = %2d: ripple %.3f dB  stopband %.1f dB" % (frac, ripple, attenuation))

    print("FFT with scaling 0 against the exact DFT in bit-reversed order")
    print("  largest error %.2f LSB (wrong -j half: %.1f LSB)" % (fft_error(), fft_error(False)))

    pairs = tone_pair_subbands()
    print("Tones at +0.2 and -0.2 fs, strongest subband path: real split %s, complex split %s"
          % (pairs["real"], pairs["complex"]))

    if args.tones:
        for taps in args.taps:
            misses = tone_test(taps)
            print("Tone test N = %d: %d misses %s" % (taps, len(misses), misses[:8]))

    print("Channel map: subband path -> lowest channel centre (MHz)")
    for path in range(PATHS):
        print("  path %2d  rank %2d  %8.3f MHz"
              % (path, subband_position(path), channel_frequency(path, 0) * STREAM_RATE_HZ / 1e6))
    return 0


if __name__ == "__main__":
    sys.exit(main())
