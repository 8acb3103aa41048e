"""Float reference tests of the resampler model."""

import sys

import numpy as np

from model import resampler

WIDTH = 16
LENGTH = 2048
AMPLITUDE = 0.9

# Largest error against the ideal grid signal, in full scale, by grid frequency
# in cycles a sample. Cubic Lagrange interpolation error grows with the fourth
# power of frequency and dominates from about 0.05 up.
TONE_LIMITS = {0.02: 1.5e-4, 0.05: 4.0e-4, 0.1: 4.0e-3}
COEFFICIENT_LIMIT = 3.0e-4


def lagrange(u):
    """Float cubic Lagrange weights for the taps x[k+1], x[k], x[k-1], x[k-2] at k - 1 + u."""
    return np.stack([
        (u + 1) * u * (u - 1) / 6,
        -(u + 1) * u * (u - 2) / 2,
        (u + 1) * (u - 1) * (u - 2) / 2,
        -u * (u - 1) * (u - 2) / 6,
    ], axis=-1)


def sweep_deviation(n):
    """Delay of grid point n behind its sample, 1.5 samples at the start of the sweep and 14.5 at its end."""
    return 1.5 + 6.5 * (1.0 - np.cos(np.pi * n / LENGTH))


def grid_of_sample(t):
    """Grid coordinate g of sample time t, from g - D(g) = t, by fixed-point iteration."""
    g = np.asarray(t, dtype=float)
    for _ in range(60):
        g = t + sweep_deviation(g)
    return g


def tone_error(frequency, misalignment=0.0):
    """Largest error of the resampled chirps against the ideal tones on the grid, in full scale.

    Channel a carries a cosine and channel b a sine of the same chirp.
    """
    n = np.arange(LENGTH + 24)
    angle = 2 * np.pi * frequency * grid_of_sample(n) + 0.3
    ideal_angle = 2 * np.pi * frequency * n + 0.3
    inputs = []
    for wave in (np.cos(angle), np.sin(angle)):
        inputs.append(np.clip(np.round(AMPLITUDE * wave * 8192), -8192, 8191).astype(np.int64))

    fixed = np.round((sweep_deviation(n) + misalignment) * 65536).astype(np.int64)
    delay = fixed >> 16
    phase = fixed & 0xFFFF
    outputs = resampler.resample(inputs[0], inputs[1], phase, delay, WIDTH)

    inside = slice(20, LENGTH)
    scale = float(1 << (WIDTH - 1))
    errors = []
    for output, wave in zip(outputs, (np.cos(ideal_angle), np.sin(ideal_angle))):
        errors.append(np.max(np.abs(output[inside] / scale - AMPLITUDE * wave[inside])))
    return max(errors)


def test_tone_on_linear_grid():
    for frequency, limit in TONE_LIMITS.items():
        error = tone_error(frequency)
        print(f"tone {frequency} cycles a sample: largest error {error:.2e} of full scale, limit {limit:.1e}")
        assert error <= limit


def test_misaligned_grid_fails():
    # A quarter-sample error in the grid must stand far above the limit, or
    # the comparison above could pass on a wrong delay.
    error = tone_error(0.05, misalignment=0.25)
    print(f"tone 0.05 on a grid a quarter sample off: largest error {error:.2e} of full scale")
    assert error > 10 * TONE_LIMITS[0.05]


def test_coefficients_follow_lagrange():
    phase = np.arange(1 << 16)
    fixed = resampler.coefficients(phase) * np.array([-1, 1, 1, -1]) / 2.0 ** 14
    ideal = lagrange(1.0 - phase / 65536.0)
    error = np.max(np.abs(fixed - ideal))
    print(f"coefficients against Lagrange: largest error {error:.2e}, limit {COEFFICIENT_LIMIT:.1e}")
    assert error <= COEFFICIENT_LIMIT


def test_coefficient_sum_near_unity():
    total = resampler.coefficients(np.arange(1 << 16)) @ np.array([-1, 1, 1, -1])
    assert np.all(np.abs(total - (1 << 14)) <= 2)
    table = resampler.branch_table() @ np.array([-1, 1, 1, -1])
    assert np.all(table == 1 << 14)


def test_zero_phase_passes_samples():
    generator = np.random.default_rng(3)
    samples = generator.integers(-8192, 8192, 400)
    for delay in range(16):
        for width in range(12, 17):
            re, _ = resampler.resample(samples, samples, np.zeros(400), np.full(400, delay), width)
            shifted = np.zeros(400, dtype=np.int64)
            shifted[delay:] = samples[:400 - delay]
            if width >= 14:
                wanted = shifted << (width - 14)
            else:
                wanted = np.minimum((shifted + (1 << (13 - width))) >> (14 - width), (1 << (width - 1)) - 1)
            assert np.array_equal(re, wanted)


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError:
            failed += 1
            print(f"FAILED {test.__name__}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
