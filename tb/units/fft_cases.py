"""Writes the stimulus and expected pairs of the FFT and reorder testbench.

python3 tb/units/fft_cases.py OUTPUT_DIR WIDTH [default|random]

OUTPUT_DIR gets table.hex (the 512 twiddle words), stimulus.hex (one line a
cycle: reset, advance, first, tag, re, im), bins.hex (the 2,048 FFT outputs of
each sweep whose output frame begins, in output order: re, im) and
expected.hex (one line a pair: first, last, tag, z_re, z_im, y_re, y_im), with
16-bit fields sign-extended.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import fft  # noqa: E402

SEED = 2048

# Idle cycles before each frame, and the frames: (kind, tag). The four overdriven tones
# (bin, phase) together clip both parts of every twiddle multiplier from above and from
# below, at every width, with the default table. A reset entry cuts the frame before it
# at a position and holds the reset for some cycles; the sweeps still inside then never
# leave, and the next frame starts in the first cycle after the release. The last two
# frames are flush frames, which push the last data sweep out.
FRAMES = (
    (50, ("random",), 0b11),
    (0, ("tone", 623, 0.5), 0b01),
    (37, ("tone", 259, 0.0), 0b01),
    (0, ("tone", 259, 1.0), 0b01),
    (1, ("tone", 1281, 0.5), 0b01),
    (0, ("corners",), 0b01),
    (0, ("impulses",), 0b01),
    (2500, ("small",), 0b01),
    (0, ("random",), 0b01),
    (0, ("random",), 0b01),
    (0, ("reset", 1800, 5), 0),
    (0, ("random",), 0b11),
    (3, ("random",), 0b01),
    (0, ("random",), 0b00),
    (0, ("random",), 0b00),
)
TRAILING_IDLE = 100


def sweep(frame, width, generator):
    kind = frame[0]
    full_scale = 1 << (width - 1)
    index = np.arange(fft.POINTS)
    if kind == "random":
        return (generator.integers(-full_scale, full_scale, fft.POINTS),
                generator.integers(-full_scale, full_scale, fft.POINTS))
    if kind == "tone":
        angle = 2 * np.pi * frame[1] * index / fft.POINTS + np.pi * frame[2]
        re = np.round(1.41 * (full_scale - 1) * np.cos(angle))
        im = np.round(1.41 * (full_scale - 1) * np.sin(angle))
        return (np.clip(re, -full_scale, full_scale - 1).astype(np.int64),
                np.clip(im, -full_scale, full_scale - 1).astype(np.int64))
    if kind == "corners":
        return (np.where(generator.integers(0, 2, fft.POINTS) == 1, full_scale - 1, -full_scale),
                np.where(generator.integers(0, 2, fft.POINTS) == 1, full_scale - 1, -full_scale))
    if kind == "impulses":
        re = np.zeros(fft.POINTS, dtype=np.int64)
        im = np.zeros(fft.POINTS, dtype=np.int64)
        re[0] = full_scale - 1
        im[0] = -full_scale
        re[1023] = -full_scale
        im[1537] = full_scale - 1
        re[2047] = full_scale // 3
        return re, im
    if kind == "small":
        return generator.integers(-8, 9, fft.POINTS), generator.integers(-8, 9, fft.POINTS)
    raise ValueError(kind)


def field(value):
    return int(value) & 0xFFFF


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__, file=sys.stderr)
        return 2
    output, width = argv[0], int(argv[1])
    table_kind = argv[2] if len(argv) == 3 else "default"
    generator = np.random.default_rng(SEED + width)
    if table_kind == "default":
        table = fft.twiddle_table()
    elif table_kind == "random":
        table = [int(word) for word in generator.integers(0, 1 << 32, fft.TABLE_WORDS, dtype=np.uint64)]
    else:
        raise ValueError(table_kind)
    os.makedirs(output, exist_ok=True)

    with open(os.path.join(output, "table.hex"), "w") as stream:
        for word in table:
            stream.write(f"{word:08x}\n")

    stimulus = []
    expected = []
    clipped = set()
    sweeps = []
    outputs = []
    delivered = []
    for number, (idle, frame, tag) in enumerate(FRAMES):
        if frame[0] == "reset":
            # The frame in progress stops at the reset. Its sweep never leaves, and the
            # output of the sweep before it stops too, so neither gives pairs.
            del stimulus[len(stimulus) - fft.POINTS + frame[1]:]
            stimulus.extend(["1" + "0" * 9] * frame[2])
            outputs.extend(sweeps[:-1])
            delivered.extend(sweeps[:-2])
            sweeps = []
            continue
        stimulus.extend(["0" * 10] * idle)
        re, im = sweep(frame, width, generator)
        for position in range(fft.POINTS):
            control = 0b1000 | (0b0100 if position == 0 else 0) | tag
            stimulus.append(f"0{control:01x}{field(re[position]):04x}{field(im[position]):04x}")
        out_re, out_im, stages = fft.fft2048_stages(re, im, table, width)
        counts = ", ".join(f"{name} {count}" for name, _, _, count in stages if sum(count))
        print(f"frame {number} {frame}, tag {tag:02b}: clipped (re above, re below, im above, im below) {counts or 'none'}")
        sweeps.append((tag, out_re, out_im, stages))
    # The FFT output of a sweep begins in the next frame and its pairs leave in the one
    # after, so the last sweep gives neither and the one before it no pairs
    outputs.extend(sweeps[:-1])
    delivered.extend(sweeps[:-2])
    order = fft.bit_reverse(np.arange(fft.POINTS), 11)
    with open(os.path.join(output, "bins.hex"), "w") as stream:
        for _, out_re, out_im, _ in outputs:
            for k in order:
                stream.write(f"{field(out_re[k]):04x}{field(out_im[k]):04x}\n")

    for tag, out_re, out_im, stages in delivered:
        clipped |= {(name, side) for name, _, _, count in stages for side in range(4) if count[side]}
        pairs = fft.reorder_pairs(out_re, out_im)
        for k in range(fft.HALF):
            flags = (0b1000 if k == 0 else 0) | (0b0100 if k == fft.HALF - 1 else 0) | tag
            values = "".join(f"{field(part[k]):04x}" for part in pairs)
            expected.append(f"{flags:01x}{values}")
    stimulus.extend(["0" * 10] * TRAILING_IDLE)
    missing = [(f"twiddle{points}", side) for points in fft.MULTIPLIER_POINTS for side in range(4)
               if (f"twiddle{points}", side) not in clipped]
    # With a random table the later multipliers see scrambled spectra and rarely clip
    if missing and table_kind == "default":
        print(f"no checked sweep clips {missing}", file=sys.stderr)
        return 1

    with open(os.path.join(output, "stimulus.hex"), "w") as stream:
        stream.write("\n".join(stimulus) + "\n")
    with open(os.path.join(output, "expected.hex"), "w") as stream:
        stream.write("\n".join(expected) + "\n")
    print(f"{len(stimulus)} cycles, {len(expected) // fft.HALF} sweeps of pairs in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
