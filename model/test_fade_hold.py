"""Fade hold of the respin in model.estimator (python3 -m unittest model.test_fade_hold)."""

import unittest

import numpy as np

from model import fft, ofdr_model
from model.estimator import (FADE_FLOOR, SEGMENTS, WORDS, Estimator, average_update, cross_level,
                             segment_powers)

WIDTH = 16
LIMIT = 1 << (WIDTH - 1)


def random_sweep(rng, scale=0.2):
    """Local spectra of a lit sweep: both channels carry one source with a random polarization."""
    parts = np.zeros((4, SEGMENTS, WORDS), dtype=np.int64)
    for segment in range(SEGMENTS):
        source = (rng.normal(size=WORDS) + 1j * rng.normal(size=WORDS)) * scale * LIMIT
        turn = np.exp(1j * rng.uniform(0, 2 * np.pi))
        a = source * np.cos(0.6)
        b = source * np.sin(0.6) * turn
        parts[:, segment] = np.clip(np.round([a.real, a.imag, b.real, b.imag]), -LIMIT, LIMIT - 1)
    return parts


def set_constant(parts, segment, a, b):
    """Every word of a segment set to a in channel a and b in channel b."""
    parts[:, segment] = np.array([[a.real], [a.imag], [b.real], [b.imag]], dtype=np.int64)


def process(estimator, parts, seed=True, avg_shift=4):
    return estimator.process_sweep(*parts, seed=seed, valid=True, avg_shift=avg_shift)


class FadeHoldTest(unittest.TestCase):

    def test_floor_from_the_stored_averages(self):
        self.assertLess(cross_level(-65536, 0), FADE_FLOOR)
        self.assertLess(cross_level(65535, -65536), FADE_FLOOR)
        self.assertGreaterEqual(cross_level(-65537, 0), FADE_FLOOR)
        self.assertGreaterEqual(cross_level(0, 65536), FADE_FLOOR)
        self.assertEqual(FADE_FLOOR, 64)

    def test_base_revision_never_holds(self):
        rng = np.random.default_rng(11)
        parts = random_sweep(rng)
        set_constant(parts, 5, 2, 2)
        set_constant(parts, 6, 0, 0)
        default, base = Estimator(WIDTH), Estimator(WIDTH, revision="base")
        self.assertEqual(process(default, parts), process(base, parts))
        self.assertEqual(default.fade_holds, [])
        self.assertEqual(base.fade_holds, [])

    def test_faint_segment_held_and_floor_boundary(self):
        rng = np.random.default_rng(12)
        parts = random_sweep(rng)
        set_constant(parts, 5, 2, 2)
        set_constant(parts, 9, 3, 3)
        base, respin = Estimator(WIDTH), Estimator(WIDTH, revision="respin")
        expected, results = process(base, parts), process(respin, parts)

        self.assertEqual(respin.cross_levels[5], 60)
        self.assertEqual(respin.cross_levels[9], 64)
        self.assertEqual(respin.fade_holds, [5])
        self.assertEqual(results[5][2], results[4][2])
        self.assertNotEqual(expected[5][2], expected[4][2])
        for segment in range(SEGMENTS):
            self.assertEqual(results[segment][:2], expected[segment][:2], "weights do not depend on the rule")
        for segment in range(5):
            self.assertEqual(results[segment], expected[segment])
        self.assertNotEqual([r[2] for r in results[6:]], [r[2] for r in expected[6:]])

    def test_segment_zero_takes_the_start_value(self):
        rng = np.random.default_rng(13)
        parts = random_sweep(rng)
        set_constant(parts, 0, 0, 0)
        respin = Estimator(WIDTH, revision="respin")
        results = process(respin, parts)
        self.assertEqual(respin.cross_levels[0], 0)
        self.assertEqual(results[0][2], (32767, 0))
        self.assertEqual(respin.fade_holds, [])

    def test_dark_segments_held_in_the_seed_sweep(self):
        rng = np.random.default_rng(14)
        parts = random_sweep(rng)
        for segment in (3, 4, 31):
            set_constant(parts, segment, 0, 0)
        respin = Estimator(WIDTH, revision="respin")
        results = process(respin, parts, seed=True)
        self.assertEqual(respin.fade_holds, [3, 4, 31])
        self.assertEqual(results[3][2], results[2][2])
        self.assertEqual(results[4][2], results[2][2])
        self.assertEqual(results[31][2], results[30][2])

    def test_hold_follows_the_averages(self):
        rng = np.random.default_rng(15)
        lit = random_sweep(rng)
        set_constant(lit, 7, 8, 8)
        dark = lit.copy()
        set_constant(dark, 7, 0, 0)
        respin = Estimator(WIDTH, revision="respin")
        process(respin, lit, seed=True)
        self.assertEqual(respin.cross_levels[7], 76)

        # The averages of segment 7 decay by 15/16 a dark sweep at AVG_SHIFT 4, and rise again
        # by the lit sums over 16 once it is lit
        power = segment_powers(*lit[:, 7])[2]
        state = power << 8
        changes = []
        for sweep in range(1, 80):
            parts, sums = (dark, 0) if sweep < 60 else (lit, power)
            state = average_update(state, sums, 4, False)
            process(respin, parts, seed=False, avg_shift=4)
            held = 7 in respin.fade_holds
            self.assertEqual(held, cross_level(state, 0) < FADE_FLOOR, f"sweep {sweep}")
            if not changes or changes[-1][1] != held:
                changes.append((sweep, held))
        self.assertEqual(changes, [(1, False), (33, True), (61, False)])

    def test_dark_sweeps_stay_under_the_floor(self):
        # White noise on the 14-bit inputs, through the FFT, the window and the inverse FFTs
        table = fft.twiddle_table()
        for seed in (1, 2, 3):
            rng = np.random.default_rng(seed)
            for sigma in (0, 1, 4, 16, 64):
                re = np.round(rng.normal(0, sigma, 2048)).astype(np.int64) << (WIDTH - 14)
                im = np.round(rng.normal(0, sigma, 2048)).astype(np.int64) << (WIDTH - 14)
                a, b = ofdr_model.local_spectra(re, im, table, WIDTH)
                respin = Estimator(WIDTH, revision="respin")
                respin.process_sweep(a[0], a[1], b[0], b[1], seed=True, valid=True, avg_shift=4)
                self.assertLessEqual(max(respin.cross_levels), 52, f"seed {seed}, noise {sigma} LSB")
                self.assertEqual(respin.fade_holds, list(range(1, SEGMENTS)))

    def test_revision_switch(self):
        with self.assertRaises(ValueError):
            Estimator(WIDTH, revision="B")
        self.assertEqual(ofdr_model.Datapath(WIDTH).estimator.revision, "base")
        self.assertEqual(ofdr_model.Datapath(WIDTH, "respin").estimator.revision, "respin")


if __name__ == "__main__":
    unittest.main()
