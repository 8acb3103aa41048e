#!/usr/bin/env python3
"""Writes the stimulus and expected files of the input stage and resampler benches."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import input_stage as framing  # noqa: E402
from model import resampler  # noqa: E402

FRAME = framing.FRAME_LENGTH
RETIRE_AFTER = 1100
WIDTHS = range(12, 17)


class Trace:
    """Per-cycle pin traces, built scenario by scenario.

    retire_forced asks for a retire pulse in a cycle: 1 if any valid sweep
    is in flight, 2 only if more than one is. auto_retire set to 0 holds the
    emulated downstream back in that cycle.
    """

    def __init__(self, length):
        self.length = length
        self.reset = np.zeros(length, dtype=np.int64)
        self.start = np.zeros(length, dtype=np.int64)
        self.enable = np.zeros(length, dtype=np.int64)
        self.retire_forced = np.zeros(length, dtype=np.int64)
        self.auto_retire = np.ones(length, dtype=np.int64)
        self.checks = []

    def enable_from(self, first, last=None):
        self.enable[first:last] = 1

    def disable_from(self, first, last=None):
        self.enable[first:last] = 0

    def starts(self, cycles):
        for cycle in cycles:
            self.start[cycle] = 1

    def expect(self, name, cycle, value):
        self.checks.append((name, cycle, value))


def directed_trace():
    """Directed framing scenarios. A start on the pins in cycle p opens a frame in cycle p + 1."""
    trace = Trace(160_000)
    trace.reset[:4] = 1

    # regular sweeps, back to back and with a gap, with early starts
    trace.enable_from(20)
    s = 100
    trace.starts([s, s + FRAME, s + FRAME + 500, s + 2 * FRAME - 1, s + 2 * FRAME])
    trace.expect("frame_tag", s + 1, 3)
    trace.expect("frame_first", s + 1 + FRAME, 1)
    trace.expect("early_start", s + FRAME + 502, 1)
    trace.expect("early_start", s + 2 * FRAME + 1, 1)
    trace.expect("frame_first", s + 1 + 2 * FRAME, 1)
    s += 3 * FRAME + 300
    trace.starts([s, s + FRAME, s + 2 * FRAME])

    # disable in mid-frame, sweeps keep arriving while disabled
    disable = s + 2 * FRAME + 1000
    trace.disable_from(disable)
    trace.starts(range(s + 3 * FRAME, disable + 6 * FRAME, FRAME))
    trace.expect("frame_tag", s + 1 + 3 * FRAME, 0)

    # enable after stopped, first valid sweep seeds
    s = disable + 6 * FRAME + 50
    trace.expect("stopped", s - 21, 1)
    trace.enable_from(s - 20)
    trace.expect("stopped", s - 19, 0)
    trace.starts([s, s + FRAME])
    trace.expect("frame_tag", s + 1, 3)
    trace.expect("frame_tag", s + 1 + FRAME, 1)

    # disable between frames with sweeps in flight: flush starts at once
    disable = s + 2 * FRAME + 200
    trace.disable_from(disable)
    trace.expect("frame_first", disable, 1)
    trace.expect("frame_tag", disable, 0)

    # enable with no sweeps, then disable with nothing in flight
    s = disable + 6 * FRAME
    trace.enable_from(s, s + 300)
    trace.expect("stopped", s + 1, 0)
    trace.expect("stopped", s + 301, 1)

    # enable again during a flush frame, with a start inside it
    s += 1000
    trace.enable_from(s)
    trace.starts([s + 10, s + 10 + FRAME, s + 10 + 2 * FRAME])
    disable = s + 10 + 3 * FRAME + 5
    trace.disable_from(disable, disable + 3000)
    trace.expect("frame_first", disable + FRAME, 1)
    trace.starts([disable + 3500, disable + 4200, disable + 4200 + FRAME - 20])
    trace.expect("early_start", disable + 3502, 1)
    trace.expect("frame_tag", disable + 4201, 3)

    # one-cycle disables, inside a frame and between frames
    s = disable + 4200 + 3 * FRAME
    trace.starts([s])
    trace.disable_from(s + 700, s + 701)
    trace.starts([s + FRAME + 100])
    trace.expect("frame_tag", s + FRAME + 101, 3)
    trace.disable_from(s + 2 * FRAME + 400, s + 2 * FRAME + 401)
    trace.expect("frame_first", s + 2 * FRAME + 400, 1)
    trace.starts([s + 3 * FRAME + 600, s + 4 * FRAME + 600])

    # reset in mid-frame, with a start in the first cycle after it
    s += 5 * FRAME + 1600
    trace.reset[s:s + 3] = 1
    trace.starts([s + 1, s + 3])
    trace.expect("frame_first", s + 4, 1)
    trace.expect("frame_tag", s + 4, 3)
    s += 3

    # the last retire in the last cycle of a flush frame: no further flush
    s += 3 * FRAME
    trace.starts([s, s + FRAME, s + 2 * FRAME])
    disable = s + 2 * FRAME + 100
    trace.disable_from(disable)
    flush = s + 1 + 3 * FRAME
    trace.auto_retire[disable:flush + 3 * FRAME] = 0
    trace.retire_forced[flush + 100:flush + 200:10] = 2
    trace.retire_forced[flush + FRAME - 1] = 1
    trace.expect("frame_tag", flush, 0)
    trace.expect("stopped", flush + FRAME - 1, 0)
    trace.expect("stopped", flush + FRAME, 1)
    trace.expect("frame_advance", flush + FRAME, 0)

    # the last retire just after a flush frame: one more flush frame
    s = flush + 2 * FRAME
    trace.enable_from(s - 10)
    trace.starts([s, s + FRAME, s + 2 * FRAME])
    disable = s + 2 * FRAME + 100
    trace.disable_from(disable)
    flush = s + 1 + 3 * FRAME
    trace.auto_retire[disable:flush + 3 * FRAME] = 0
    trace.retire_forced[flush + 100:flush + 200:10] = 2
    trace.retire_forced[flush + FRAME] = 1
    trace.expect("frame_first", flush + FRAME, 1)
    trace.expect("stopped", flush + 2 * FRAME - 1, 0)
    trace.expect("stopped", flush + 2 * FRAME, 1)

    # seven valid sweeps in flight, the most the count holds, then flushed
    s = flush + 3 * FRAME
    trace.enable_from(s - 10)
    trace.starts(range(s, s + 7 * FRAME, FRAME))
    disable = s + 7 * FRAME
    trace.disable_from(disable)
    trace.auto_retire[s:disable + 2 * FRAME] = 0
    trace.retire_forced[disable + 100:disable + 170:10] = 1
    trace.expect("frame_first", disable + 1, 1)
    trace.expect("frame_tag", disable + 1, 0)
    trace.expect("stopped", disable + 1 + FRAME, 1)
    return trace


def random_trace(generator, length):
    trace = Trace(length)
    trace.reset[:2] = 1
    cycle = 0
    while cycle < length:
        run = int(generator.integers(500, 12_000))
        if generator.random() < 0.7:
            trace.enable_from(cycle, cycle + run)
        cycle += run
        if generator.random() < 0.03:
            trace.reset[cycle:cycle + int(generator.integers(1, 6))] = 1
    cycle = int(generator.integers(0, 100))
    while cycle < length:
        trace.start[cycle] = 1
        cycle += int(generator.choice([FRAME, FRAME, FRAME + 1, FRAME - 1, 300, 1700, 2 * FRAME + 11]))
    return trace


def run_framing(trace, generator, retire_jitter):
    """Steps the model with an emulated downstream that retires the valid sweeps.

    The downstream holds the valid sweeps in order. The oldest retires
    RETIRE_AFTER cycles (plus jitter) after the start of the second frame
    behind it, as the FFT and the reorder release it there, and a forced
    pulse retires it at once.
    """
    names = ("frame_advance", "frame_first", "frame_tag", "frame_active", "stopped", "early_start")
    out = {name: np.zeros(trace.length, dtype=np.int64) for name in names}
    out["stopped"][:] = 1
    retired = np.zeros(trace.length, dtype=np.int64)
    stage = None
    queue = []
    for k in range(trace.length):
        if trace.reset[k]:
            stage = None
            continue
        if stage is None:
            stage = framing.InputStage()
            queue = []
            registered_start = 0
        else:
            registered_start = trace.start[k - 1]
        if stage.in_flight != len(queue):
            raise SystemExit(f"downstream holds {len(queue)} sweeps, the model {stage.in_flight}, cycle {k}")
        retire = bool(trace.auto_retire[k] and queue and queue[0]["due"] is not None and queue[0]["due"] <= k)
        retire = retire or (trace.retire_forced[k] == 1 and len(queue) > 0)
        retire = retire or (trace.retire_forced[k] == 2 and len(queue) > 1)
        if retire:
            queue.pop(0)
        values = stage.step(registered_start, trace.enable[k], retire)
        retired[k] = retire
        for name in names:
            out[name][k] = values[name]
        if values["frame_first"]:
            for entry in queue:
                entry["frames_after"] += 1
                if entry["frames_after"] == 2:
                    entry["due"] = k + RETIRE_AFTER + int(generator.integers(0, retire_jitter + 1))
            if values["frame_tag"] & framing.TAG_VALID:
                queue.append({"frames_after": 0, "due": None})
    for name, cycle, value in trace.checks:
        if out[name][cycle] != value:
            raise SystemExit(f"directed case misses its aim: {name} is {out[name][cycle]} in cycle {cycle}, not {value}")
    return out, retired


def write_input_stage(directory, generator):
    directed = directed_trace()
    first, retired_first = run_framing(directed, generator, 0)
    second_trace = random_trace(generator, 600_000)
    second, retired_second = run_framing(second_trace, generator, 400)

    traces = [(directed, first, retired_first), (second_trace, second, retired_second)]
    length = sum(t.length for t, _, _ in traces)
    reset = np.concatenate([t.reset for t, _, _ in traces])
    start = np.concatenate([t.start for t, _, _ in traces])
    enable = np.concatenate([t.enable for t, _, _ in traces])
    retired = np.concatenate([r for _, _, r in traces])
    out = {name: np.concatenate([o[name] for _, o, _ in traces]) for name in first}
    sample_a = generator.integers(0, 1 << 14, length)
    sample_b = generator.integers(0, 1 << 14, length)
    phase = generator.integers(0, 1 << 16, length)
    delay = generator.integers(0, 16, length)

    registered = {}
    for name, values in (("sample_a", sample_a), ("sample_b", sample_b), ("phase", phase), ("delay", delay)):
        shifted = np.zeros(length, dtype=np.int64)
        shifted[1:] = values[:-1]
        shifted[reset == 1] = 0
        after_reset = np.flatnonzero((reset[:-1] == 1) & (reset[1:] == 0)) + 1
        shifted[after_reset] = 0
        registered[name] = shifted

    with open(directory / "input_stage_stimulus.txt", "w") as stimulus:
        for k in range(length):
            stimulus.write(f"{1 - reset[k]:x} {start[k]:x} {enable[k]:x} {retired[k]:x} "
                           f"{sample_a[k]:04x} {sample_b[k]:04x} {phase[k]:04x} {delay[k]:x}\n")
    with open(directory / "input_stage_expected.txt", "w") as expected:
        for k in range(length):
            expected.write(f"{registered['sample_a'][k]:04x} {registered['sample_b'][k]:04x} "
                           f"{registered['phase'][k]:04x} {registered['delay'][k]:x} "
                           f"{out['frame_advance'][k]:x} {out['frame_first'][k]:x} {out['frame_tag'][k]:x} "
                           f"{out['frame_active'][k]:x} {out['stopped'][k]:x} {out['early_start'][k]:x}\n")

    tags = out["frame_tag"][out["frame_first"] == 1]
    stopped_rises = int(np.sum((out["stopped"][1:] == 1) & (out["stopped"][:-1] == 0)))
    coverage = {
        "cycles": length,
        "frames": len(tags),
        "seed_frames": int(np.sum(tags == 3)),
        "valid_frames": int(np.sum(tags == 1)),
        "flush_frames": int(np.sum(tags == 0)),
        "early_starts": int(np.sum(out["early_start"])),
        "stopped_rises": stopped_rises,
        "retire_pulses": int(np.sum(retired)),
        "resets": int(np.sum((reset[1:] == 1) & (reset[:-1] == 0))) + 1,
    }
    minimum = {"seed_frames": 20, "valid_frames": 100, "flush_frames": 20, "early_starts": 50,
               "stopped_rises": 10, "retire_pulses": 100, "resets": 3}
    for name, least in minimum.items():
        if coverage[name] < least:
            raise SystemExit(f"input stage cases reach only {coverage[name]} {name}, fewer than {least}")
    return coverage


def resampler_inputs(generator):
    """Directed and random resampler input segments, with a reset between some."""
    segments = []

    def segment(length, samples_a, samples_b, phase, delay, reset_after=0):
        advance = generator.random(length) < 0.8
        first = generator.random(length) < 0.05
        tag = generator.integers(0, 4, length)
        frame = (advance.astype(np.int64) << 3) | (first.astype(np.int64) << 2) | tag
        for values in (samples_a, samples_b):
            if np.min(values) < -(1 << 13) or np.max(values) >= (1 << 13):
                raise SystemExit("resampler case sample outside 14 bits")
        if np.min(phase) < 0 or np.max(phase) >= (1 << 16) or np.min(delay) < 0 or np.max(delay) > 15:
            raise SystemExit("resampler case phase or delay outside its field")
        segments.append({
            "a": np.asarray(samples_a, dtype=np.int64),
            "b": np.asarray(samples_b, dtype=np.int64),
            "phase": np.asarray(phase, dtype=np.int64),
            "delay": np.asarray(delay, dtype=np.int64),
            "frame": frame,
            "reset_after": reset_after,
        })

    full = (-(1 << 13), (1 << 13))

    # random full-scale data, phase and delay
    n = 40_000
    segment(n, generator.integers(*full, n), generator.integers(*full, n),
            generator.integers(0, 1 << 16, n), generator.integers(0, 16, n), reset_after=3)

    # phase zero: each delay passes the samples straight through
    n = 16 * 64
    segment(n, generator.integers(*full, n), generator.integers(*full, n),
            np.zeros(n), np.repeat(np.arange(16), 64))

    # largest delay and phase, and the branch edges
    n = 4_000
    edges = np.array([0, 1, 2047, 2048, 2049, 63487, 63488, 65534, 65535])
    segment(n, generator.integers(*full, n), generator.integers(*full, n),
            generator.choice(edges, n), generator.choice([0, 1, 14, 15], n), reset_after=1)

    # full-scale extremes that overshoot and saturate
    n = 6_000
    pattern = np.where(np.arange(n) % 2 == 0, (1 << 13) - 1, -(1 << 13))
    blocks = np.where((np.arange(n) // 500) % 2 == 0, (1 << 13) - 1, -(1 << 13))
    segment(n, pattern, blocks, generator.integers(0, 1 << 16, n), generator.integers(0, 16, n))
    segment(n, -1 - pattern, -1 - blocks, np.full(n, 1 << 15), generator.integers(0, 16, n))

    # a slow sweep of the delay across its whole range on a tone
    n = 20_000
    position = 8.0 - 7.99 * np.cos(np.linspace(0.0, 3.0 * np.pi, n))
    fixed = np.floor(position * 65536).astype(np.int64)
    tone = np.round(8000 * np.sin(2 * np.pi * 0.043 * np.arange(n) ** 1.05)).astype(np.int64)
    segment(n, tone, -tone, fixed & 0xFFFF, fixed >> 16, reset_after=5)

    n = 10_000
    segment(n, generator.integers(*full, n), generator.integers(*full, n),
            generator.integers(0, 1 << 16, n), generator.integers(0, 16, n))
    return segments


def write_resampler(directory, generator):
    segments = resampler_inputs(generator)
    latency = resampler.LATENCY
    leading_reset = 3
    rows = []
    expected = {width: [] for width in WIDTHS}

    for _ in range(leading_reset):
        rows.append((0, 0, 0, 0, 0, 0))
        for width in WIDTHS:
            expected[width].append((0, 0, 0, 0))

    runs = [[]]
    for seg in segments:
        runs[-1].append(seg)
        if seg["reset_after"]:
            runs.append([])
    runs = [run for run in runs if run]

    for run in runs:
        tail = latency + 2
        fields = {}
        for name in ("a", "b", "phase", "delay", "frame"):
            fields[name] = np.concatenate([seg[name] for seg in run] + [np.zeros(tail, dtype=np.int64)])
        a, b, phase, delay, frame = (fields[name] for name in ("a", "b", "phase", "delay", "frame"))
        results = {width: resampler.resample(a, b, phase, delay, width) for width in WIDTHS}
        for m in range(len(a)):
            rows.append((1, a[m] & 0x3FFF, b[m] & 0x3FFF, phase[m], delay[m], frame[m]))
            for width in WIDTHS:
                if m >= latency:
                    re, im = results[width]
                    mask = (1 << width) - 1
                    expected[width].append((1, frame[m - latency], re[m - latency] & mask, im[m - latency] & mask))
                else:
                    expected[width].append((0, 0, 0, 0))
        for _ in range(run[-1]["reset_after"]):
            rows.append((0, int(generator.integers(0, 1 << 14)), int(generator.integers(0, 1 << 14)),
                         int(generator.integers(0, 1 << 16)), int(generator.integers(0, 16)),
                         int(generator.integers(0, 16))))
            for width in WIDTHS:
                expected[width].append((0, 0, 0, 0))

    with open(directory / "resampler_stimulus.txt", "w") as stimulus:
        for row in rows:
            stimulus.write("{:x} {:04x} {:04x} {:04x} {:x} {:x}\n".format(*row))
    for width in WIDTHS:
        with open(directory / f"resampler_expected_{width}.txt", "w") as out:
            for check, frame, re, im in expected[width]:
                out.write(f"{check:x} {frame:x} {re:04x} {im:04x}\n")

    at_limit = {"high": 0, "low": 0}
    for width in WIDTHS:
        limit = 1 << (width - 1)
        for seg in segments:
            for output in resampler.resample(seg["a"], seg["b"], seg["phase"], seg["delay"], width):
                at_limit["high"] += int(np.sum(output == limit - 1))
                at_limit["low"] += int(np.sum(output == -limit))
    if min(at_limit.values()) == 0:
        raise SystemExit(f"resampler cases do not reach both output limits: {at_limit}")
    return {"cycles": len(rows), "segments": len(segments), "at_upper_limit": at_limit["high"],
            "at_lower_limit": at_limit["low"]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.directory.mkdir(parents=True, exist_ok=True)
    generator = np.random.default_rng(arguments.seed)
    coverage = write_input_stage(arguments.directory, generator)
    print("input stage cases:", ", ".join(f"{k} {v}" for k, v in coverage.items()))
    coverage = write_resampler(arguments.directory, generator)
    print("resampler cases:", ", ".join(f"{k} {v}" for k, v in coverage.items()))


if __name__ == "__main__":
    main()
