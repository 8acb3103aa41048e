#!/usr/bin/env python3
"""Write the unpack and ifft32 unit bench vectors from the reference model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

import model.ifft32 as ifft_model  # noqa: E402
from model.ifft32 import OUTPUT_ORDER, ifft32_segments  # noqa: E402
from model.unpack import unpack_window  # noqa: E402

SWEEP = 1024

# Saturation cases that the butterflies can reach. The others cannot happen:
# a sum of two WIDTH-bit words never overflows, and the rotated b of
# butterfly 2 is a difference from butterfly 1, which never reaches the
# lowest value.
REACHABLE = (
    [f"1 difference_{part} high" for part in ("re", "im")]
    + [f"2 difference_{part} high" for part in ("re", "im")]
    + [f"3 {path}_{part} {side}" for path in ("sum", "difference")
       for part in ("re", "im") for side in ("high", "low")]
    + ["4 difference_re high", "4 difference_im high",
       "4 sum_re rotated high", "4 difference_im rotated high"]
    + [f"5 {path}_{part} {rotated}{side}" for path in ("sum", "difference")
       for part in ("re", "im") for rotated in ("", "rotated ")
       for side in ("high", "low")]
)


def word(*fields):
    """Pack 16-bit fields, first field in the low bits."""
    value = 0
    for place, field in enumerate(fields):
        value |= (int(field) & 0xFFFF) << (16 * place)
    return f"{value:0{4 * len(fields)}x}"


def saturation_margins(re, im, width):
    """Run the model's stages and return how far each butterfly case went past
    the limit before saturation, per segment (positive when it saturated)."""
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    margins = {}

    def butterfly(re, im, span, rotate_bit, stage):
        out_re = np.empty_like(re)
        out_im = np.empty_like(im)
        for first in range(32):
            if first & span:
                continue
            second = first + span
            a_re, a_im, b_re, b_im = re[:, first], im[:, first], re[:, second], im[:, second]
            rotated = rotate_bit is not None and bool(second & rotate_bit)
            if rotated:
                b_re, b_im = -b_im, b_re
            paths = (("sum_re", a_re + b_re, out_re, first), ("sum_im", a_im + b_im, out_im, first),
                     ("difference_re", a_re - b_re, out_re, second),
                     ("difference_im", a_im - b_im, out_im, second))
            for name, value, target, place in paths:
                rounded = (value + 1) >> 1
                for side, margin in (("high", rounded - high), ("low", low - rounded)):
                    key = f"{stage} {name} {'rotated ' if rotated else ''}{side}"
                    margins[key] = np.maximum(margins.get(key, margin), margin)
                target[:, place] = np.clip(rounded, low, high)
        return out_re, out_im

    re, im = butterfly(re, im, 16, None, 1)
    re, im = butterfly(re, im, 8, 16, 2)
    re, im = ifft_model._rotate32(re, im)
    re, im = butterfly(re, im, 4, None, 3)
    re, im = butterfly(re, im, 2, 4, 4)
    re, im = ifft_model._rotate8(re, im)
    re, im = butterfly(re, im, 1, 2, 5)
    return margins


def saturation_segments(rng, width):
    """Find segments that between them saturate every reachable case.

    Each missing case gets a short random search over full-scale segments that
    keeps every change which brings the case closer to its limit.
    """
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    corners = np.array([low, high])
    population = 400
    rows = np.arange(population)
    chosen_re = []
    chosen_im = []
    covered = set()
    for case in REACHABLE:
        if case in covered:
            continue
        re = corners[rng.integers(0, 2, (population, 32))]
        im = corners[rng.integers(0, 2, (population, 32))]
        best = saturation_margins(re, im, width)[case]
        for _ in range(300):
            if best.max() > 0:
                break
            trial_re = re.copy()
            trial_im = im.copy()
            for _ in range(2):
                place = rng.integers(0, 32, population)
                kind = rng.integers(0, 3, population)
                value = np.where(kind == 0, low,
                                 np.where(kind == 1, high, rng.integers(low, high + 1, population)))
                imaginary = rng.integers(0, 2, population) == 1
                trial_re[rows[~imaginary], place[~imaginary]] = value[~imaginary]
                trial_im[rows[imaginary], place[imaginary]] = value[imaginary]
            margin = saturation_margins(trial_re, trial_im, width)[case]
            better = margin >= best
            re[better] = trial_re[better]
            im[better] = trial_im[better]
            best = np.where(better, margin, best)
        if best.max() <= 0:
            sys.exit(f"no segment found that saturates butterfly {case} at width {width}")
        winner = int(np.argmax(best))
        chosen_re.append(re[winner])
        chosen_im.append(im[winner])
        margins = saturation_margins(re[winner:winner + 1], im[winner:winner + 1], width)
        covered |= {key for key, value in margins.items() if value[0] > 0}
    unexpected = sorted(key for key in covered if key not in REACHABLE)
    if unexpected:
        sys.exit(f"saturation seen where none was expected: {unexpected}")
    return np.array(chosen_re), np.array(chosen_im)


def unpack_sweeps(rng, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    cases = []

    def full(shape):
        return rng.integers(low, high + 1, size=shape, dtype=np.int64)

    cases.append(("random", full(2048), full(2048)))

    corners = np.array([low, high])
    cases.append(("corners", corners[rng.integers(0, 2, 2048)], corners[rng.integers(0, 2, 2048)]))

    # every difference at full scale, so a_im and b_im saturate at m = 16
    z_re = np.full(2048, low, dtype=np.int64)
    z_im = np.full(2048, high, dtype=np.int64)
    z_re[1024:] = high
    z_im[1024:] = low
    cases.append(("saturation", z_re, z_im))

    small = max(1, (high + 1) >> 6)
    cases.append(("small", rng.integers(-small, small, 2048), rng.integers(-small, small, 2048)))
    cases.append(("random", full(2048), full(2048)))
    return cases


def ifft_sweeps(rng, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    corners = np.array([low, high])
    cases = []

    def full(shape):
        return rng.integers(low, high + 1, size=shape, dtype=np.int64)

    z_re = rng.integers(low, high + 1, 2048)
    z_im = rng.integers(low, high + 1, 2048)
    cases.append(("unpacked", *unpack_window(z_re, z_im, width)))

    cases.append(("random", full(SWEEP), full(SWEEP), full(SWEEP), full(SWEEP)))

    cases.append(("corners", *(corners[rng.integers(0, 2, SWEEP)] for _ in range(4))))

    # one full-scale bin per segment, a different bin in every segment
    tone_re = np.zeros(SWEEP, dtype=np.int64)
    tone_im = np.zeros(SWEEP, dtype=np.int64)
    for segment in range(32):
        tone_re[32 * segment + segment] = high
        tone_im[32 * segment + (31 - segment)] = low
    cases.append(("tones", tone_re, tone_im, tone_im.copy(), tone_re.copy()))

    cases.append(("random", full(SWEEP), full(SWEEP), full(SWEEP), full(SWEEP)))

    # every reachable saturation, on each channel from its own search
    channels = []
    for _ in range(2):
        sat_re, sat_im = saturation_segments(rng, width)
        count = len(sat_re)
        if count > 32:
            sys.exit(f"{count} saturating segments do not fit one sweep")
        part_re, part_im = (corners[rng.integers(0, 2, (32, 32))] for _ in range(2))
        part_re[:count] = sat_re
        part_im[:count] = sat_im
        channels += [part_re.ravel(), part_im.ravel()]
    cases.append(("saturation", *channels))
    return cases


def write_schedule(path, gaps, tags, names):
    with open(path, "w") as out:
        for gap, tag, name in zip(gaps, tags, names):
            out.write(f"{gap} {tag} {name}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng([args.seed, args.width])

    # unpack: gaps cover the normal 1,024 idle cycles, back to back and odd
    cases = unpack_sweeps(rng, args.width)
    gaps = [5, 1024, 0, 37, 1024]
    tags = rng.integers(0, 4, len(cases))
    write_schedule(os.path.join(args.out, "unpack_schedule.txt"), gaps, tags, [c[0] for c in cases])
    saturated = 0
    full_scale = (1 << args.width) - 1
    k = np.arange(SWEEP)
    partner = (2048 - k) % 2048
    with open(os.path.join(args.out, "unpack_in.hex"), "w") as stimulus, \
         open(os.path.join(args.out, "unpack_out.hex"), "w") as expected:
        for _, z_re, z_im in cases:
            a_re, a_im, b_re, b_im = unpack_window(z_re, z_im, args.width)
            for i in k:
                stimulus.write(word(z_re[i], z_im[i], z_re[partner[i]], z_im[partner[i]]) + "\n")
                expected.write(word(a_re[i], a_im[i], b_re[i], b_im[i]) + "\n")
            window_one = k % 32 == 16
            saturated += int(np.sum(window_one & (z_im[k] - z_im[partner] == full_scale)))
            saturated += int(np.sum(window_one & (z_re[partner] - z_re[k] == full_scale)))

    # ifft32: gaps of 1,024, back to back, and the shortest that lets the
    # output fall first
    cases = ifft_sweeps(rng, args.width)
    gaps = [5, 1024, 0, 45, 1024, 0]
    tags = rng.integers(0, 4, len(cases))
    write_schedule(os.path.join(args.out, "ifft_schedule.txt"), gaps, tags, [c[0] for c in cases])
    order = np.array(OUTPUT_ORDER)
    with open(os.path.join(args.out, "ifft_in.hex"), "w") as stimulus, \
         open(os.path.join(args.out, "ifft_out.hex"), "w") as expected:
        for _, a_re, a_im, b_re, b_im in cases:
            for i in range(SWEEP):
                stimulus.write(word(a_re[i], a_im[i], b_re[i], b_im[i]) + "\n")
            out_a_re, out_a_im = ifft32_segments(a_re, a_im, args.width)
            out_b_re, out_b_im = ifft32_segments(b_re, b_im, args.width)
            for segment in range(32):
                for n in order:
                    expected.write(word(out_a_re[segment, n], out_a_im[segment, n],
                                        out_b_re[segment, n], out_b_im[segment, n]) + "\n")

    # the vectors must saturate every reachable butterfly case on both channels
    for place, channel in ((1, "a"), (3, "b")):
        events = {}
        for case in cases:
            re = case[place].reshape(32, 32)
            im = case[place + 1].reshape(32, 32)
            for key, value in saturation_margins(re, im, args.width).items():
                events[key] = events.get(key, 0) + int(np.sum(value > 0))
        missing = [key for key in REACHABLE if events.get(key, 0) == 0]
        if missing:
            sys.exit(f"the ifft32 vectors of channel {channel} miss saturation cases {missing}")
        unexpected = sorted(key for key, count in events.items() if count and key not in REACHABLE)
        if unexpected:
            sys.exit(f"the ifft32 vectors of channel {channel} saturate where none was expected: {unexpected}")
    print(f"width {args.width}: {saturated} unpack bins saturate, and both ifft32 channels "
          f"saturate in all {len(REACHABLE)} reachable butterfly cases")


if __name__ == "__main__":
    main()
