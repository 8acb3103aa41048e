"""Float reference tests of the FFT model against numpy.fft."""

import math
import sys
import unittest

import numpy as np

from model import fft

# Error of each output part against numpy.fft.fft(x) / 2048, in LSB of the output,
# for inputs whose parts stay within 0.7 of full scale, so nothing saturates.
# The floored halvings give every part a mean error of about -0.5 LSB.
PART_ERROR_LIMIT = 5.0
RMS_ERROR_LIMIT = 1.1
MEAN_ERROR = -0.5
MEAN_ERROR_TOLERANCE = 0.1
RANDOM_SWEEPS = 24
# Smallest distance of a scaled table value from a rounding boundary, in LSB, below
# which a different libm could round a table word the other way
TABLE_ROUNDING_MARGIN = 1e-4


def random_sweep(generator, width, share=0.7):
    limit = int(share * (1 << (width - 1)))
    return generator.integers(-limit, limit + 1, fft.POINTS), generator.integers(-limit, limit + 1, fft.POINTS)


def error_figures(sweeps, table, width):
    """Largest part error, rms error and mean part error of the model over (re, im) sweeps, in LSB."""
    largest = 0.0
    squares = 0.0
    total = 0.0
    count = 0
    for re, im in sweeps:
        out_re, out_im = fft.fft2048(re, im, table, width)
        error = (out_re + 1j * out_im) - np.fft.fft(re + 1j * im) / fft.POINTS
        largest = max(largest, float(np.abs(error.real).max()), float(np.abs(error.imag).max()))
        squares += float(np.sum(np.abs(error) ** 2))
        total += float(np.sum(error.real) + np.sum(error.imag))
        count += error.size
    return largest, math.sqrt(squares / count), total / (2 * count)


def within_limits(figures):
    largest, rms, mean = figures
    return (largest <= PART_ERROR_LIMIT and rms <= RMS_ERROR_LIMIT
            and abs(mean - MEAN_ERROR) <= MEAN_ERROR_TOLERANCE)


class TwiddleTable(unittest.TestCase):

    def test_words(self):
        table = fft.twiddle_table()
        self.assertEqual(len(table), fft.TABLE_WORDS)
        re, im = fft.table_values(table)
        self.assertEqual((int(re[0]), int(im[0])), (0, -32768))
        self.assertTrue(np.all(re <= 0) and np.all(im <= 0))
        magnitude = np.sqrt(re.astype(float) ** 2 + im.astype(float) ** 2)
        self.assertLess(float(np.abs(magnitude - 32768).max()), 1.0)

    def test_rounding_margin(self):
        index = np.arange(fft.TABLE_WORDS)
        angle = 2 * np.pi * index / fft.POINTS
        for scaled in (-32768 * np.sin(angle), -32768 * np.cos(angle)):
            fraction = scaled - np.floor(scaled)
            exact = fraction == 0
            margin = np.abs(fraction[~exact] - 0.5)
            self.assertGreater(float(margin.min()), TABLE_ROUNDING_MARGIN)

    def test_full_circle(self):
        table_re, table_im = fft.table_values(fft.twiddle_table())
        for points in fft.MULTIPLIER_POINTS:
            if points == fft.POINTS:
                quarter_re, quarter_im = table_re, table_im
            else:
                quarter_re, quarter_im = fft.constant_table(points)
            exponent = np.arange(points)
            re, im = fft.rotated_twiddle(exponent, quarter_re, quarter_im, points)
            ideal = 32768 * np.exp(-2j * np.pi * exponent / points)
            self.assertLessEqual(float(np.abs(re - ideal.real).max()), 0.5, points)
            self.assertLessEqual(float(np.abs(im - ideal.imag).max()), 0.5, points)

    def test_eighth_table(self):
        re, im = fft.constant_table(8)
        self.assertEqual([int(v) for v in re], [0, -23170])
        self.assertEqual([int(v) for v in im], [-32768, -23170])


class FloatReference(unittest.TestCase):

    def test_random_sweeps(self):
        table = fft.twiddle_table()
        for width in (12, 14, 16):
            generator = np.random.default_rng(width)
            sweeps = [random_sweep(generator, width) for _ in range(RANDOM_SWEEPS)]
            figures = error_figures(sweeps, table, width)
            self.assertTrue(within_limits(figures), (width, figures))

    def test_tone(self):
        table = fft.twiddle_table()
        index = np.arange(fft.POINTS)
        for width in (12, 16):
            amplitude = 0.9 * (1 << (width - 1))
            tone = amplitude * np.exp(2j * np.pi * 100.3 * index / fft.POINTS)
            re = np.round(tone.real).astype(np.int64)
            im = np.round(tone.imag).astype(np.int64)
            largest, rms, _ = error_figures([(re, im)], table, width)
            self.assertLessEqual(largest, PART_ERROR_LIMIT)
            self.assertLessEqual(rms, RMS_ERROR_LIMIT)

    def test_corrupt_table_is_caught(self):
        # One word with bit 12 of its real part flipped (an error of 1/8), and every word
        # with its two parts swapped. A flip of bit 8 in one word stays within the limits.
        generator = np.random.default_rng(3)
        sweeps = [random_sweep(generator, 16) for _ in range(4)]
        flipped = fft.twiddle_table()
        flipped[300] ^= 0x1000
        swapped = [((word & 0xFFFF) << 16) | (word >> 16) for word in fft.twiddle_table()]
        for table in (flipped, swapped):
            self.assertFalse(within_limits(error_figures(sweeps, table, 16)))

    def test_no_saturation_below_limit(self):
        generator = np.random.default_rng(11)
        re, im = random_sweep(generator, 16)
        _, _, stages = fft.fft2048_stages(re, im, fft.twiddle_table(), 16)
        self.assertEqual(sum(sum(stage[3]) for stage in stages), 0)


class Saturation(unittest.TestCase):

    def test_overdriven_tone(self):
        width = 16
        full_scale = 1 << (width - 1)
        index = np.arange(fft.POINTS)
        angle = 2 * np.pi * 341 * index / fft.POINTS
        re = np.clip(np.round(1.41 * (full_scale - 1) * np.cos(angle)), -full_scale, full_scale - 1).astype(np.int64)
        im = np.clip(np.round(1.41 * (full_scale - 1) * np.sin(angle)), -full_scale, full_scale - 1).astype(np.int64)
        out_re, out_im, stages = fft.fft2048_stages(re, im, fft.twiddle_table(), width)
        clipped = {name: counts for name, _, _, counts in stages if sum(counts)}
        self.assertEqual(sorted(clipped), sorted(f"twiddle{points}" for points in fft.MULTIPLIER_POINTS))
        for values in (out_re, out_im):
            self.assertGreaterEqual(int(values.min()), -full_scale)
            self.assertLess(int(values.max()), full_scale)


class Arguments(unittest.TestCase):

    def test_width_range(self):
        zeros = np.zeros(fft.POINTS, dtype=np.int64)
        for width in (11, 17):
            with self.assertRaises(ValueError):
                fft.fft2048(zeros, zeros, fft.twiddle_table(), width)

    def test_input_range(self):
        zeros = np.zeros(fft.POINTS, dtype=np.int64)
        wide = zeros.copy()
        wide[5] = 1 << 11
        with self.assertRaises(ValueError):
            fft.fft2048(wide, zeros, fft.twiddle_table(), 12)

    def test_pairs(self):
        re = np.arange(fft.POINTS, dtype=np.int64)
        im = -re
        z_re, z_im, y_re, y_im = fft.reorder_pairs(re, im)
        self.assertEqual((int(z_re[0]), int(y_re[0])), (0, 0))
        self.assertEqual((int(z_re[1]), int(y_re[1]), int(y_im[1])), (1, 2047, -2047))
        self.assertEqual((int(z_re[1023]), int(y_re[1023])), (1023, 1025))


if __name__ == "__main__":
    sys.exit(unittest.main())
