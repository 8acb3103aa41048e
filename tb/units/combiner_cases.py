#!/usr/bin/env python3
"""Writes the stimulus and expected files of the combiner unit bench."""

import argparse
import functools
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import combiner  # noqa: E402
from model.ifft32 import bit_reverse  # noqa: E402

SEGMENTS = combiner.SEGMENTS
WORDS = combiner.WORDS
LIMIT = combiner.LIMIT
SPACING = combiner.SWEEP_SPACING
RESET_CYCLES = 4
FIELDS = 23


class Case:
    """Per-cycle pin traces of one bench run and the sweeps behind them.

    The run is cut into phases by resets; each phase is modelled from its
    first cycle after the reset, with the sweeps that start in it.
    """

    def __init__(self, name, length, width, rng):
        self.name = name
        self.length = length
        self.width = width
        self.rng = rng
        self.lines = np.zeros((length, FIELDS), dtype=np.int64)
        self.lines[:, 0] = 1
        self.lines[:, 22] = 1
        self.resets = [(0, RESET_CYCLES)]
        self.sweeps = []
        self.expect_outcomes = {}
        self.expect_drops = []

    # stimulus
    def reset(self, cycle, cycles=RESET_CYCLES):
        self.resets.append((cycle, cycle + cycles))

    def stall(self, cycle, cycles):
        self.lines[cycle:cycle + cycles, 22] = 0

    def ready_pattern(self, first, last, low_permille, longest):
        """Random stalls of 1 to `longest` cycles between `first` and `last`."""
        cycle = first
        while cycle < last:
            if self.rng.integers(1000) < low_permille:
                cycles = int(self.rng.integers(1, longest + 1))
                self.stall(cycle, min(cycles, last - cycle))
                cycle += cycles
            cycle += 1

    def sweep(self, start, valid=True, data="random", order="bit_reversed", weights_delay=None,
              reference_delay=None, outcome=None, dropped_at=None):
        width = self.width
        limit = 1 << (width - 1)
        rng = self.rng
        if data == "extreme":
            corner = np.array([-limit, limit - 1, -limit, 0, 1, -1])
            planes = [rng.choice(corner, size=(SEGMENTS, WORDS)) for _ in range(4)]
            weights = [tuple(tuple(int(v) for v in rng.choice([-LIMIT, LIMIT, 0], size=2)) for _ in range(2))
                       for _ in range(SEGMENTS)]
            refs = [tuple(int(v) for v in rng.choice([-LIMIT, LIMIT], size=2)) for _ in range(SEGMENTS)]
        else:
            planes = [rng.integers(-limit, limit, size=(SEGMENTS, WORDS)) for _ in range(4)]
            weights = [tuple(tuple(int(v) for v in rng.integers(-LIMIT, LIMIT + 1, size=2)) for _ in range(2))
                       for _ in range(SEGMENTS)]
            angles = rng.uniform(0, 2 * np.pi, size=SEGMENTS)
            refs = [(int(round(LIMIT * np.cos(t))), int(round(LIMIT * np.sin(t)))) for t in angles]
        a_re, a_im, b_re, b_im = planes
        words = combiner.combine((a_re, a_im), (b_re, b_im), weights, refs, width)
        self.sweeps.append((start, combiner.Sweep(start, valid, words)))
        if outcome is not None:
            self.expect_outcomes[len(self.sweeps) - 1] = outcome
        if dropped_at is not None:
            self.expect_drops.append(start + WORDS * dropped_at + 2)

        mask = (1 << 16) - 1
        for segment in range(SEGMENTS):
            if order == "bit_reversed":
                indexes = [bit_reverse(p) for p in range(WORDS)]
            else:
                indexes = list(rng.permutation(WORDS))
            for position, index in enumerate(indexes):
                line = self.lines[start + WORDS * segment + position]
                line[1:8] = (1, index, segment, position == WORDS - 1, segment == 0 and position == 0,
                             segment == SEGMENTS - 1 and position == WORDS - 1,
                             int(valid) | (int(rng.integers(2)) << 1))
                line[8:12] = [int(plane[segment, index]) & mask for plane in planes]
            if not valid:
                continue
            last = start + WORDS * segment + WORDS - 1
            weight_cycle = last + (weights_delay if weights_delay is not None else int(rng.integers(1, 21)))
            reference_cycle = last + (reference_delay if reference_delay is not None else int(rng.integers(1, 33)))
            (wa_re, wa_im), (wb_re, wb_im) = weights[segment]
            self.lines[weight_cycle, 12:18] = (1, segment, wa_re & mask, wa_im & mask, wb_re & mask, wb_im & mask)
            self.lines[reference_cycle, 18:22] = (1, segment, refs[segment][0] & mask, refs[segment][1] & mask)

    # model
    def expected(self):
        for first, last in self.resets:
            self.lines[first:last, 0] = 0
        releases = [last for _, last in self.resets]
        ends = [first for first, _ in self.resets[1:]] + [self.length]
        lines = []
        outcomes = {}
        drops = []
        for release, end in zip(releases, ends):
            numbers = [n for n, (start, _) in enumerate(self.sweeps) if release <= start < end]
            sweeps = [self.sweeps[n][1]._replace(start=self.sweeps[n][0] - release) for n in numbers]
            ready = self.lines[release:end, 22]
            result = combiner.stream(sweeps, ready)
            for number, outcome in zip(numbers, result.outcomes):
                outcomes[number] = outcome
            drops += [release + cycle for cycle in result.dropped]
            lines += [f"T {c} {w:08x} {int(last)}" for c, w, last in result.transfers]
            for kind, cycles in zip("DOVR", (result.dropped, result.overflow, result.delivered, result.retired)):
                lines += [f"{kind} {c}" for c in cycles]
        for cycle in self.expect_drops:
            if cycle not in drops:
                raise RuntimeError(f"{self.name}: no drop pulse in cycle {cycle}, drops in {drops}")
        for number, wanted in self.expect_outcomes.items():
            got = outcomes.get(number)
            if wanted == "zero" and not (isinstance(got, list) and got):
                raise RuntimeError(f"{self.name}: sweep {number} was meant to lose segments, got {got}")
            if wanted in ("whole", "dropped") and got != ("dropped" if wanted == "dropped" else []):
                raise RuntimeError(f"{self.name}: sweep {number} was meant to be {wanted}, got {got}")
        return lines, outcomes

    def write(self, folder):
        lines, outcomes = self.expected()
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / f"{self.name}_stimulus.txt", "w") as stimulus:
            for line in self.lines:
                stimulus.write(" ".join(f"{int(v):x}" for v in line) + "\n")
        with open(folder / f"{self.name}_expected.txt", "w") as expected:
            expected.write("\n".join(lines) + "\n")
        summary = ", ".join(f"{n}: {o if o is None or isinstance(o, str) else (o or 'whole')}"
                            for n, o in sorted(outcomes.items()))
        print(f"{self.name} (width {self.width}): {summary}")


@functools.lru_cache(maxsize=None)
def worst_stall_offset():
    """Stall start, counted from a lone sweep's first word at the input, that leaves the least budget."""
    words = np.ones(combiner.SWEEP_WORDS, dtype=np.uint32)
    first_word = combiner.stream([combiner.Sweep(0, True, words)], [1] * 1300).transfers[0][0]
    worst = None
    for offset in range(first_word - 10, first_word + 300):
        ready = [1] * 1400
        cycles = combiner.stall_budget() + 1
        ready[offset:offset + cycles] = [0] * cycles
        result = combiner.stream([combiner.Sweep(0, True, words)], ready)
        if result.overflow and worst is None:
            worst = offset
    if worst is None:
        raise RuntimeError("no stall start loses words one cycle past the budget")
    return worst


def worst_stall_start(start):
    return start + worst_stall_offset()


def _second_sweep(stall_start, cycles):
    words = np.ones(combiner.SWEEP_WORDS, dtype=np.uint32)
    sweeps = [combiner.Sweep(0, True, words), combiner.Sweep(SPACING, True, words)]
    ready = [1] * (3 * SPACING)
    ready[stall_start:stall_start + cycles] = [0] * cycles
    return combiner.stream(sweeps, ready)


@functools.lru_cache(maxsize=None)
def tail_stall_offset():
    """Stall start, counted from a sweep's first word at the input, after which the reader has read
    that whole sweep and has no credit left, so that a long stall drops the next sweep at the
    judgement of its ninth segment."""
    ninth = SPACING + 8 * WORDS + 1
    for offset in range(1000, 1200):
        result = _second_sweep(offset, 1400)
        if result.outcomes[1] == "dropped" and result.dropped == [ninth + 1]:
            return offset
    raise RuntimeError("no stall start drops the next sweep at its ninth segment")


@functools.lru_cache(maxsize=None)
def race_stall_length():
    """Length of a stall from tail_stall_offset() for which the next sweep's first read falls in the
    cycle that judges its ninth segment: one cycle longer and that sweep is dropped."""
    for cycles in range(1100, 1500):
        if _second_sweep(tail_stall_offset(), cycles + 1).outcomes[1] == "dropped":
            kept = _second_sweep(tail_stall_offset(), cycles).outcomes[1]
            if isinstance(kept, list) and kept and kept[0] == 8:
                return cycles
            break
    raise RuntimeError("no stall length puts the first read on the ninth judgement")


def cases(width, seed):
    rng = np.random.default_rng(seed)
    budget = combiner.stall_budget()
    made = []

    # no stall: valid sweeps around an invalid one, data in bit-reversed and in random order
    case = Case("plain", 100 + 5 * SPACING, width, rng)
    case.sweep(100, outcome="whole")
    case.sweep(100 + SPACING, valid=False)
    case.sweep(100 + 2 * SPACING, order="random", outcome="whole")
    case.sweep(100 + 3 * SPACING, outcome="whole")
    made.append(case)

    # stall of exactly the budget at its worst place, then one cycle more
    case = Case("budget", 100 + 3 * SPACING, width, rng)
    case.sweep(100, outcome="whole")
    case.stall(worst_stall_start(100), budget)
    case.sweep(100 + SPACING, outcome="zero")
    case.stall(worst_stall_start(100 + SPACING), budget + 1)
    made.append(case)

    # weights and references at the end of their windows, with a stall of the budget
    case = Case("late_weights", 100 + 3 * SPACING, width, rng)
    case.sweep(100, weights_delay=20, reference_delay=32, outcome="whole")
    case.stall(worst_stall_start(100), budget)
    case.sweep(100 + SPACING, weights_delay=1, reference_delay=1, outcome="whole")
    made.append(case)

    # long stall once words have left: zero-filled segments, out_last kept
    case = Case("zero_fill", 100 + 3 * SPACING, width, rng)
    case.sweep(100, outcome="zero")
    case.stall(300, 700)
    case.sweep(100 + SPACING, outcome="whole")
    made.append(case)

    # long stall before a sweep has left: dropped at its first segment while the sweep before
    # still holds slot 0, then at its ninth segment once the sweep before has been read
    case = Case("drop_whole", 100 + 6 * SPACING, width, rng)
    case.sweep(100, outcome="whole")
    case.stall(100 + 845, 1700)
    case.sweep(100 + SPACING, outcome="dropped", dropped_at=0)
    case.sweep(100 + 2 * SPACING, outcome="whole")
    case.stall(100 + 2 * SPACING + tail_stall_offset(), 1300)
    case.sweep(100 + 3 * SPACING, outcome="dropped", dropped_at=8)
    case.sweep(100 + 4 * SPACING, outcome="whole")
    made.append(case)

    # sink not ready when a burst begins, ready every other cycle for a while, and a stall on out_last
    case = Case("sink_waits", 100 + 4 * SPACING, width, rng)
    case.sweep(100, outcome="whole")
    case.stall(100, 150)
    case.sweep(100 + SPACING, outcome="whole")
    for cycle in range(100 + SPACING + 200, 100 + SPACING + 500, 2):
        case.stall(cycle, 1)
    case.sweep(100 + 2 * SPACING, outcome="whole")
    alone = combiner.stream([combiner.Sweep(0, True, np.ones(combiner.SWEEP_WORDS, dtype=np.uint32))], [1] * SPACING)
    last_word = next(cycle for cycle, _, last in alone.transfers if last)
    case.stall(100 + 2 * SPACING + last_word, 3)
    made.append(case)

    # one sweep's tail read after the next has started, with no loss
    case = Case("tail_overlap", 100 + 3 * SPACING, width, rng)
    case.sweep(100, outcome="whole")
    case.stall(1100, 1000)
    case.sweep(100 + SPACING, outcome="whole")
    made.append(case)

    # a stall over two sweeps: the first is dropped at its third segment, the next must not reuse
    # the slots that the stalled sweep still holds
    case = Case("double_drop", 100 + 4 * SPACING, width, rng)
    case.sweep(100, outcome="whole")
    case.stall(1100, 4500)
    case.sweep(100 + SPACING, outcome="dropped", dropped_at=5)
    case.sweep(100 + 2 * SPACING, outcome="dropped")
    case.sweep(100 + 3 * SPACING, outcome="whole")
    made.append(case)

    # the first read of a sweep in the cycle that judges its ninth segment counts as started
    case = Case("first_read_race", 100 + 4 * SPACING, width, rng)
    case.sweep(100, outcome="whole")
    case.stall(100 + tail_stall_offset(), race_stall_length())
    case.sweep(100 + SPACING, outcome="zero")
    case.sweep(100 + 2 * SPACING, outcome="whole")
    case.stall(100 + 2 * SPACING + tail_stall_offset(), race_stall_length() + 1)
    case.sweep(100 + 3 * SPACING, outcome="dropped")
    made.append(case)

    # random stalls, short and long, over back-to-back sweeps
    case = Case("random", 100 + 9 * SPACING, width, rng)
    for n in range(8):
        case.sweep(100 + n * SPACING, valid=n != 3, order="random" if n % 2 else "bit_reversed")
    case.ready_pattern(150, 100 + 3 * SPACING, 30, 6)
    case.ready_pattern(100 + 3 * SPACING, 100 + 6 * SPACING, 8, 120)
    case.ready_pattern(100 + 6 * SPACING, 100 + 9 * SPACING, 2, 900)
    made.append(case)

    # full-scale data and coefficients
    case = Case("extremes", 100 + 3 * SPACING, width, rng)
    case.sweep(100, data="extreme", outcome="whole")
    case.sweep(100 + SPACING, data="extreme", order="random", outcome="whole")
    case.ready_pattern(150, 100 + 3 * SPACING, 20, 4)
    made.append(case)

    # reset during a burst, and a sweep in the first cycle after the reset
    case = Case("reset", 2 * SPACING + 1200 + 3 * SPACING, width, rng)
    case.sweep(100, outcome="whole")
    case.sweep(100 + SPACING, outcome=None)
    reset_at = 100 + SPACING + 1100
    case.reset(reset_at)
    case.sweep(reset_at + RESET_CYCLES, outcome="whole")
    case.stall(reset_at + RESET_CYCLES + 150, 100)
    case.sweep(reset_at + RESET_CYCLES + SPACING, outcome="whole")
    made.append(case)
    return made


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    for case in cases(args.width, args.seed + args.width):
        case.write(args.folder)


if __name__ == "__main__":
    main()
