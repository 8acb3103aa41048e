"""Stimulus and expected results of the estimator unit bench, from model/estimator.py.

python3 tb/units/estimator_cases.py WIDTH FOLDER [SEED] writes sweeps.hex, words.hex, preload.hex
and expected.hex into FOLDER; the bench reads them with $readmemh.
"""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.estimator import SEGMENTS, WORDS, Estimator  # noqa: E402

NO_RESET = 0xFFFF
TAG_INVALID = 0b00
TAG_VALID = 0b01
TAG_SEED = 0b11
TAG_SEED_ONLY = 0b10

# Directed segments of every sweep
CONJUGATE = 3
NO_CROSS = 4
ONLY_B = 5
ZERO = 6
SAME = 9
FULL_SCALE = 10
TINY = 11
FADING = 12
FADE_SEED = 12

# Stored states with |C| > max(A, B), which only rounding can make, loaded into the memory before
# sweep PRELOAD_SWEEP (weight 1/2, silent segments). Their new averages saturate the normalized
# column, and their weights depend on the saturation limits: segment 14 on -65536, segment 15
# on 65535.
PRELOAD_SWEEP = 2
PRELOAD_STATES = {14: (2000, 20, -6000, 5000), 15: (2000, 20, -1722, 5000)}


class Channels:
    """Slowly drifting polarization per segment, with a level that differs between segments."""

    def __init__(self, rng, width):
        self.rng = rng
        self.limit = 1 << (width - 1)
        self.theta = rng.uniform(0, np.pi / 2)
        self.phi = rng.uniform(-np.pi, np.pi)
        self.levels = 2.0 ** rng.uniform(-9, -1.5, size=SEGMENTS)
        self.turns = rng.uniform(-0.3, 0.3, size=SEGMENTS)

    def quantize(self, x):
        return np.clip(np.round(x), -self.limit, self.limit - 1).astype(np.int64)

    def sweep(self):
        rng = self.rng
        a = np.zeros((SEGMENTS, WORDS), dtype=complex)
        b = np.zeros((SEGMENTS, WORDS), dtype=complex)
        theta = self.theta
        phi = self.phi
        for segment in range(SEGMENTS):
            theta += rng.normal(0, 0.15)
            phi += rng.normal(0, 0.3)
            # every eighth segment turns far, so that both branches and small rho occur
            if segment % 8 == 7:
                theta += np.pi / 2 * rng.uniform(0.3, 1.0)
            source = (rng.normal(size=WORDS) + 1j * rng.normal(size=WORDS)) * self.levels[segment] * self.limit
            noise = 0.02 * self.levels[segment] * self.limit
            a[segment] = np.cos(theta) * source + noise * (rng.normal(size=WORDS) + 1j * rng.normal(size=WORDS))
            b[segment] = np.sin(theta) * np.exp(1j * phi) * source \
                + noise * (rng.normal(size=WORDS) + 1j * rng.normal(size=WORDS))
        self.theta += 0.05
        self.phi += 0.1
        return a, b


def directed(a, b, limit, number):
    """Fixed segments: the conjugate case, no cross-power, one channel only, zero, equal channels.

    The fading segment is seeded by sweep FADE_SEED with a negative Re C and is silent after it, so
    that at weight 1/2 its powers decay to zero while Re C stays at -1 in its dead band.
    """
    scale = limit // 8
    a[CONJUGATE] = scale
    b[CONJUGATE] = 2j * scale
    b[NO_CROSS] = 0
    a[ONLY_B] = 0
    a[ZERO] = 0
    b[ZERO] = 0
    b[SAME] = a[SAME]
    a[FULL_SCALE] = -limit * (1 + 1j)
    b[FULL_SCALE] = -limit * (1 + 1j)
    a[TINY] = 1
    b[TINY] = 1j
    if number == PRELOAD_SWEEP:
        for segment in PRELOAD_STATES:
            a[segment] = 0
            b[segment] = 0
    if number == FADE_SEED:
        a[FADING] = 40
        b[FADING] = -40 - 40j
    elif number > FADE_SEED:
        a[FADING] = 0
        b[FADING] = 0
    return a, b


def plan(rng):
    """(tag, avg_shift, gap before the sweep, word at which a reset comes), in order of sweeps."""
    sweeps = [(TAG_SEED, 4, 40, None)]
    sweeps += [(TAG_VALID, shift, 1024, None) for shift in (0, 1, 4, 8, 12)]
    sweeps += [(TAG_INVALID, 2, 0, None), (TAG_SEED_ONLY, 2, 3, None)]
    sweeps += [(TAG_VALID, 3, 0, None), (TAG_VALID, 5, 0, None), (TAG_VALID, 2, 17, None)]
    # reset in the middle of segment 13, then a seed sweep in the first cycle after it
    sweeps += [(TAG_VALID, 4, 1024, 13 * WORDS + 9), (TAG_SEED, 4, 0, None)]
    # a long run at weight 1/2 lets the fading segment decay into its dead band
    sweeps += [(TAG_VALID, 1, int(rng.integers(0, 40)), None) for _ in range(34)]
    sweeps += [(TAG_VALID, 6, 1024, None), (TAG_VALID, 0, 5, None)]
    return sweeps


def word_hex(index, values, width):
    mask = (1 << 16) - 1
    fields = [index] + [int(v) & mask for v in values]
    return "".join(f"{field:04x}" for field in fields)


def main():
    width = int(sys.argv[1])
    folder = pathlib.Path(sys.argv[2])
    seed = int(sys.argv[3]) if len(sys.argv) > 3 else 1
    rng = np.random.default_rng(seed + 1000 * width)
    folder.mkdir(parents=True, exist_ok=True)
    channels = Channels(rng, width)
    model = Estimator(width)
    sweep_lines = []
    word_lines = []
    expected_lines = []
    preload_lines = []
    sweeps = plan(rng)
    for number, (tag, shift, gap, reset_at) in enumerate(sweeps):
        a, b = channels.sweep()
        a, b = directed(a, b, channels.limit, number)
        if not tag & TAG_VALID:
            a = a * 3.7 + 1000
        parts = [channels.quantize(x) for x in (a.real, a.imag, b.real, b.imag)]
        if number == PRELOAD_SWEEP:
            for segment, state in PRELOAD_STATES.items():
                model.averages[segment] = state
                for quantity, value in enumerate(state):
                    for half, word in enumerate((value & 0xFFFFFFFF, (value >> 32) & 0xFFFFFFFF)):
                        address = (segment << 3) | (quantity << 1) | half
                        preload_lines.append(f"{number:04x}{address:02x}{word:08x}")
        results = model.process_sweep(*parts, seed=bool(tag & 2), valid=bool(tag & 1), avg_shift=shift)
        noise_shift = int(rng.integers(0, 16))
        reset_word = NO_RESET if reset_at is None else reset_at
        sweep_lines.append(f"{reset_word:04x}{gap:04x}{noise_shift:01x}{shift:01x}{tag:02x}")
        for segment in range(SEGMENTS):
            order = rng.permutation(WORDS)
            for index in order:
                values = [part[segment][index] for part in parts]
                word_lines.append(word_hex(int(index), values, width))
        if results is not None:
            for segment, (w_a, w_b, reference) in enumerate(results):
                fields = [model.cross_levels[segment], reference[1], reference[0], w_b[1], w_b[0], w_a[1], w_a[0]]
                expected_lines.append("".join(f"{int(v) & 0xFFFF:04x}" for v in fields))
    (folder / "sweeps.hex").write_text(f"{len(sweeps):012x}\n" + "\n".join(sweep_lines) + "\n")
    (folder / "words.hex").write_text("\n".join(word_lines) + "\n")
    (folder / "expected.hex").write_text("\n".join(expected_lines) + "\n")
    (folder / "preload.hex").write_text(f"{len(preload_lines):014x}\n" + "\n".join(preload_lines) + "\n")
    print(f"{len(sweeps)} sweeps, {len(expected_lines)} expected segments in {folder}")


if __name__ == "__main__":
    main()
