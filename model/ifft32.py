"""32-point inverse FFT of the segments, bit-exact to rtl/ifft32.sv."""

import numpy as np

POINTS = 32
SEGMENTS = 32

# e^(+j 2 pi e / 32) in Q15 for the exponents e = 0..21 that occur
TWIDDLE_COS = (
    32768, 32138, 30274, 27246, 23170, 18205, 12540, 6393,
    0, -6393, -12540, -18205, -23170, -27246, -30274, -32138,
    -32768, -32138, -30274, -27246, -23170, -18205,
)
TWIDDLE_SIN = (
    0, 6393, 12540, 18205, 23170, 27246, 30274, 32138,
    32768, 32138, 30274, 27246, 23170, 18205, 12540, 6393,
    0, -6393, -12540, -18205, -23170, -27246,
)

# 1/sqrt(2) with a 16-bit fraction
HALF_SQRT2 = 46341


def bit_reverse(position):
    """Natural index of the word at stream position 0..31."""
    return int(f"{position:05b}"[::-1], 2)


# natural index of each output word, in stream order
OUTPUT_ORDER = tuple(bit_reverse(p) for p in range(POINTS))


def twiddle_exponent(position):
    """Exponent of the stage 2 twiddle at stream position 0..31."""
    return (position & 7) * (((position >> 4) & 1) + 2 * ((position >> 3) & 1))


def _halve(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return np.clip((value + 1) >> 1, low, high)


def _butterfly(re, im, span, rotate_bit, width):
    """One delay-feedback stage: (a + b) / 2 and (a - b) / 2 at distance span.

    When rotate_bit is given, b is multiplied by j at the positions whose
    rotate_bit is set.
    """
    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    for first in range(POINTS):
        if first & span:
            continue
        second = first + span
        a_re, a_im = re[:, first], im[:, first]
        b_re, b_im = re[:, second], im[:, second]
        if rotate_bit is not None and second & rotate_bit:
            b_re, b_im = -b_im, b_re
        out_re[:, first] = _halve(a_re + b_re, width)
        out_im[:, first] = _halve(a_im + b_im, width)
        out_re[:, second] = _halve(a_re - b_re, width)
        out_im[:, second] = _halve(a_im - b_im, width)
    return out_re, out_im


def _rotate32(re, im):
    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    for p in range(POINTS):
        e = twiddle_exponent(p)
        c = TWIDDLE_COS[e]
        s = TWIDDLE_SIN[e]
        out_re[:, p] = (re[:, p] * c - im[:, p] * s + (1 << 14)) >> 15
        out_im[:, p] = (re[:, p] * s + im[:, p] * c + (1 << 14)) >> 15
    return out_re, out_im


def _rotate8(re, im):
    out_re = re.copy()
    out_im = im.copy()
    for p in range(POINTS):
        if p & 1 and p & 4:
            out_re[:, p] = ((re[:, p] - im[:, p]) * HALF_SQRT2 + (1 << 15)) >> 16
            out_im[:, p] = ((re[:, p] + im[:, p]) * HALF_SQRT2 + (1 << 15)) >> 16
    return out_re, out_im


def ifft32_stream(re, im, width):
    """Inverse FFT of each segment, in the order the RTL sends the words.

    re, im: array-likes of shape [segments][32], or a flat sequence whose
    length is a multiple of 32, with bin m of each segment in natural order,
    signed integers of `width` bits. Returns (re, im) of shape
    [segments][32], where word p of a segment is the natural index
    OUTPUT_ORDER[p].
    """
    if not 12 <= width <= 16:
        raise ValueError("width must be 12 to 16")
    re = np.asarray(re, dtype=np.int64).reshape(-1, POINTS)
    im = np.asarray(im, dtype=np.int64).reshape(-1, POINTS)
    limit = 1 << (width - 1)
    for part in (re, im):
        if part.min() < -limit or part.max() >= limit:
            raise ValueError(f"input does not fit {width} bits")

    re, im = _butterfly(re, im, 16, None, width)
    re, im = _butterfly(re, im, 8, 16, width)
    re, im = _rotate32(re, im)
    re, im = _butterfly(re, im, 4, None, width)
    re, im = _butterfly(re, im, 2, 4, width)
    re, im = _rotate8(re, im)
    re, im = _butterfly(re, im, 1, 2, width)
    return re, im


def ifft32_segments(re, im, width):
    """Local spectra of all segments of one channel.

    Arguments:
        re, im: the 1,024 windowed bins X[k] of one channel (k = 32 s + m),
            signed integers of `width` bits, flat or shaped [32][32].
        width: SAMPLE_WIDTH, 12 to 16.

    Returns (re, im), numpy int64 arrays of shape [32][32] indexed by
    segment and natural index n, signed integers of `width` bits, equal to
    ifft(X) of each segment (scaled by 1/32, one half per stage), with the
    rounding and saturation of the RTL.
    """
    stream_re, stream_im = ifft32_stream(re, im, width)
    if stream_re.shape[0] != SEGMENTS:
        raise ValueError(f"expected {SEGMENTS} segments")
    order = np.array(OUTPUT_ORDER)
    out_re = np.empty_like(stream_re)
    out_im = np.empty_like(stream_im)
    out_re[:, order] = stream_re
    out_im[:, order] = stream_im
    return out_re, out_im
