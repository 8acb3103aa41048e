"""Bit-accurate model of the polyphase resampler."""

import numpy as np

LATENCY = 6
INPUT_WIDTH = 14
COEFFICIENT_FRACTION = 14
BRANCHES = 32
FRACTION_BITS = 11
HISTORY = 19


def _round_div(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def branch_table():
    """Cubic Lagrange coefficients at the 33 branch points, in units of 2**-14.

    Row b holds the coefficients for a fractional delay of b/32 sample, for the
    taps x[k+1], x[k], x[k-1] and x[k-2] around the point k - b/32. The outer
    taps are never positive and are held as magnitudes, so the row is
    (magnitude 0, coefficient 1, coefficient 2, magnitude 3).
    """
    rows = []
    for branch in range(BRANCHES + 1):
        v = BRANCHES - branch
        rows.append((
            _round_div((v + 32) * v * (32 - v), 12),
            _round_div((v + 32) * v * (64 - v), 4),
            _round_div((v + 32) * (32 - v) * (64 - v), 4),
            _round_div(v * (32 - v) * (64 - v), 12),
        ))
    return np.array(rows, dtype=np.int64)


def coefficients(phase):
    """Interpolated coefficients for each phase word, shape (n, 4), as in branch_table()."""
    phase = np.asarray(phase, dtype=np.int64)
    table = branch_table()
    branch = phase >> FRACTION_BITS
    fraction = phase & ((1 << FRACTION_BITS) - 1)
    base = table[branch]
    slope = table[branch + 1] - base
    half = 1 << (FRACTION_BITS - 1)
    return base + ((slope * fraction[:, None] + half) >> FRACTION_BITS)


def resample(sample_a, sample_b, phase, delay, width=16):
    """Resample both channels onto the grid given by delay and phase.

    All inputs are per-cycle integer arrays of one length n, as registered by
    the input stage: sample_a and sample_b signed 14-bit, phase unsigned
    16-bit, delay unsigned 4-bit. Samples before index 0 and from index n on
    are taken as zero, which is what the RTL sees after a reset.

    Returns (re, im), int64 arrays of length n. Entry m is channel a (re) or b
    (im) interpolated at the position m - delay[m] - phase[m]/65536 of the
    input index, as a signed value of `width` bits (12 to 16) with the full
    scale of the 14-bit input. The RTL outputs entry m in cycle m + LATENCY,
    together with the frame signals that entered with input m.
    """
    if not 12 <= width <= 16:
        raise ValueError("width must be 12 to 16")
    phase = np.asarray(phase, dtype=np.int64)
    delay = np.asarray(delay, dtype=np.int64)
    coefficient = coefficients(phase)
    shift = (INPUT_WIDTH - 1) + COEFFICIENT_FRACTION - (width - 1)
    limit = 1 << (width - 1)
    index = np.arange(len(phase), dtype=np.int64)
    outputs = []
    for samples in (sample_a, sample_b):
        samples = np.asarray(samples, dtype=np.int64)
        padded = np.concatenate([np.zeros(HISTORY, dtype=np.int64), samples, np.zeros(2, dtype=np.int64)])
        newest = index - delay + 1 + HISTORY
        taps = [padded[newest - j] for j in range(4)]
        total = (taps[1] * coefficient[:, 1] + taps[2] * coefficient[:, 2]
                 - taps[0] * coefficient[:, 0] - taps[3] * coefficient[:, 3])
        value = (total + (1 << (shift - 1))) >> shift
        outputs.append(np.clip(value, -limit, limit - 1))
    return outputs[0], outputs[1]
