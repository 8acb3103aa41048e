"""Unpack and window stage, bit-exact to rtl/unpack.sv."""

import numpy as np

BINS = 2048
DISTANCE_BINS = 1024
SEGMENT_LENGTH = 32

# Periodic Hann in Q15, round(32768 * sin(pi * m / 32) ** 2) for m = 0..31
WINDOW = (
    0, 315, 1247, 2761, 4799, 7282, 10114, 13188,
    16384, 19580, 22654, 25486, 27969, 30007, 31521, 32453,
    32768, 32453, 31521, 30007, 27969, 25486, 22654, 19580,
    16384, 13188, 10114, 7282, 4799, 2761, 1247, 315,
)


def _check_samples(values, width, name):
    values = np.asarray(values, dtype=np.int64)
    if values.shape != (BINS,):
        raise ValueError(f"{name} must hold {BINS} bins, not {values.shape}")
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if values.min() < low or values.max() > high:
        raise ValueError(f"{name} does not fit {width} bits")
    return values


def window_product(value, coefficient, width):
    """Return min((value * coefficient + 2**15) >> 16, 2**(width-1) - 1).

    This is the rounded product of rtl/scaled_product.sv with a 16-bit
    fraction. The lower bound is never reached for the operands used here.
    """
    product = (np.asarray(value, dtype=np.int64) * coefficient + (1 << 15)) >> 16
    return np.minimum(product, (1 << (width - 1)) - 1)


def unpack_window(z_re, z_im, width):
    """Separate channels a and b of one sweep and apply the segment window.

    Arguments:
        z_re, z_im: the 2,048 bins Z[k] of the sweep in natural order, as
            signed integers of `width` bits.
        width: SAMPLE_WIDTH, 12 to 16.

    Returns (a_re, a_im, b_re, b_im), numpy int64 arrays of the 1,024 bins
    k = 0..1023, each a signed integer of `width` bits:
        X_a[k] = w[k % 32] * (Z[k] + conj(Z[-k])) / 2
        X_b[k] = w[k % 32] * (Z[k] - conj(Z[-k])) / 2j
    with w the Q15 table WINDOW, one rounding (half up) per output and
    saturation of the two parts formed from a difference.
    """
    if not 12 <= width <= 16:
        raise ValueError("width must be 12 to 16")
    z_re = _check_samples(z_re, width, "z_re")
    z_im = _check_samples(z_im, width, "z_im")

    k = np.arange(DISTANCE_BINS)
    partner = (BINS - k) % BINS
    y_re = z_re[partner]
    y_im = z_im[partner]
    coefficient = np.array(WINDOW, dtype=np.int64)[k % SEGMENT_LENGTH]

    a_re = window_product(z_re[k] + y_re, coefficient, width)
    a_im = window_product(z_im[k] - y_im, coefficient, width)
    b_re = window_product(z_im[k] + y_im, coefficient, width)
    b_im = window_product(y_re - z_re[k], coefficient, width)
    return a_re, a_im, b_re, b_im
