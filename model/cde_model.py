"""Bit-exact model of the CDE engine data path."""

import math

import numpy as np

WIDTH = 18
INPUT_SHIFT = 7
FRAME = 4096
POINTS = 64

MAX18 = (1 << (WIDTH - 1)) - 1
MIN18 = -(1 << (WIDTH - 1))
MAX10 = 511
MIN10 = -512


def bitrev6(value):
    result = 0
    for bit in range(6):
        if value >> bit & 1:
            result |= 1 << (5 - bit)
    return result


BITREV6 = np.array([bitrev6(value) for value in range(POINTS)])


# Saturation and rounding

def saturate(values, low, high):
    """Clamp an integer array and return it with the number of clamped components."""
    clamped = np.clip(values, low, high)
    return clamped, int(np.count_nonzero(clamped != values))


def sat18(values):
    return saturate(values, MIN18, MAX18)


def sat10(values):
    return saturate(values, MIN10, MAX10)


def half(values):
    return (values + 1) >> 1


def rnd(values, shift):
    if shift == 0:
        return values
    return (values + (1 << (shift - 1))) >> shift


# Rotation factors

def _round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


BASE_COS = [_round_away(65536 * math.cos(2 * math.pi * r / 4096)) for r in range(513)]
BASE_SIN = [_round_away(65536 * math.sin(2 * math.pi * r / 4096)) for r in range(513)]


def coefficient(e):
    """(C, S) of W4096^e, from the eighth-wave table and its symmetries."""
    e %= 4096
    quadrant = e >> 10
    r = e % 1024
    if r <= 512:
        c0, s0 = BASE_COS[r], BASE_SIN[r]
    else:
        c0, s0 = BASE_SIN[1024 - r], BASE_COS[1024 - r]
    return [(c0, s0), (-s0, c0), (-c0, -s0), (s0, -c0)][quadrant]


COS_TABLE = np.array([coefficient(e)[0] for e in range(4096)], dtype=np.int64)
SIN_TABLE = np.array([coefficient(e)[1] for e in range(4096)], dtype=np.int64)


def rotate(re, im, exponents, conjugate):
    """Multiply by W4096^e (or W4096^-e) with per-column exponents.

    Exponent 0 leaves a sample unchanged. Every other factor, the trivial -j and
    the W8 constants included, gives exactly the general rotator's result.
    """
    exponents = np.asarray(exponents) % 4096
    c = COS_TABLE[exponents]
    s = SIN_TABLE[exponents]
    if conjugate:
        new_re = rnd(re * c - im * s, 16)
        new_im = rnd(im * c + re * s, 16)
    else:
        new_re = rnd(re * c + im * s, 16)
        new_im = rnd(im * c - re * s, 16)
    new_re, count_re = sat18(new_re)
    new_im, count_im = sat18(new_im)
    return new_re, new_im, count_re + count_im


# 64-point FFT

def _bit(p, position):
    return (p >> position) & 1


def stage_exponent(stage, p, rotators):
    """Exponent of W4096 for position p after forward stage `stage`."""
    p5, p4, p3, p2, p1, p0 = (_bit(p, k) for k in (5, 4, 3, 2, 1, 0))
    if rotators == 1:
        exponents = [
            1024 * (p5 & p4),
            512 * (p5 + 2 * p4) * p3,
            64 * ((p % 8) * (p5 + 2 * p4 + 4 * p3)),
            1024 * (p2 & p1),
            512 * (p2 + 2 * p1) * p0,
            0,
        ]
    elif rotators == 2:
        exponents = [
            1024 * (p5 & p4),
            64 * ((p % 16) * (p5 + 2 * p4)),
            1024 * (p3 & p2),
            64 * (4 * (p % 4) * (p3 + 2 * p2)),
            1024 * (p1 & p0),
            0,
        ]
    else:
        raise ValueError("rotators must be 1 or 2")
    return exponents[stage] % 4096


STAGE_EXPONENTS = {
    rotators: np.array([[stage_exponent(stage, p, rotators) for p in range(POINTS)]
                        for stage in range(6)])
    for rotators in (1, 2)
}


def butterfly(re, im, span, halve):
    """Radix-2 butterflies over columns (i, i + span) of a (rows, 64) array."""
    top = np.array([i for i in range(POINTS) if not i & span])
    bottom = top + span
    sum_re = re[:, top] + re[:, bottom]
    sum_im = im[:, top] + im[:, bottom]
    diff_re = re[:, top] - re[:, bottom]
    diff_im = im[:, top] - im[:, bottom]
    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    count = 0
    for columns, part_re, part_im in ((top, sum_re, sum_im), (bottom, diff_re, diff_im)):
        if halve:
            part_re = half(part_re)
            part_im = half(part_im)
        part_re, count_re = sat18(part_re)
        part_im, count_im = sat18(part_im)
        out_re[:, columns] = part_re
        out_im[:, columns] = part_im
        count += count_re + count_im
    return out_re, out_im, count


def fft64_rows(re, im, scale_bits, inverse, rotators, peaks=None):
    """64-point FFT on every row of (rows, 64) int64 arrays.

    Forward rows are in natural order and leave in bit-reversed order; inverse
    rows go the other way. Returns the rows and the saturation count. If peaks
    is a list, the largest magnitude after each stage is appended to it.
    """
    exponents = STAGE_EXPONENTS[rotators]
    count = 0
    for step in range(6):
        if inverse:
            stage = 5 - step
            re, im, rotated = rotate(re, im, exponents[stage], conjugate=True)
            count += rotated
            re, im, saturated = butterfly(re, im, 1 << step, scale_bits >> step & 1)
            count += saturated
        else:
            re, im, saturated = butterfly(re, im, 32 >> step, scale_bits >> step & 1)
            count += saturated
            re, im, rotated = rotate(re, im, exponents[step], conjugate=False)
            count += rotated
        if peaks is not None:
            peaks.append(int(max(np.abs(re).max(), np.abs(im).max())))
    return re, im, count


def fft64(samples, scale_bits, inverse, rotators):
    """One 64-point FFT on a list of (re, im) pairs in pipeline order."""
    data = np.array(samples, dtype=np.int64).reshape(1, POINTS, 2)
    re, im, count = fft64_rows(data[:, :, 0], data[:, :, 1], scale_bits, inverse, rotators)
    return [(int(a), int(b)) for a, b in zip(re[0], im[0])], count


# Engine

def scale_field(scale, unit):
    return scale >> (6 * unit) & 0x3F


def halvings(scale):
    return bin(scale & 0xFFFFFF).count("1")


def twiddle_exponents():
    """Exponent b bitrev6(j) for the sample at 64b + j, as a (b, j) array."""
    columns = np.arange(POINTS).reshape(POINTS, 1)
    return (columns * BITREV6.reshape(1, POINTS)) % 4096


def response_bins():
    """Bin k = bitrev6(j) + 64 bitrev6(m) at stream position 64j + m, as a (j, m) array."""
    return BITREV6.reshape(POINTS, 1) + POINTS * BITREV6.reshape(1, POINTS)


def multiply_response(re, im, response, shift):
    hr = response[:, 0][response_bins()]
    hi = response[:, 1][response_bins()]
    product_re, count_re = sat18(rnd(re * hr - im * hi, shift))
    product_im, count_im = sat18(rnd(re * hi + im * hr, shift))
    return product_re, product_im, count_re + count_im


def _peak(re, im):
    return int(max(np.abs(re).max(), np.abs(im).max()))


def engine_block(block, response, scale, shift, rotators=1, valid=None, trace=None):
    """One 4,096-sample block through the data path.

    Returns the 4,096 output pairs in natural order (before the overlap is
    dropped) and the saturation count. If trace is a dict, it receives the peak
    magnitude after every unit and after every FFT stage.
    """
    data = np.array(block, dtype=np.int64).reshape(FRAME, 2)
    response = np.array(response, dtype=np.int64).reshape(FRAME, 2)
    if valid is not None:
        data = data * np.array(valid, dtype=np.int64).reshape(FRAME, 1)
    re = data[:, 0] << INPUT_SHIFT
    im = data[:, 1] << INPUT_SHIFT
    count = 0

    def record(name, peak):
        if trace is not None:
            trace[name] = max(trace.get(name, 0), peak)

    def run_fft(name, unit, re, im, inverse):
        peaks = []
        re, im, saturated = fft64_rows(re, im, scale_field(scale, unit), inverse, rotators, peaks)
        for stage, peak in enumerate(peaks):
            record(f"{name} stage {stage}", peak)
        return re, im, saturated

    record("input", _peak(re, im))

    # input corner turn: rows are columns b, entries row a
    re = re.reshape(POINTS, POINTS).T
    im = im.reshape(POINTS, POINTS).T

    # column FFT and twiddle, rows b, entries j
    re, im, saturated = run_fft("fft_col", 0, re, im, False)
    count += saturated
    re, im, saturated = rotate(re, im, twiddle_exponents(), conjugate=False)
    count += saturated
    record("twiddle", _peak(re, im))

    # transpose and row FFT, rows j, entries m
    re, im, saturated = run_fft("fft_row", 1, re.T, im.T, False)
    count += saturated

    # response
    re, im, saturated = multiply_response(re, im, response, shift)
    count += saturated
    record("response", _peak(re, im))

    # row IFFT and conjugate twiddle, rows j, entries b
    re, im, saturated = run_fft("ifft_row", 2, re, im, True)
    count += saturated
    re, im, saturated = rotate(re, im, twiddle_exponents().T, conjugate=True)
    count += saturated
    record("twiddle_conj", _peak(re, im))

    # transpose and column IFFT, rows b, entries a
    re, im, saturated = run_fft("ifft_col", 3, re.T, im.T, True)
    count += saturated

    # output corner turn to n = 64a + b and output rounding
    re, count_re = sat10(rnd(re.T.reshape(FRAME), INPUT_SHIFT))
    im, count_im = sat10(rnd(im.T.reshape(FRAME), INPUT_SHIFT))
    count += count_re + count_im
    return np.stack([re, im], axis=1), count


def engine(blocks, response, overlap, scale, shift, rotators=1, valid=None):
    """Every block through the engine, each block's kept samples and the sticky flags."""
    outputs = []
    flags = {"sat": False, "gap": False}
    for index, block in enumerate(blocks):
        block_valid = None if valid is None else valid[index]
        if block_valid is not None and not all(block_valid):
            flags["gap"] = True
        result, count = engine_block(block, response, scale, shift, rotators, block_valid)
        if count:
            flags["sat"] = True
        outputs.append([(int(a), int(b)) for a, b in result[overlap:]])
    return outputs, flags


# Double-precision reference

def nominal_gain(scale, shift):
    """Gain from the input to the output samples for a unit response, in LSB per LSB."""
    return 2.0 ** (12 - halvings(scale) - shift)


def reference(blocks, response, overlap, scale, shift, valid=None):
    """Overlap-save equalizer in double precision, with the engine's nominal gain."""
    response = np.array(response, dtype=np.float64).reshape(FRAME, 2)
    spectrum = (response[:, 0] + 1j * response[:, 1]) * nominal_gain(scale, shift)
    outputs = []
    for index, block in enumerate(blocks):
        data = np.array(block, dtype=np.float64).reshape(FRAME, 2)
        if valid is not None:
            data = data * np.array(valid[index], dtype=np.float64).reshape(FRAME, 1)
        signal = data[:, 0] + 1j * data[:, 1]
        outputs.append(np.fft.ifft(np.fft.fft(signal) * spectrum)[overlap:])
    return outputs


# Register defaults from the error analysis

SCALE_DEFAULT = 0x0C0FFF
SHIFT_DEFAULT = 15
OVERLAP_DEFAULT = 1024
