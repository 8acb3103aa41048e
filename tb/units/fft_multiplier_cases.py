"""Writes the vectors of the twiddle multiplier testbench.

python3 tb/units/fft_multiplier_cases.py OUTPUT_DIR WIDTH

OUTPUT_DIR gets vectors.hex, one line a step k: the sample x_k (re, im) that
the multiplier takes in step k, the table data word of that step, and
the product that model.fft.complex_product gives for x_k and the table word of
step k - 1 turned as model.fft.rotated_twiddle turns it for frame position k of
a 32-point block, all 16-bit fields sign-extended. Steps 0 to 3 have no twiddle
and their products are zero. The generator fails unless both parts clip in
both directions.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import fft  # noqa: E402

SEED = 32
POINTS = 32
STEPS = 40000
FIRST_CHECKED = 4


def field(value):
    return int(value) & 0xFFFF


def corner_parts(generator, count, limit):
    """Random values in [-limit, limit), a third of them at or next to the ends or near zero."""
    values = generator.integers(-limit, limit, count)
    corners = np.array([-limit, -limit + 1, -1, 0, 1, limit - 2, limit - 1])
    pick = generator.integers(0, 3, count) == 0
    return np.where(pick, generator.choice(corners, count), values)


def main(argv):
    if len(argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    output, width = argv[0], int(argv[1])
    generator = np.random.default_rng(SEED + width)
    os.makedirs(output, exist_ok=True)

    x_re = corner_parts(generator, STEPS, 1 << (width - 1))
    x_im = corner_parts(generator, STEPS, 1 << (width - 1))
    word_re = corner_parts(generator, STEPS, 1 << 15)
    word_im = corner_parts(generator, STEPS, 1 << 15)
    exponents = np.tile(fft.twiddle_exponents(POINTS), STEPS // POINTS + 1)[:STEPS]

    product_re = np.zeros(STEPS, dtype=np.int64)
    product_im = np.zeros(STEPS, dtype=np.int64)
    clipped = np.zeros(4, dtype=np.int64)
    for step in range(FIRST_CHECKED, STEPS):
        # The one-entry quarter tables stand for the word read in the step before
        quarter_re = np.full(POINTS // 4, word_re[step - 1])
        quarter_im = np.full(POINTS // 4, word_im[step - 1])
        twiddle_re, twiddle_im = fft.rotated_twiddle(exponents[step], quarter_re, quarter_im, POINTS)
        re, im, counts = fft.complex_product(x_re[step], x_im[step], twiddle_re, twiddle_im, width)
        product_re[step] = re
        product_im[step] = im
        clipped += counts

    print(f"width {width}: {STEPS} steps, clipped (re above, re below, im above, im below) {tuple(int(count) for count in clipped)}")
    if not clipped.all():
        print("the vectors do not clip both parts in both directions", file=sys.stderr)
        return 1

    with open(os.path.join(output, "vectors.hex"), "w") as stream:
        for step in range(STEPS):
            fields = (x_re[step], x_im[step], word_re[step], word_im[step], product_re[step], product_im[step])
            stream.write("".join(f"{field(value):04x}" for value in fields) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
