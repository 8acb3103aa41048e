"""Float reference tests of model.unpack and model.ifft32 (python3 -m unittest)."""

import math
import unittest

import numpy as np

from model.ifft32 import (HALF_SQRT2, OUTPUT_ORDER, TWIDDLE_COS, TWIDDLE_SIN,
                          ifft32_segments, ifft32_stream, twiddle_exponent)
from model.unpack import WINDOW, unpack_window

WIDTHS = (12, 13, 14, 15, 16)


def hann(m):
    return 0.5 - 0.5 * math.cos(2 * math.pi * m / 32)


def random_bins(rng, width, scale, count):
    limit = int(scale * (1 << (width - 1)))
    return (rng.integers(-limit, limit, size=count, dtype=np.int64),
            rng.integers(-limit, limit, size=count, dtype=np.int64))


def clipped_float_ifft(x, width):
    """Radix-2^2 inverse FFT in floating point, clipped where the RTL saturates."""
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))

    def clip(v):
        return np.clip(v.real, low, high) + 1j * np.clip(v.imag, low, high)

    def butterfly(v, span, rotate_bit):
        out = np.empty_like(v)
        for first in range(32):
            if first & span:
                continue
            a = v[:, first]
            b = v[:, first + span]
            if rotate_bit and (first + span) & rotate_bit:
                b = 1j * b
            out[:, first] = clip((a + b) / 2)
            out[:, first + span] = clip((a - b) / 2)
        return out

    v = np.array(x, dtype=complex).reshape(-1, 32)
    v = butterfly(v, 16, 0)
    v = butterfly(v, 8, 16)
    v = v * np.exp(2j * np.pi * np.array([twiddle_exponent(p) for p in range(32)]) / 32)
    v = butterfly(v, 4, 0)
    v = butterfly(v, 2, 4)
    v = v * np.array([np.exp(1j * np.pi / 4) if p & 1 and p & 4 else 1 for p in range(32)])
    v = butterfly(v, 1, 2)
    out = np.empty_like(v)
    out[:, np.array(OUTPUT_ORDER)] = v
    return out


class Tables(unittest.TestCase):

    def test_window(self):
        self.assertEqual(len(WINDOW), 32)
        for m, value in enumerate(WINDOW):
            self.assertEqual(value, round(32768 * hann(m)))

    def test_twiddles(self):
        exponents = {twiddle_exponent(p) for p in range(32)}
        expected = {n * factor for n in range(8) for factor in range(4)}
        self.assertEqual(exponents, expected)
        for e in range(22):
            self.assertEqual(TWIDDLE_COS[e], round(32768 * math.cos(2 * math.pi * e / 32)))
            self.assertEqual(TWIDDLE_SIN[e], round(32768 * math.sin(2 * math.pi * e / 32)))
        self.assertEqual(HALF_SQRT2, round(65536 / math.sqrt(2)))

    def test_output_order(self):
        self.assertEqual(sorted(OUTPUT_ORDER), list(range(32)))
        self.assertEqual(OUTPUT_ORDER[:4], (0, 16, 8, 24))


class Unpack(unittest.TestCase):

    def reference(self, z_re, z_im):
        z = z_re + 1j * z_im
        k = np.arange(1024)
        y = z[(2048 - k) % 2048]
        w = np.array([hann(m % 32) for m in k])
        return w * (z[k] + np.conj(y)) / 2, w * (z[k] - np.conj(y)) / 2j

    def test_random_against_float(self):
        rng = np.random.default_rng(11)
        for width in WIDTHS:
            z_re, z_im = random_bins(rng, width, 0.99, 2048)
            a_re, a_im, b_re, b_im = unpack_window(z_re, z_im, width)
            a, b = self.reference(z_re, z_im)
            # one rounding plus the Q15 window error of at most 2**(width-17)
            bound = 0.5 + 2.0 ** (width - 17)
            for got, want in ((a_re, a.real), (a_im, a.imag), (b_re, b.real), (b_im, b.imag)):
                self.assertLessEqual(np.abs(got - want).max(), bound)

    def test_separates_real_channels(self):
        rng = np.random.default_rng(12)
        width = 16
        channel_a = rng.normal(0, 3000, 2048)
        channel_b = rng.normal(0, 3000, 2048)
        spectrum = np.fft.fft(channel_a + 1j * channel_b) / 64
        z_re = np.round(spectrum.real).astype(np.int64)
        z_im = np.round(spectrum.imag).astype(np.int64)
        a_re, a_im, b_re, b_im = unpack_window(z_re, z_im, width)
        w = np.array([hann(k % 32) for k in range(1024)])
        want_a = w * np.fft.fft(channel_a)[:1024] / 64
        want_b = w * np.fft.fft(channel_b)[:1024] / 64
        # the bins were rounded once before the unpack and once after it
        self.assertLessEqual(np.abs(a_re + 1j * a_im - want_a).max(), 1.5)
        self.assertLessEqual(np.abs(b_re + 1j * b_im - want_b).max(), 1.5)

    def test_full_scale_saturates(self):
        for width in WIDTHS:
            low = -(1 << (width - 1))
            high = (1 << (width - 1)) - 1
            z_re = np.full(2048, low, dtype=np.int64)
            z_im = np.full(2048, high, dtype=np.int64)
            z_re[1024:] = high
            z_im[1024:] = low
            z_re[0] = low
            a_re, a_im, b_re, b_im = unpack_window(z_re, z_im, width)
            # bin 16 has a window of exactly 1, so a_im and b_im hit the limit
            self.assertEqual(a_im[16], high)
            self.assertEqual(b_im[16], high)
            self.assertEqual(a_re[16], 0)
            self.assertEqual(b_re[16], 0)
            for part in (a_re, a_im, b_re, b_im):
                self.assertGreaterEqual(part.min(), low)
                self.assertLessEqual(part.max(), high)
            self.assertTrue(np.all(a_re[::32] == 0))

    def test_rounds_half_up(self):
        # bin 16 has a window of exactly 1, so a sum of +-1 gives +-0.5
        z_re = np.zeros(2048, dtype=np.int64)
        z_im = np.zeros(2048, dtype=np.int64)
        z_re[16] = 1
        z_re[48] = -1
        a_re, a_im, b_re, b_im = unpack_window(z_re, z_im, 16)
        self.assertEqual(a_re[16], 1)
        self.assertEqual(a_re[48], 0)
        self.assertEqual(b_im[16], 0)
        self.assertEqual(b_im[48], 1)

    def test_rejects_bad_input(self):
        with self.assertRaises(ValueError):
            unpack_window(np.zeros(2048), np.full(2048, 1 << 15), 16)
        with self.assertRaises(ValueError):
            unpack_window(np.zeros(1024), np.zeros(1024), 16)


class InverseFft(unittest.TestCase):

    def test_random_against_float(self):
        rng = np.random.default_rng(21)
        for width in WIDTHS:
            x_re, x_im = random_bins(rng, width, 0.5, 1024)
            out_re, out_im = ifft32_segments(x_re, x_im, width)
            want = np.fft.ifft((x_re + 1j * x_im).reshape(32, 32), axis=1)
            error = np.abs(out_re + 1j * out_im - want)
            # five roundings of half an LSB each, each halved by the stages after it
            self.assertLessEqual(error.max(), 3.0)
            self.assertLess(abs(np.mean(out_re - want.real)), 0.6)

    def test_rounds_half_up(self):
        # 16 at bin 0 halves to 8, 4, 2, 1 and then 0.5, which rounds up to 1
        # in every output, while the idle words stay 0
        x_re = np.zeros((32, 32), dtype=np.int64)
        x_im = np.zeros((32, 32), dtype=np.int64)
        x_re[:, 0] = 16
        out_re, out_im = ifft32_segments(x_re, x_im, 16)
        self.assertTrue(np.all(out_re == 1))
        self.assertTrue(np.all(out_im == 0))

    def test_single_bins(self):
        width = 16
        for m in range(32):
            x_re = np.zeros((32, 32), dtype=np.int64)
            x_im = np.zeros((32, 32), dtype=np.int64)
            x_re[:, m] = 16384
            out_re, out_im = ifft32_segments(x_re, x_im, width)
            n = np.arange(32)
            want = 16384 / 32 * np.exp(2j * np.pi * m * n / 32)
            self.assertLessEqual(np.abs(out_re[0] + 1j * out_im[0] - want).max(), 2.0)

    def test_full_scale_saturates(self):
        for width in WIDTHS:
            high = (1 << (width - 1)) - 1
            low = -(1 << (width - 1))
            corners = np.array([high, low])
            rng = np.random.default_rng(width)
            x_re = corners[rng.integers(0, 2, 1024)]
            x_im = corners[rng.integers(0, 2, 1024)]
            x_re[:32] = low
            x_im[:32] = low
            out_re, out_im = ifft32_segments(x_re, x_im, width)
            want = clipped_float_ifft(x_re + 1j * x_im, width)
            for part in (out_re, out_im):
                self.assertGreaterEqual(part.min(), low)
                self.assertLessEqual(part.max(), high)
            # clipping is non-expansive, so the rounding bound still holds
            self.assertLessEqual(np.abs(out_re + 1j * out_im - want).max(), 3.0)
            self.assertEqual(out_re[0, 0], low)
            self.assertEqual(out_im[0, 0], low)

    def test_clipped_float_matches_numpy(self):
        rng = np.random.default_rng(23)
        x_re, x_im = random_bins(rng, 16, 0.5, 1024)
        x = x_re + 1j * x_im
        want = np.fft.ifft(x.reshape(32, 32), axis=1)
        self.assertLess(np.abs(clipped_float_ifft(x, 16) - want).max(), 1e-9)

    def test_stream_order(self):
        rng = np.random.default_rng(22)
        x_re, x_im = random_bins(rng, 16, 0.5, 1024)
        out_re, out_im = ifft32_segments(x_re, x_im, 16)
        stream_re, stream_im = ifft32_stream(x_re, x_im, 16)
        for p, n in enumerate(OUTPUT_ORDER):
            self.assertTrue(np.array_equal(stream_re[:, p], out_re[:, n]))
            self.assertTrue(np.array_equal(stream_im[:, p], out_im[:, n]))


if __name__ == "__main__":
    unittest.main()
