"""Float reference test of the whole datapath model (python3 -m unittest model.test_model)."""

import math
import unittest

import numpy as np

from model import combiner, make_cases, ofdr_model

WIDTHS = (12, 14, 16)

# Errors of the bit-accurate chain against the float chain, in LSB of the
# output word at W = 16; each bit less of SAMPLE_WIDTH doubles them. Most of
# the error is the FFT's floored halvings, about one LSB in every bin.
#
# The phase reference of a segment chains through every segment before it.
# Through a faded segment (noise of a few LSB) rho is decided by rounding, so
# the float and integer references part by an arbitrary rotation from there
# on. Segments are therefore compared after removing their common rotation,
# the rotation step is compared only between two strong segments, and the
# whole sweep is compared as it stands only on a fiber with no faded segment.
ROTATED_RMS_LIMIT = 1.8
ROTATED_WORD_LIMIT = 6.0
STRONG_POWER = 2000.0
ROTATION_STEP_LIMIT = 0.03
DENSE_RMS_LIMIT = 2.5
DENSE_WORD_LIMIT = 8.0
# A weight's error follows the noise of the segment's power P (in LSB
# squared over its 32 words), about 1.5 / sqrt(P). Below about 1,000 the
# segment is mostly rounding noise and the column choice can flip, which
# changes the weights of a segment but not what they apply to a rank-one
# segment, so only segments above WEIGHT_POWER are held to the bound.
WEIGHT_NOISE = 3.0
WEIGHT_POWER = 1000.0
WEIGHT_SEGMENT_LIMIT = 1


def lagrange_weights(fraction):
    """Cubic Lagrange weights of the taps x[k+1], x[k], x[k-1], x[k-2] at the point k - fraction."""
    f = np.asarray(fraction, dtype=np.float64)
    return np.stack([
        -f * (1 - f) * (2 - f) / 6,
        (1 + f) * (1 - f) * (2 - f) / 2,
        (1 + f) * f * (2 - f) / 2,
        -(1 + f) * f * (1 - f) / 6,
    ], axis=-1)


def float_resample(samples, phase, delay):
    """Each channel at the position m - delay[m] - phase[m]/65536, in full scale, zero outside the trace."""
    samples = np.asarray(samples, dtype=np.float64) / 8192.0
    padded = np.concatenate([np.zeros(24), samples, np.zeros(2)])
    m = np.arange(len(samples))
    k = m - np.asarray(delay) + 24
    weights = lagrange_weights(np.asarray(phase) / 65536.0)
    taps = np.stack([padded[k + 1], padded[k], padded[k - 1], padded[k - 2]], axis=-1)
    return np.sum(weights * taps, axis=-1)


def hann():
    m = np.arange(32)
    return 0.5 - 0.5 * np.cos(2 * np.pi * m / 32)


def float_spectra(re, im):
    """Local spectra (a, b) of one sweep in full scale, each [segment][index] complex."""
    z = np.fft.fft(re + 1j * im) / 2048
    k = np.arange(1024)
    partner = np.conj(z[(2048 - k) % 2048])
    window = np.tile(hann(), 32)
    x_a = window * (z[k] + partner) / 2
    x_b = window * (z[k] - partner) / 2j
    return np.fft.ifft(x_a.reshape(32, 32), axis=1), np.fft.ifft(x_b.reshape(32, 32), axis=1)


class FloatEstimator:
    """Averages, Jones weights and phase references in floating point, on float spectra."""

    def __init__(self):
        self.averages = None

    def sweep(self, a, b, seed, avg_shift):
        powers = np.stack([np.sum(np.abs(a) ** 2, axis=1), np.sum(np.abs(b) ** 2, axis=1),
                           np.sum(a * np.conj(b), axis=1)], axis=1)
        if seed or self.averages is None:
            self.averages = powers
        else:
            self.averages = self.averages + (powers - self.averages) * 2.0 ** -min(avg_shift, 8)
        results = []
        reference = 1.0 + 0j
        applied = None
        for segment in range(32):
            power_a, power_b, cross = self.averages[segment]
            power_a, power_b = power_a.real, power_b.real
            column = (power_a, cross) if power_a >= power_b else (np.conj(cross), power_b)
            norm = math.sqrt(abs(column[0]) ** 2 + abs(column[1]) ** 2)
            weights = (column[0] / norm, column[1] / norm) if norm > 0 else (0j, 0j)
            if segment > 0:
                rho = applied[0] * np.conj(weights[0]) + applied[1] * np.conj(weights[1])
                if abs(rho) > 0:
                    reference = rho / abs(rho)
            applied = (reference * weights[0], reference * weights[1])
            results.append((weights, reference))
        return results


def float_sweep(estimator, re, im, seed, avg_shift):
    """Combined output of one sweep in full scale, [segment][index], with the estimator's results."""
    a, b = float_spectra(re, im)
    results = estimator.sweep(a, b, seed, avg_shift)
    out = np.empty((32, 32), dtype=np.complex128)
    for segment, ((w_a, w_b), reference) in enumerate(results):
        out[segment] = reference * (w_a * a[segment] + w_b * b[segment])
    return out, results


def chain(scenario, width):
    """Integer and float results of every valid sweep of the scenario's first segment."""
    pins, (enable, avg_shift, table) = make_cases.segment_model_inputs(scenario.segments[0], 0)
    sweeps, _, _ = ofdr_model.run(pins, enable, avg_shift, table, make_cases.tables(), width)
    held = ofdr_model.registered(pins)
    float_a = float_resample(held["sample_a"], held["phase"], held["delay"])
    float_b = float_resample(held["sample_b"], held["phase"], held["delay"])
    estimator = FloatEstimator()
    pairs = []
    for result in sweeps:
        start = result.frame.start
        window = slice(start, start + ofdr_model.FRAME_LENGTH)
        seed = bool(result.frame.tag & ofdr_model.TAG_SEED)
        expected, float_results = float_sweep(estimator, float_a[window], float_b[window], seed,
                                              result.frame.avg_shift)
        got = ofdr_model.words_to_complex(result.words).reshape(32, 32)
        pairs.append((result, got, expected * 32768.0, float_results))
    return pairs


def single_reflector_scenario(position, amplitude=0.9):
    """Back-to-back sweeps of one reflector with a fixed polarization state."""
    scenario = make_cases.Scenario("single", 5, 3, make_cases.LEAD + 3 * make_cases.PERIOD + 32)
    fiber = scenario.fiber
    fiber.position = np.array([position])
    fiber.amplitude = np.array([1.0])
    fiber.phase = np.array([0.4])
    fiber.turn_rate = 0.0
    fiber.ellipticity_rate = 0.0
    fiber.turn_offset = 0.6
    fiber.scale = amplitude * make_cases.SAMPLE_LIMIT
    make_cases.back_to_back(scenario, 3)
    return scenario


def dense_scenario():
    """Two reflectors near the middle of every segment, so that no segment fades."""
    scenario = make_cases.Scenario("dense", 23, 3, make_cases.LEAD + 4 * make_cases.PERIOD + 32)
    rng = np.random.default_rng(23)
    fiber = scenario.fiber
    fiber.position = np.repeat(np.arange(32) * 32 + 16.0, 2) + rng.uniform(-5.0, 5.0, size=64)
    fiber.amplitude = rng.uniform(0.7, 1.2, size=64)
    fiber.phase = rng.uniform(0.0, 2 * math.pi, size=64)
    make_cases.back_to_back(scenario, 4)
    return scenario


def rotation(got, expected):
    """Unit phasor that best turns the float segment onto the integer one."""
    inner = np.vdot(expected, got)
    return inner / abs(inner) if abs(inner) > 0 else 1.0


def segment_power(result, segment):
    a, b = result.spectra
    return float(np.sum(a[0][segment] ** 2 + a[1][segment] ** 2 + b[0][segment] ** 2 + b[1][segment] ** 2))


class WholeChain(unittest.TestCase):

    def check_rotated(self, pairs, width, label):
        scale = 2.0 ** (16 - width)
        for result, got, expected, _ in pairs:
            for segment in range(32):
                error = got[segment] - expected[segment] * rotation(got[segment], expected[segment])
                rms = float(np.sqrt(np.mean(np.abs(error) ** 2)))
                largest = float(max(np.abs(error.real).max(), np.abs(error.imag).max()))
                with self.subTest(run=label, width=width, sweep=result.frame.start, segment=segment):
                    self.assertLess(rms, ROTATED_RMS_LIMIT * scale)
                    self.assertLess(largest, ROTATED_WORD_LIMIT * scale)

    def test_workload_segments(self):
        for width in WIDTHS:
            self.check_rotated(chain(make_cases.workload(), width), width, "workload")

    def test_reference_steps(self):
        for result, got, expected, _ in chain(make_cases.workload(), 16):
            angles = [np.angle(rotation(got[s], expected[s])) for s in range(32)]
            strong = [segment_power(result, s) > STRONG_POWER for s in range(32)]
            steps = 0
            for segment in range(1, 32):
                if strong[segment] and strong[segment - 1]:
                    step = np.angle(np.exp(1j * (angles[segment] - angles[segment - 1])))
                    steps += 1
                    with self.subTest(sweep=result.frame.start, segment=segment):
                        self.assertLess(abs(step), ROTATION_STEP_LIMIT)
            self.assertGreater(steps, 4)

    def test_dense_fiber_sweeps(self):
        for result, got, expected, _ in chain(dense_scenario(), 16):
            error = got - expected
            with self.subTest(sweep=result.frame.start):
                self.assertLess(float(np.sqrt(np.mean(np.abs(error) ** 2))), DENSE_RMS_LIMIT)
                self.assertLess(float(max(np.abs(error.real).max(), np.abs(error.imag).max())), DENSE_WORD_LIMIT)

    def test_averaging_weights(self):
        scenario = make_cases.Scenario("weights", 21, 0, make_cases.LEAD + 4 * make_cases.PERIOD + 32)
        starts = make_cases.back_to_back(scenario, 4)
        scenario.model_control(starts[1] + 1000, avg_shift=8)
        scenario.model_control(starts[2] + 1000, avg_shift=2)
        self.check_rotated(chain(scenario, 16), 16, "averaging")

    def test_quiet_and_clipped_sweeps(self):
        scenario = make_cases.Scenario("levels", 22, 4, make_cases.LEAD + 3 * make_cases.PERIOD + 32)
        for number, scale in enumerate((1.0, 0.04, 1.75)):
            scenario.sweep(make_cases.LEAD + number * make_cases.PERIOD, scale)
        self.check_rotated(chain(scenario, 16), 16, "levels")

    def test_weights_follow_float(self):
        for result, _, _, float_results in chain(make_cases.workload(), 16):
            differing = 0
            for segment, ((w_a, w_b, _), ((float_a, float_b), _)) in enumerate(zip(result.coefficients, float_results)):
                power = segment_power(result, segment)
                if power < WEIGHT_POWER:
                    continue
                model = np.array([complex(*w_a), complex(*w_b)]) / 32768.0
                if np.max(np.abs(model - np.array([float_a, float_b]))) > WEIGHT_NOISE / math.sqrt(power):
                    differing += 1
            with self.subTest(sweep=result.frame.start):
                self.assertLessEqual(differing, WEIGHT_SEGMENT_LIMIT)

    def test_single_reflector_power(self):
        # With one reflector the combined segment carries the power of both
        # channels, whatever the polarization state splits between them.
        for position in (80.0, 528.5, 900.25):
            for result, got, expected, _ in chain(single_reflector_scenario(position), 16):
                segment = int(position) // 32
                combined = float(np.sum(np.abs(got[segment]) ** 2))
                turned = expected[segment] * rotation(got[segment], expected[segment])
                with self.subTest(position=position, sweep=result.frame.start):
                    self.assertAlmostEqual(combined / segment_power(result, segment), 1.0, delta=0.02)
                    self.assertLess(float(np.abs(got[segment] - turned).max()), ROTATED_WORD_LIMIT)


class OutputStream(unittest.TestCase):

    def test_stalls_within_budget_lose_nothing(self):
        # The irregular run lets the bench drop out_ready at random up to
        # 100 cycles a sweep, which relies on this.
        budget = combiner.stall_budget()
        words = np.arange(combiner.SWEEP_WORDS, dtype=np.uint32)
        sweeps = [combiner.Sweep(200 + 2048 * n, True, words) for n in range(4)]
        for seed in range(6):
            rng = np.random.default_rng(seed)
            ready = np.ones(200 + 2048 * 5, dtype=np.int64)
            low = 0
            for cycle in range(len(ready)):
                if (cycle - 200) % 2048 == 0:
                    low = 0
                if low < 100 and rng.random() < 0.08:
                    ready[cycle] = 0
                    low += 1
            result = combiner.stream(sweeps, ready)
            with self.subTest(seed=seed):
                self.assertLess(100, budget)
                self.assertEqual(result.outcomes, [[], [], [], []])
                self.assertEqual(len(result.transfers), 4 * combiner.SWEEP_WORDS)


if __name__ == "__main__":
    unittest.main()
