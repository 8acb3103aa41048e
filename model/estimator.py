"""Estimator: segment powers, averages across sweeps, Jones weights and phase reference, bit-exact to rtl/estimator.sv."""

import math

from model.estimator_rsqrt_table import RSQRT_TABLE

SEGMENTS = 32
WORDS = 32
FRACTION_BITS = 8
MAX_SHIFT = 8
WEIGHT_LIMIT = 32767
REFERENCE_START = (WEIGHT_LIMIT, 0)

# normalized vectors: 17-bit signed, leading one of the largest magnitude at bit 15
VECTOR_LOW = -(1 << 16)
VECTOR_HIGH = (1 << 16) - 1
SQUARE_DROP = 12
PRODUCT_DROP = 12
APPLIED_DROP = 10
RHO_BITS = 22

# Respin: segments after segment 0 keep the previous reference below this cross-power level
REVISIONS = ("base", "respin")
FADE_FLOOR = 64


def state_width(width):
    """Width of one stored average: 2W + 6 bits of sum and 8 fraction bits."""
    return 2 * width + 14


def _check_range(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{what} {value} does not fit {bits} bits")
    return value


def _saturate(value, low, high):
    return max(low, min(high, value))


def _magnitude(value):
    """One's complement magnitude, as the leading-one detectors see it."""
    return value if value >= 0 else ~value


def segment_powers(a_re, a_im, b_re, b_im):
    """P_aa, P_bb, Re C_ab and Im C_ab of one segment, with C_ab = sum a conj(b)."""
    a_re = [int(v) for v in a_re]
    a_im = [int(v) for v in a_im]
    b_re = [int(v) for v in b_re]
    b_im = [int(v) for v in b_im]
    power_a = sum(x * x + y * y for x, y in zip(a_re, a_im))
    power_b = sum(x * x + y * y for x, y in zip(b_re, b_im))
    cross_re = sum(ar * br + ai * bi for ar, ai, br, bi in zip(a_re, a_im, b_re, b_im))
    cross_im = sum(ai * br - ar * bi for ar, ai, br, bi in zip(a_re, a_im, b_re, b_im))
    return power_a, power_b, cross_re, cross_im


def average_update(state, power, shift, seed):
    """New stored average: S - round(S / 2**k) + P * 2**(8 - k), or P * 2**8 for a seed sweep.

    round() is floor(x + 1/2), which the RTL forms as S + ~(S >> k) + ~S[k-1].
    """
    if seed:
        return power << FRACTION_BITS
    if shift == 0:
        kept = 0
    else:
        kept = state - ((state >> shift) + ((state >> (shift - 1)) & 1))
    return kept + (power << (FRACTION_BITS - shift))


def cross_level(cross_re, cross_im):
    """Fade-hold level of the averaged cross-power: {leading-one position, next two bits}."""
    merged = _magnitude(cross_re) | _magnitude(cross_im)
    if merged == 0:
        return 0
    position = merged.bit_length() - 1
    mantissa = ((merged << 2) >> position) & 3
    return (position << 2) | mantissa


def normalize_column(average_a, average_b, cross_re, cross_im):
    """Branch (A >= B), zero flag and the normalized column (D', C're, C'im).

    The common shift puts the leading one of max(A, B) at bit 15; C is saturated to 17 bits.
    """
    branch = average_a >= average_b
    merged = average_a | average_b
    if merged == 0:
        return branch, True, (0, 0, 0)
    position = merged.bit_length() - 1
    diagonal = average_a if branch else average_b
    vector = [(diagonal << 15) >> position]
    for value in (cross_re, cross_im):
        vector.append(_saturate((value << 15) >> position, VECTOR_LOW, VECTOR_HIGH))
    return branch, False, tuple(vector)


def normalize_complex(value_re, value_im):
    """Zero flag and the normalized pair of a complex value (leading one at bit 15)."""
    merged = _magnitude(value_re) | _magnitude(value_im)
    if merged == 0:
        return True, (0, 0)
    position = merged.bit_length() - 1
    return False, ((value_re << 15) >> position, (value_im << 15) >> position)


def table_lookup(norm):
    """Even shift e, table index and delta of the squared norm n2' (2**18 <= n2' < 2**22)."""
    even = 1 if norm >= (1 << 20) else 0
    m = norm >> 2 if even else norm
    if m >> 19:
        index = 64 + ((m >> 13) & 63)
        delta = m & 0x1FFF
    else:
        index = (m >> 12) & 63
        delta = (m & 0xFFF) << 1
    return even, index, delta


def reciprocal_root(norm):
    """Even shift e and Y, about 2**15 / sqrt(n2' / 2**(20 + 2e)), in [2**15, 2**16)."""
    even, index, delta = table_lookup(norm)
    level, slope = RSQRT_TABLE[index]
    return even, (slope * delta + (level << 15)) >> 16


def unit_scale(vector):
    """The shared normalizer: each component times 1/|vector|, in Q1.15, saturated."""
    norm = sum((v * v) >> SQUARE_DROP for v in vector)
    if not (1 << 18) <= norm < (1 << 22):
        raise ValueError(f"squared norm {norm} out of the normalizer's range")
    even, scale = reciprocal_root(norm)
    results = []
    for v in vector:
        product = v * scale + (1 << (15 + even))
        results.append(_saturate(product >> (16 + even), -WEIGHT_LIMIT, WEIGHT_LIMIT))
    return tuple(results)


def applied_weights(reference, weights):
    """W = ref * w for each channel, rounded to 17 bits."""
    ref_re, ref_im = reference
    applied = []
    for w_re, w_im in weights:
        re = (((ref_re * w_re) >> APPLIED_DROP) - ((ref_im * w_im) >> APPLIED_DROP) + 16) >> 5
        im = (((ref_re * w_im) >> APPLIED_DROP) + ((ref_im * w_re) >> APPLIED_DROP) + 16) >> 5
        applied.append((re, im))
    return tuple(applied)


def inner_product(applied, branch, vector):
    """rho = <W_(s-1), col_s> from the unnormalized column (D', C'), as the pool multipliers form it."""
    weight_a, weight_b = applied
    first, second = (weight_a, weight_b) if branch else (weight_b, weight_a)
    diagonal, cross_re, cross_im = vector
    sign = 1 if branch else -1
    rho_re = ((diagonal * first[0]) >> PRODUCT_DROP) + ((cross_re * second[0]) >> PRODUCT_DROP) \
        + sign * ((cross_im * second[1]) >> PRODUCT_DROP)
    rho_im = ((diagonal * first[1]) >> PRODUCT_DROP) + ((cross_re * second[1]) >> PRODUCT_DROP) \
        - sign * ((cross_im * second[0]) >> PRODUCT_DROP)
    return _check_range(rho_re, RHO_BITS, "rho_re"), _check_range(rho_im, RHO_BITS, "rho_im")


def jones_weights(branch, zero, vector):
    """(w_a, w_b) of the column with the larger diagonal: (A, C) or (conj C, B), normalized."""
    if zero:
        return (0, 0), (0, 0)
    diagonal, cross_re, cross_im = unit_scale(vector)
    if branch:
        return (diagonal, 0), (cross_re, cross_im)
    return (cross_re, -cross_im), (diagonal, 0)


class Estimator:
    """Averages of every segment across sweeps, and the per-sweep weights and phase references.

    process_sweep(a_re, a_im, b_re, b_im, seed, valid, avg_shift) takes one sweep's local
    spectra as integer arrays indexed [segment][word] (32 x 32, any word order within a
    segment), the sweep's tag bits and the averaging weight 2**-avg_shift (avg_shift 0..8;
    larger values act as 8). It returns None for an invalid sweep, which changes nothing,
    and otherwise a list of 32 tuples (w_a, w_b, ref), each a (re, im) pair of Q1.15 integers.
    After each valid sweep, cross_levels holds the fade-hold level of each segment, and
    fade_holds the segments whose reference the respin's floor held (always empty in the base).
    """

    def __init__(self, width=16, revision="base"):
        if not 12 <= width <= 16:
            raise ValueError("SAMPLE_WIDTH must be 12 to 16")
        if revision not in REVISIONS:
            raise ValueError(f"revision must be one of {REVISIONS}")
        self.width = width
        self.revision = revision
        self.averages = [None] * SEGMENTS
        self.cross_levels = [0] * SEGMENTS
        self.fade_holds = []

    def process_sweep(self, a_re, a_im, b_re, b_im, seed, valid, avg_shift):
        if not valid:
            return None
        shift = 0 if seed else min(int(avg_shift), MAX_SHIFT)
        limit = 1 << (self.width - 1)
        results = []
        reference = REFERENCE_START
        applied = None
        self.fade_holds = []
        for segment in range(SEGMENTS):
            words = (a_re[segment], a_im[segment], b_re[segment], b_im[segment])
            for channel in words:
                if len(channel) != WORDS or any(not -limit <= int(v) < limit for v in channel):
                    raise ValueError(f"segment {segment}: 32 words of {self.width} bits expected")
            if not seed and self.averages[segment] is None:
                raise ValueError(f"segment {segment}: stored average read before it was written")
            powers = segment_powers(*words)
            previous = self.averages[segment] or (0, 0, 0, 0)
            averages = tuple(_check_range(average_update(s, p, shift, seed), state_width(self.width), "average")
                             for s, p in zip(previous, powers))
            self.averages[segment] = averages
            self.cross_levels[segment] = cross_level(averages[2], averages[3])

            branch, zero, vector = normalize_column(*averages)
            weights = jones_weights(branch, zero, vector)
            if segment > 0:
                rho_zero = True
                if not zero:
                    rho_zero, rho_vector = normalize_complex(*inner_product(applied, branch, vector))
                faded = self.revision == "respin" and self.cross_levels[segment] < FADE_FLOOR
                if faded:
                    self.fade_holds.append(segment)
                if not rho_zero and not faded:
                    reference = unit_scale(rho_vector + (0,))[:2]
            results.append((weights[0], weights[1], reference))
            applied = applied_weights(reference, weights)
        return results


class EstimatorFloat:
    """The same algorithm in floating point, for the model's own test: same interface, float results.

    Weights and references are returned scaled by 2**15 so that they compare with the integers.
    """

    def __init__(self):
        self.averages = [None] * SEGMENTS

    def process_sweep(self, a_re, a_im, b_re, b_im, seed, valid, avg_shift):
        if not valid:
            return None
        weight = 1.0 if seed else 2.0 ** -min(int(avg_shift), MAX_SHIFT)
        results = []
        reference = 1.0 + 0.0j
        applied = None
        for segment in range(SEGMENTS):
            a = [complex(int(r), int(i)) for r, i in zip(a_re[segment], a_im[segment])]
            b = [complex(int(r), int(i)) for r, i in zip(b_re[segment], b_im[segment])]
            powers = (sum(abs(x) ** 2 for x in a), sum(abs(x) ** 2 for x in b),
                      sum(x * y.conjugate() for x, y in zip(a, b)))
            previous = self.averages[segment] if self.averages[segment] and not seed else powers
            averages = tuple(s + (p - s) * weight for s, p in zip(previous, powers))
            self.averages[segment] = averages
            power_a, power_b, cross = averages
            column = (power_a, cross) if power_a >= power_b else (cross.conjugate(), power_b)
            norm = math.sqrt(abs(column[0]) ** 2 + abs(column[1]) ** 2)
            weights = (column[0] / norm, column[1] / norm) if norm > 0 else (0j, 0j)
            if segment > 0:
                rho = applied[0] * weights[0].conjugate() + applied[1] * weights[1].conjugate()
                if abs(rho) > 0:
                    reference = rho / abs(rho)
            applied = (reference * weights[0], reference * weights[1])
            results.append(tuple((v.real * 32768, v.imag * 32768) for v in (complex(weights[0]),
                                                                            complex(weights[1]), reference)))
        return results
