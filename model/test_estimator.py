"""Float reference tests of model.estimator (python3 -m unittest model.test_estimator)."""

import cmath
import math
import unittest

import numpy as np

from model import estimator_table
from model.estimator import (MAX_SHIFT, SEGMENTS, WORDS, Estimator, EstimatorFloat, average_update,
                             cross_level, normalize_column, reciprocal_root, unit_scale)
from model.estimator_rsqrt_table import RSQRT_TABLE

WIDTHS = (12, 13, 14, 15, 16)

# Largest differences from the float reference that the fixed-point path may show, in Q1.15 LSB
WEIGHT_TOLERANCE = 2.0
REFERENCE_STEP_TOLERANCE = 4.0
REFERENCE_TOLERANCE = 32.0
TABLE_TOLERANCE = 1.38


def quantize(x, width):
    limit = 1 << (width - 1)
    return np.clip(np.round(x), -limit, limit - 1).astype(np.int64)


def drifting_sweep(rng, width, levels, theta, phi):
    """Two channels from one source, with a polarization that drifts slowly along the segments."""
    limit = 1 << (width - 1)
    a = np.zeros((SEGMENTS, WORDS), dtype=complex)
    b = np.zeros((SEGMENTS, WORDS), dtype=complex)
    for segment in range(SEGMENTS):
        theta += rng.normal(0, 0.1)
        phi += rng.normal(0, 0.2)
        source = (rng.normal(size=WORDS) + 1j * rng.normal(size=WORDS)) * levels[segment] * limit
        noise = 0.01 * levels[segment] * limit
        a[segment] = np.cos(theta) * source + noise * (rng.normal(size=WORDS) + 1j * rng.normal(size=WORDS))
        b[segment] = np.sin(theta) * np.exp(1j * phi) * source \
            + noise * (rng.normal(size=WORDS) + 1j * rng.normal(size=WORDS))
    return [quantize(x, width) for x in (a.real, a.imag, b.real, b.imag)]


def constant_sweep(a_value, b_value):
    """Every word of every segment the same: a_value in channel a, b_value in channel b."""
    full = np.ones((SEGMENTS, WORDS), dtype=np.int64)
    return [full * int(a_value.real), full * int(a_value.imag), full * int(b_value.real), full * int(b_value.imag)]


class TableTest(unittest.TestCase):

    def test_generated_files_are_current(self):
        table, worst = estimator_table.build_table()
        self.assertEqual(table, RSQRT_TABLE)
        self.assertEqual(estimator_table.RTL_FILE.read_text(), estimator_table.rtl_text(table))
        self.assertEqual(estimator_table.MODEL_FILE.read_text(), estimator_table.model_text(table, worst))
        document = estimator_table.DOC_FILE.read_text()
        self.assertEqual(document, estimator_table.doc_text(document, table))

    def test_reciprocal_root_over_every_m(self):
        worst = 0.0
        for m in range(1 << 18, 1 << 20):
            even, y = reciprocal_root(m)
            self.assertEqual(even, 0)
            self.assertTrue((1 << 15) <= y < (1 << 16))
            worst = max(worst, abs(y - 2.0 ** 25 / math.sqrt(m)))
        self.assertLessEqual(worst, TABLE_TOLERANCE)

    def test_even_shift(self):
        for norm in ((1 << 20), (1 << 21) + 12345, (1 << 22) - 1):
            even, y = reciprocal_root(norm)
            self.assertEqual(even, 1)
            self.assertAlmostEqual(y / 2.0 ** 15, 1.0 / math.sqrt((norm >> 2) / 2.0 ** 20), delta=2.0 ** -14)


class AverageTest(unittest.TestCase):

    def test_rounding_of_the_kept_part(self):
        rng = np.random.default_rng(3)
        for _ in range(2000):
            state = int(rng.integers(-(1 << 45), 1 << 45))
            power = int(rng.integers(-(1 << 36), 1 << 36))
            shift = int(rng.integers(1, MAX_SHIFT + 1))
            kept = state - math.floor(state / 2 ** shift + 0.5)
            self.assertEqual(average_update(state, power, shift, False), kept + power * 2 ** (8 - shift))

    def test_seed_and_no_averaging_replace(self):
        self.assertEqual(average_update(123456789, 1000, 5, True), 1000 << 8)
        self.assertEqual(average_update(123456789, -1000, 0, False), -1000 << 8)

    def test_dead_band(self):
        # at weight 1/2 positive averages of a silent segment decay to 0 and negative ones to -1
        self.assertEqual(average_update(1, 0, 1, False), 0)
        self.assertEqual(average_update(-1, 0, 1, False), -1)

    def test_cross_level(self):
        self.assertEqual(cross_level(0, 0), 0)
        self.assertEqual(cross_level(-1, 0), 0)
        self.assertEqual(cross_level(0b1011 << 20, 0), (23 << 2) | 0b01)
        self.assertEqual(cross_level(3, -(1 << 30)), (29 << 2) | 0b11)


class WeightsTest(unittest.TestCase):

    def test_against_float(self):
        largest = [0.0, 0.0, 0.0]
        for width in WIDTHS:
            rng = np.random.default_rng(width)
            for trial in range(3):
                fixed, floating = Estimator(width), EstimatorFloat()
                levels = 2.0 ** rng.uniform(-6, -1.5, size=SEGMENTS)
                theta, phi = rng.uniform(0, 1.5), rng.uniform(-3, 3)
                for sweep in range(5):
                    parts = drifting_sweep(rng, width, levels, theta, phi)
                    shift = int(rng.integers(0, 13))
                    exact = fixed.process_sweep(*parts, seed=sweep == 0, valid=True, avg_shift=shift)
                    approximate = floating.process_sweep(*parts, seed=sweep == 0, valid=True, avg_shift=shift)
                    previous = 0.0
                    for segment in range(SEGMENTS):
                        for channel in (0, 1):
                            for part in (0, 1):
                                difference = abs(exact[segment][channel][part] - approximate[segment][channel][part])
                                largest[0] = max(largest[0], difference)
                        reference = complex(*exact[segment][2])
                        reference_float = complex(*approximate[segment][2])
                        error = cmath.phase(reference / reference_float) * 32768
                        largest[1] = max(largest[1], abs(error - previous))
                        largest[2] = max(largest[2], abs(error), abs(abs(reference) - abs(reference_float)))
                        previous = error
        print(f"\nlargest differences from float: weights {largest[0]:.2f}, reference step {largest[1]:.2f}, "
              f"reference {largest[2]:.2f} LSB")
        self.assertLessEqual(largest[0], WEIGHT_TOLERANCE)
        self.assertLessEqual(largest[1], REFERENCE_STEP_TOLERANCE)
        self.assertLessEqual(largest[2], REFERENCE_TOLERANCE)

    def test_conjugate_column(self):
        # a = 1, b = 2j (scaled): A < B, and the column (conj C, B) adds the channels in phase
        scale = 4096
        results = Estimator(16).process_sweep(*constant_sweep(scale, 2j * scale), seed=True, valid=True,
                                              avg_shift=4)
        w_a, w_b, _ = results[0]
        self.assertEqual(w_a, (0, 14654))
        self.assertEqual(w_b, (29309, 0))
        combined = complex(*w_a) + complex(*w_b) * 2j
        self.assertAlmostEqual(abs(combined) / 32768, math.sqrt(5), delta=1e-3)
        # the plan's (C, B) would have cancelled part of channel b
        cross = 1 * (2j).conjugate()
        plain = (cross / math.sqrt(abs(cross) ** 2 + 16), 4 / math.sqrt(abs(cross) ** 2 + 16))
        self.assertAlmostEqual(abs(plain[0] + plain[1] * 2j), 1.342, delta=1e-3)

    def test_zero_cross_power_and_zero_rho(self):
        parts = constant_sweep(3000 - 1000j, 0)
        for part in (2, 3):
            parts[part][1] = 0
        for part in (0, 1):
            parts[part][1] = 0
        parts[2][1] = 2000
        results = Estimator(16).process_sweep(*parts, seed=True, valid=True, avg_shift=4)
        # segment 0 has a only, segment 1 b only: <W_0, w_1> = 0, so ref_1 keeps ref_0
        self.assertEqual(results[0][:2], ((32767, 0), (0, 0)))
        self.assertEqual(results[1][:2], ((0, 0), (32767, 0)))
        self.assertEqual(results[1][2], results[0][2])
        self.assertEqual(results[0][2], (32767, 0))

    def test_zero_segment(self):
        parts = constant_sweep(1000 + 500j, 700j)
        for part in parts:
            part[5] = 0
        results = Estimator(16).process_sweep(*parts, seed=True, valid=True, avg_shift=4)
        self.assertEqual(results[5][:2], ((0, 0), (0, 0)))
        self.assertEqual(results[5][2], results[4][2])

    def test_saturated_column(self):
        branch, zero, vector = normalize_column(1000, 10, -3000, 2500)
        self.assertTrue(branch)
        self.assertFalse(zero)
        self.assertEqual(vector, (64000, -65536, 65535))
        self.assertEqual(unit_scale(vector), (18620, -19066, 19066))


class StateTest(unittest.TestCase):

    def test_unwritten_state_is_refused(self):
        parts = constant_sweep(100, 100j)
        with self.assertRaises(ValueError):
            Estimator(16).process_sweep(*parts, seed=False, valid=True, avg_shift=4)

    def test_invalid_sweep_changes_nothing(self):
        model = Estimator(14)
        model.process_sweep(*constant_sweep(100, 100j), seed=True, valid=True, avg_shift=4)
        before = list(model.averages)
        self.assertIsNone(model.process_sweep(*constant_sweep(5000, 0), seed=False, valid=False, avg_shift=0))
        self.assertEqual(model.averages, before)

    def test_sample_range(self):
        with self.assertRaises(ValueError):
            Estimator(12).process_sweep(*constant_sweep(2048, 0), seed=True, valid=True, avg_shift=4)


if __name__ == "__main__":
    unittest.main()
