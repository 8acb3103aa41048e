"""Writes the vectors of the W_8 multiplier testbench.

python3 tb/units/fft_eighth_cases.py OUTPUT_DIR WIDTH

OUTPUT_DIR gets vectors.hex, one line a step k: the word that the multiplier
takes in step k (re, im) and the product that model.fft.complex_product gives
for the sample of that step and the W_8 twiddle of frame position k, all
16-bit fields sign-extended. At the positions whose exponent has k2 = 1 the
word is the sample turned by -j as stage 10 sends it, (im, ~re). The
generator fails unless every clip that the exponents allow occurs: both parts
in both directions for exponents 1 and 3, and the imaginary part from above
for exponent 2.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import fft  # noqa: E402

SEED = 8
POINTS = 8
STEPS = 40000
SIDES = ("re above", "re below", "im above", "im below")
NEEDED_CLIPS = {(1, side) for side in range(4)} | {(3, side) for side in range(4)} | {(2, 2)}


def field(value):
    return int(value) & 0xFFFF


def corner_parts(generator, count, limit):
    """Random values in [-limit, limit), half of them at or next to the ends or near zero."""
    values = generator.integers(-limit, limit, count)
    corners = np.array([-limit, -limit + 1, -limit + 2, -1, 0, 1, limit - 3, limit - 2, limit - 1])
    pick = generator.integers(0, 2, count) == 0
    return np.where(pick, generator.choice(corners, count), values)


def main(argv):
    if len(argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    output, width = argv[0], int(argv[1])
    generator = np.random.default_rng(SEED + width)
    os.makedirs(output, exist_ok=True)

    sample_re = corner_parts(generator, STEPS, 1 << (width - 1))
    sample_im = corner_parts(generator, STEPS, 1 << (width - 1))
    position = np.arange(STEPS) % POINTS
    exponent = np.tile(fft.twiddle_exponents(POINTS), STEPS // POINTS + 1)[:STEPS]
    quarter_re, quarter_im = fft.constant_table(POINTS)
    twiddle_re, twiddle_im = fft.rotated_twiddle(exponent, quarter_re, quarter_im, POINTS)

    # n3 = position bit 0 and k2 = bit 1
    turned = (position & 3) == 3
    word_re = np.where(turned, sample_im, sample_re)
    word_im = np.where(turned, -sample_re - 1, sample_im)

    product_re = np.zeros(STEPS, dtype=np.int64)
    product_im = np.zeros(STEPS, dtype=np.int64)
    clips = set()
    for step in range(STEPS):
        re, im, counts = fft.complex_product(sample_re[step], sample_im[step], twiddle_re[step], twiddle_im[step], width)
        product_re[step] = re
        product_im[step] = im
        clips |= {(int(exponent[step]), side) for side in range(4) if counts[side]}

    for e in range(4):
        seen = ", ".join(SIDES[side] for side in range(4) if (e, side) in clips) or "none"
        print(f"width {width}, exponent {e}: clipped {seen}")
    missing = sorted(NEEDED_CLIPS - clips)
    if missing:
        print(f"the vectors miss the clips (exponent, side) {missing}", file=sys.stderr)
        return 1

    with open(os.path.join(output, "vectors.hex"), "w") as stream:
        for step in range(STEPS):
            fields = (word_re[step], word_im[step], product_re[step], product_im[step])
            stream.write("".join(f"{field(value):04x}" for value in fields) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
