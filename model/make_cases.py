"""Stimulus, plan and expected words of the top-level testbench runs, written into tests/cases/<run>/.

python3 -m model.make_cases            writes every run and the twiddle tables
python3 -m model.make_cases workload   writes one run

Each run is written for both revisions. The base revision's stimulus, plan and
expected words go into tests/cases/<run>/, and the respin's plan and expected
words into tests/cases/respin/<run>/, beside the same stimulus.
"""

import math
import pathlib
import re
import sys
from collections import namedtuple

import numpy as np

from model import combiner, estimator, fft, ofdr_model, resampler

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
RESPIN_CASES = CASES / "respin"
HEADER = "// made by model/make_cases.py: change the generator, not this file"

# The internal width is the top level's default, so the cases follow the RTL.
WIDTH = int(re.search(r"parameter\s+int\s+SAMPLE_WIDTH\s*=\s*(\d+)",
                      (ROOT / "rtl" / "ofdr_combiner.sv").read_text())[1])
PERIOD = 2048
LEAD = 64
SAMPLE_LIMIT = 8191
NOISE = 5.0

# plan entries, read by tb/ofdr_combiner_tb.sv and tb/ofdr_combiner_respin_tb.sv
PLAN_CYCLES = 0
PLAN_WORDS = 1
PLAN_DELIVERED = 2
PLAN_DROPPED = 3
PLAN_FINAL_STATUS = 4
PLAN_AVG_SHIFT = 5
PLAN_SEGMENT = 7
PLAN_RESET_SWEEP = 8
PLAN_RESET_WORD = 9
PLAN_RESET_CYCLES = 10
PLAN_STALLS = 11
PLAN_STALL = 12
PLAN_RANDOM_PERMILLE = 28
PLAN_RANDOM_CAP = 29
PLAN_EVENT = 30
PLAN_SEED = 40
PLAN_ZERO_SEGMENTS = 41
PLAN_FADE_BEFORE_RESET = 42
PLAN_FADE_AT_STOP = 43
PLAN_CLEARS = 44
PLAN_CLEAR_FIRST = 45
PLAN_CLEAR_STEP = 46
PLAN_CLEAR_SETS = 47
PLAN_CLEAR_GROUPS = 48
PLAN_CLEAR_PERIOD = 49
PLAN_WRITES = 64
PLAN_WRITE = 65
PLAN_PROBES = 80
PLAN_PROBE = 81
PLAN_DEPTH = 128
MAX_STALLS = 4
MAX_PROBES = 15
NO_ENTRY = 0xFFFFFFFF

STOPPED = 0x001
OVERFLOW = 0x100
EARLY_START = 0x200
FADE_HOLD = 0x400

# A CONTROL write reaches the sample domain within about 10 cycles of the
# cursor at which the bench issues it. The model applies it after this
# margin, and no frame may start within it.
WRITE_DELAY = 12
WRITE_MARGIN = 120


def control(enable, avg_shift):
    return (avg_shift << 4) | int(enable)


# OFDR-like stimulus

class Fiber:
    """Reflectors along the fiber under test, each with the polarization state of its place.

    The state turns slowly along the fiber, so neighbouring segments see
    similar but not equal Jones vectors, and it drifts a little from sweep
    to sweep, as do the reflector phases under strain.
    """

    def __init__(self, rng, reflectors=64, strong=4):
        self.rng = rng
        position = rng.uniform(12.0, 1010.0, size=reflectors)
        amplitude = rng.rayleigh(1.0, size=reflectors)
        strong_index = rng.choice(reflectors, size=strong, replace=False)
        amplitude[strong_index] *= 4.0
        self.position = position
        self.amplitude = amplitude
        self.phase = rng.uniform(0.0, 2.0 * math.pi, size=reflectors)
        self.turn_rate = rng.uniform(0.004, 0.012)
        self.ellipticity_rate = rng.uniform(0.002, 0.008)
        self.turn_offset = rng.uniform(0.0, math.pi)
        self.scale = None

    def jones(self, sweep):
        angle = self.turn_offset + self.turn_rate * self.position + 0.06 * sweep
        ellipticity = self.ellipticity_rate * self.position - 0.04 * sweep
        return np.cos(angle), np.sin(angle) * np.exp(1j * ellipticity)

    def phases(self, sweep):
        drift = np.random.default_rng(1000 + sweep).normal(0.0, 0.25, size=self.position.size)
        return self.phase + drift * (sweep > 0)

    def channels(self, sweep, grid):
        """Channels a and b (float, before scaling) at the grid coordinates of the samples."""
        jones_a, jones_b = self.jones(sweep)
        angle = 2.0 * math.pi * np.outer(grid, self.position) / PERIOD + self.phases(sweep)
        field = self.amplitude * np.exp(1j * angle)
        return (field * jones_a).real.sum(axis=1), (field * jones_b).real.sum(axis=1)


def deviation(rng, length=PERIOD):
    """Delay of each grid point behind its sample: a smooth drift of a few samples with some ripple."""
    j = np.arange(length, dtype=np.float64)
    start = rng.uniform(0.3, 0.8)
    total = rng.uniform(2.0, 4.5)
    ripple = rng.uniform(0.1, 0.3)
    cycles = rng.uniform(1.0, 3.0)
    offset = rng.uniform(0.0, 2.0 * math.pi)
    return start + total * (1.0 - np.cos(math.pi * j / length)) / 2.0 \
        + ripple * np.sin(2.0 * math.pi * cycles * j / length + offset)


def grid_of_samples(delay_words):
    """Grid coordinate g of each sample of the sweep, solving g - D(g) = t by fixed-point iteration."""
    grid_axis = np.arange(delay_words.size, dtype=np.float64)
    t = grid_axis.copy()
    g = t.copy()
    for _ in range(40):
        g = t + np.interp(g, grid_axis, delay_words)
    return g


def sweep_samples(fiber, sweep, rng, scale=1.0):
    """One sweep's pin values: (a, b, phase, delay) over its 2,048 cycles."""
    delays = deviation(rng)
    delay = np.floor(delays).astype(np.int64)
    phase = np.minimum(np.floor((delays - delay) * 65536.0), 65535).astype(np.int64)
    held = delay + phase / 65536.0
    a, b = fiber.channels(sweep, grid_of_samples(held))
    if fiber.scale is None:
        fiber.scale = 0.7 * SAMPLE_LIMIT / max(np.abs(a).max(), np.abs(b).max())
    a = a * fiber.scale * scale + rng.normal(0.0, NOISE, size=a.size)
    b = b * fiber.scale * scale + rng.normal(0.0, NOISE, size=b.size)
    a = np.clip(np.round(a), -SAMPLE_LIMIT, SAMPLE_LIMIT).astype(np.int64)
    b = np.clip(np.round(b), -SAMPLE_LIMIT, SAMPLE_LIMIT).astype(np.int64)
    return a, b, phase, delay


# Scenarios

class Segment:
    """The trace between two sample resets: pins by cursor, and what the sample domain is told."""

    def __init__(self, first, length, rng, avg_shift, noise=NOISE):
        self.first = first
        self.length = length
        self.pins = {
            "sample_a": np.round(rng.normal(0.0, noise, size=length)).astype(np.int64),
            "sample_b": np.round(rng.normal(0.0, noise, size=length)).astype(np.int64),
            "phase": np.zeros(length, dtype=np.int64),
            "delay": np.zeros(length, dtype=np.int64),
            "sweep_start": np.zeros(length, dtype=np.int64),
        }
        self.enable = np.ones(length, dtype=np.int64)
        self.avg_shift = np.full(length, avg_shift, dtype=np.int64)
        self.table = np.zeros(length, dtype=np.int64)
        self.starts = []


class Scenario:
    """One bench run: stimulus, CONTROL writes, output stalls and the plan for the bench."""

    def __init__(self, name, seed, avg_shift, length, segment_at=None, noise=NOISE):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.fiber = Fiber(self.rng)
        self.avg_shift = avg_shift
        self.length = length
        self.segment_at = segment_at
        self.plan = [0] * PLAN_DEPTH
        self.plan[PLAN_AVG_SHIFT] = avg_shift
        self.plan[PLAN_SEGMENT] = NO_ENTRY
        self.plan[PLAN_RESET_SWEEP] = NO_ENTRY
        self.plan[PLAN_RESET_WORD] = NO_ENTRY
        self.plan[PLAN_SEED] = seed
        self.writes = []
        self.stalls = []
        self.final_status = STOPPED
        self.sweep_count = 0
        self.reset_cut = None
        self.first_result = None
        # FADE_HOLD checks of the respin bench: STATUS reads after given words,
        # the fabric reset and the read once stopped, clears of bit 10
        self.probes = []
        self.fabric_reset_at = None
        self.stopped_by = None
        self.fade_clears = []
        self.clear_series = None
        if segment_at is None:
            self.segments = [Segment(0, length, self.rng, avg_shift, noise)]
        else:
            self.segments = [Segment(0, segment_at, self.rng, avg_shift, noise),
                             Segment(segment_at, length - segment_at, self.rng, avg_shift, noise)]

    def segment_of(self, cursor):
        for segment in reversed(self.segments):
            if cursor >= segment.first:
                return segment
        raise ValueError(cursor)

    def sweep(self, start, scale=1.0, samples=None):
        """A sweep whose first sample is driven at cursor start.

        samples, when given, is the pair (a, b) of the sweep's 2,048 samples
        on a grid that needs no resampling (in_phase and in_delay zero), in
        place of the fiber's.
        """
        segment = self.segment_of(start)
        local = start - segment.first
        if local + PERIOD > segment.length:
            raise ValueError(f"{self.name}: sweep at {start} runs past its segment")
        if samples is None:
            a, b, phase, delay = sweep_samples(self.fiber, self.sweep_count, self.rng, scale)
        else:
            a, b = samples
            phase = np.zeros(PERIOD, dtype=np.int64)
            delay = np.zeros(PERIOD, dtype=np.int64)
        window = slice(local, local + PERIOD)
        segment.pins["sample_a"][window] = a
        segment.pins["sample_b"][window] = b
        segment.pins["phase"][window] = phase
        segment.pins["delay"][window] = delay
        segment.pins["sweep_start"][local] = 1
        segment.starts.append(start)
        self.sweep_count += 1

    def pulses(self, first, count, step):
        """Extra in_sweep_start pulses, which the input stage ignores inside a frame."""
        for index in range(count):
            cursor = first + index * step
            segment = self.segment_of(cursor)
            segment.pins["sweep_start"][cursor - segment.first] = 1

    def write(self, cursor, enable, avg_shift):
        """A CONTROL write that the bench issues when the stimulus reaches cursor."""
        self.writes.append((cursor, control(enable, avg_shift)))
        self.model_control(cursor, enable, avg_shift)

    def model_control(self, cursor, enable=None, avg_shift=None):
        """What the sample domain takes from a CONTROL change at cursor, without a timed bench write."""
        segment = self.segment_of(cursor)
        local = cursor - segment.first + WRITE_DELAY
        for start in segment.starts:
            if -WRITE_DELAY <= start - cursor < WRITE_MARGIN:
                raise ValueError(f"{self.name}: CONTROL change at {cursor} too close to the sweep at {start}")
        if enable is not None:
            segment.enable[local:] = int(enable)
        if avg_shift is not None:
            segment.avg_shift[local:] = avg_shift

    def table_from(self, cursor, index):
        segment = self.segment_of(cursor)
        segment.table[cursor - segment.first:] = index

    def stall(self, sweep, word, delay, length):
        """out_ready low for length cycles, from delay cycles after word `word` of delivered sweep `sweep` is taken."""
        if len(self.stalls) == MAX_STALLS:
            raise ValueError("too many stalls")
        self.stalls.append((sweep, word, delay, length))


def segment_model_inputs(segment, skip, tail=4 * PERIOD):
    """Pins from the first cycle that the released pin registers take, with the per-cycle controls.

    The trace runs on for `tail` cycles of zero pins after the stimulus,
    as the bench drives them, so that flush frames can push the last
    sweeps out.
    """
    pins = {name: np.concatenate([values[skip:], np.zeros(tail, dtype=np.int64)])
            for name, values in segment.pins.items()}
    shift = skip - 1
    controls = []
    for values in (segment.enable, segment.avg_shift, segment.table):
        values = np.concatenate([values, np.full(tail, values[-1], dtype=np.int64)])
        controls.append(values[shift:] if shift >= 0 else np.concatenate([values[:1], values]))
    return pins, controls


def ready_with_stalls(sweeps, arrivals, stalls, length):
    """out_ready by cycle, with each stall placed after its trigger word as the bench places it."""
    ready = np.ones(length, dtype=np.int64)
    for sweep, word, delay, stall_length in stalls:
        result = ofdr_model.output_stream(sweeps, arrivals, ready)
        index = sweep * ofdr_model.SWEEP_WORDS + word
        if index >= len(result.transfers):
            raise ValueError(f"stall trigger word {word} of sweep {sweep} never leaves")
        cycle = result.transfers[index][0]
        ready[cycle + 1 + delay:cycle + 1 + delay + stall_length] = 0
    return ready


def stream_of(scenario, segment, skip, tables, stalls, revision="base"):
    pins, (enable, avg_shift, table) = segment_model_inputs(segment, skip)
    sweeps, arrivals, _ = ofdr_model.run(pins, enable, avg_shift, table, tables, WIDTH, revision=revision)
    length = len(enable) + 6 * PERIOD
    ready = ready_with_stalls(sweeps, arrivals, stalls, length)
    result = ofdr_model.output_stream(sweeps, arrivals, ready)
    check_margin(scenario, sweeps, arrivals, stalls, length, result)
    return sweeps, arrivals, result


# Stalls that moved by this much must give the same drops
# and zero-filled segments, within the slack that expected_words allows. A
# stall within the budget is only shortened, because the budget is exact.
MARGIN = 16


def check_margin(scenario, sweeps, arrivals, stalls, length, result):
    if not stalls:
        return
    loose = set()
    for number, outcome in enumerate(result.outcomes):
        for segment in outcome if isinstance(outcome, list) else []:
            loose.update((number, s) for s in (segment - 1, segment, segment + 1))
    budget = combiner.stall_budget()
    for move in (-MARGIN, MARGIN):
        for stretch in (-MARGIN, MARGIN):
            moved = [(sweep, word, max(0, delay + move),
                      cycles + (min(stretch, 0) if cycles <= budget else stretch))
                     for sweep, word, delay, cycles in stalls]
            ready = ready_with_stalls(sweeps, arrivals, moved, length)
            other = ofdr_model.output_stream(sweeps, arrivals, ready)
            for number, (first, second) in enumerate(zip(result.outcomes, other.outcomes)):
                if (first == "dropped") != (second == "dropped"):
                    raise ValueError(f"{scenario.name}: sweep {number} drops only on one side of the margin")
                if isinstance(second, list) and any((number, s) not in loose for s in second):
                    raise ValueError(f"{scenario.name}: sweep {number} loses other segments within the margin")


def expected_words(sweeps, arrivals, result):
    """Expected word entries {zero allowed, last, data} of the sweeps that leave, in order.

    Every entry holds the model's word, also where the output model sends
    zeros. A segment that it zero-fills may arrive as zeros or complete, and
    so may its neighbours, because the judgement of a segment against its
    slot is decided within a cycle or two.
    """
    leaving = [sweep for sweep, arrival in zip(sweeps, arrivals) if arrival is not None]
    lines = []
    zero_segments = 0
    transfers = iter(result.transfers)
    for sweep, outcome in zip(leaving, result.outcomes):
        if outcome == "dropped":
            continue
        loose = set()
        for segment in outcome:
            loose.update((segment - 1, segment, segment + 1))
        zero_segments += len(outcome)
        for index, word in enumerate(sweep.words):
            _, sent, last = next(transfers)
            segment = index // combiner.WORDS
            if sent != (0 if segment in outcome else word) or last != (index == combiner.SWEEP_WORDS - 1):
                raise ValueError(f"output model word {index} of the sweep at {sweep.frame.start} is not the sweep's")
            lines.append((int(segment in loose) << 33) | (int(last) << 32) | int(word))
    if next(transfers, None) is not None:
        raise ValueError("output model sends more words than its sweeps hold")
    return lines, zero_segments


def sweep_table():
    return [int(word) for word in fft.twiddle_table()]


def scaled_table():
    """The default table with both parts scaled by 3/4, as a reload that changes every sweep's result."""
    words = []
    for word in fft.twiddle_table():
        re = word & 0xFFFF
        im = (word >> 16) & 0xFFFF
        re -= (re >> 15) << 16
        im -= (im >> 15) << 16
        re = math.floor(re * 3 / 4 + 0.5)
        im = math.floor(im * 3 / 4 + 0.5)
        words.append(((im & 0xFFFF) << 16) | (re & 0xFFFF))
    return words


TABLES = None


def tables():
    global TABLES
    if TABLES is None:
        TABLES = [sweep_table(), scaled_table()]
    return TABLES


# Runs

def back_to_back(scenario, count, first=LEAD):
    for number in range(count):
        scenario.sweep(first + number * PERIOD)
    return [first + number * PERIOD for number in range(count)]


def workload():
    scenario = Scenario("workload", 11, 3, LEAD + 6 * PERIOD + 32)
    starts = back_to_back(scenario, 6)
    scenario.write(starts[-1] + 1000, False, 3)
    return scenario


def stall_budget():
    budget = combiner.stall_budget()
    scenario = Scenario("stall_budget", 12, 4, LEAD + 6 * PERIOD + 32)
    starts = back_to_back(scenario, 6)
    # the whole budget in mid-burst, then across the start of a burst
    scenario.stall(1, 100, 0, budget)
    scenario.stall(1, 1023, 1040, budget)
    # 150 cycles near word 800, then at the end of a burst
    scenario.stall(3, 800, 0, 150)
    scenario.stall(4, 1020, 0, 100)
    scenario.write(starts[-1] + 1000, False, 4)
    return scenario


def stall_overflow():
    scenario = Scenario("stall_overflow", 13, 4, LEAD + 7 * PERIOD + 32)
    starts = back_to_back(scenario, 7)
    # The stall starts after every segment of sweep 0 has reached the
    # buffer, so sweep 0 leaves whole and sweep 1 finds no slot.
    scenario.stall(0, 900, 0, 1700)
    # A stall after the words of a sweep have started to leave
    scenario.stall(3, 300, 0, 700)
    # A stray start sets EARLY_START too, so that the run ends with two
    # sticky bits for the bench to clear.
    scenario.pulses(starts[2] + 600, 1, 1)
    scenario.write(starts[-1] + 1000, False, 4)
    scenario.final_status = STOPPED | OVERFLOW | EARLY_START
    return scenario


def irregular():
    gaps = (0, 1, 37, 3000, 0, 523)
    scenario = Scenario("irregular", 14, 8, LEAD + 7 * PERIOD + sum(gaps) + 32)
    starts = [LEAD]
    for gap in gaps:
        starts.append(starts[-1] + PERIOD + gap)
    for number, start in enumerate(starts):
        scale = {2: 1.75, 5: 0.04}.get(number, 1.0)
        scenario.sweep(start, scale)
    scenario.write(starts[1] + 900, True, 0)
    # Early in a frame, before the sweep of two frames back has reached the
    # estimator. That sweep must still average with 0, and the value 2 holds
    # from the next sweep on.
    scenario.write(starts[3] + 24, True, 2)
    scenario.write(starts[4] + 1500, True, 5)
    scenario.write(starts[-1] + 1000, False, 5)
    scenario.plan[PLAN_RANDOM_PERMILLE] = 80
    scenario.plan[PLAN_RANDOM_CAP] = 100
    return scenario


def sample_reset():
    # One sweep more than the trigger needs, so that a slower pipeline still
    # reaches word 500 of sweep 2 before the segment ends.
    segment_at = LEAD + 6 * PERIOD + 16
    first_after = segment_at + 300
    scenario = Scenario("sample_reset", 15, 2, first_after + 3 * PERIOD + 32, segment_at)
    back_to_back(scenario, 6)
    scenario.pulses(segment_at, 1, 1)
    starts = back_to_back(scenario, 3, first_after)
    scenario.write(starts[-1] + 1000, False, 2)
    scenario.plan[PLAN_SEGMENT] = segment_at
    scenario.plan[PLAN_RESET_SWEEP] = 2
    scenario.plan[PLAN_RESET_WORD] = 500
    scenario.plan[PLAN_RESET_CYCLES] = 60
    scenario.reset_cut = 2
    return scenario


def fabric_reset():
    scenario = Scenario("fabric_reset", 16, 3, LEAD + 10 * PERIOD + 32)
    starts = back_to_back(scenario, 10)
    scenario.pulses(starts[0] + 600, 1, 1)
    # sweep 0 loses segments, which sets OVERFLOW before the reset
    scenario.stall(0, 200, 0, 600)
    reset_at = starts[3] + 800
    scenario.model_control(reset_at, enable=False, avg_shift=4)
    # STOPPED is due two frames after the reset; the enable waits a frame more
    enable_at = starts[7] + 1000
    scenario.model_control(enable_at, enable=True, avg_shift=6)
    scenario.write(starts[9] + 1000, False, 6)
    scenario.plan[PLAN_EVENT] = reset_at
    scenario.plan[PLAN_EVENT + 3] = enable_at
    scenario.plan[PLAN_EVENT + 4] = 6
    scenario.final_status = STOPPED | EARLY_START
    # sweeps 0 to 3 were framed before the reset and all leave before STOPPED
    scenario.plan[PLAN_EVENT + 1] = 4
    scenario.plan[PLAN_EVENT + 2] = 0
    scenario.fabric_reset_at = reset_at
    scenario.stopped_by = enable_at
    return scenario


def disable_reload():
    scenario = Scenario("disable_reload", 17, 3, LEAD + 9 * PERIOD + 600)
    starts = back_to_back(scenario, 9)
    disable_at = starts[2] + 1000
    scenario.model_control(disable_at, enable=False)
    # STOPPED is due at starts[5], the reload takes about 1,300 cycles, and
    # the enable waits a frame more
    reload_at = starts[5]
    scenario.table_from(reload_at, 1)
    enable_at = starts[6] + 1700
    scenario.model_control(enable_at, enable=True)
    stop_at = starts[8] + PERIOD + 500
    scenario.model_control(stop_at, enable=False)
    scenario.plan[PLAN_EVENT] = starts[1] + 500
    scenario.plan[PLAN_EVENT + 1] = disable_at
    scenario.plan[PLAN_EVENT + 2] = 3
    scenario.plan[PLAN_EVENT + 3] = enable_at
    scenario.plan[PLAN_EVENT + 4] = stop_at
    return scenario


def registers():
    gap = 700
    scenario = Scenario("registers", 18, 5, LEAD + 4 * PERIOD + gap + 32)
    starts = [LEAD, LEAD + PERIOD, LEAD + 2 * PERIOD + gap, LEAD + 3 * PERIOD + gap]
    for start in starts:
        scenario.sweep(start)
    # Two CONTROL writes back to back between frames, where each value is
    # taken at once, so the later sweeps average with the second value.
    scenario.plan[PLAN_EVENT] = starts[1] + PERIOD + 60
    scenario.plan[PLAN_EVENT + 1] = control(True, 1)
    scenario.plan[PLAN_EVENT + 2] = control(True, 6)
    scenario.model_control(starts[1] + PERIOD + 60, avg_shift=6)
    # early starts while EARLY_START is cleared, then a clear with no event
    scenario.pulses(starts[2] + 400, 100, 4)
    scenario.plan[PLAN_EVENT + 3] = starts[2] + 450
    scenario.plan[PLAN_EVENT + 4] = starts[2] + 1200
    # OVERFLOW from sweep 0, then a clear of it while early starts arrive
    scenario.stall(0, 200, 0, 600)
    scenario.plan[PLAN_EVENT + 5] = starts[3] + 1000
    scenario.pulses(starts[3] + 1300, 100, 4)
    scenario.plan[PLAN_EVENT + 6] = starts[3] + 1350
    scenario.fade_clears = [starts[3] + 1350]
    scenario.plan[PLAN_EVENT + 7] = 2
    scenario.write(starts[3] + 1850, False, 6)
    scenario.final_status = STOPPED | EARLY_START
    return scenario


# Faint reflectors, each on the last bin of its segment: (segment, amplitude
# in LSB, phase of channel a, phase of channel b), None for a channel that
# does not see it. After a dark sweep has seeded every average with zero,
# they leave some segments with max(A, B) of 1 to 3 units of S. The values
# were found by a search with the model, and faint_reflectors() checks them,
# so a change to the rounding of the datapath calls for a new search.
FAINT_REFLECTORS = (
    (24, 128, 4.88, None), (25, 104, None, 0.43), (4, 118, 1.04, 0.52),
    (14, 106, 3.75, None), (28, 80, None, 2.85), (8, 83, 1.92, 0.89),
    (26, 120, 0.66, None), (2, 142, None, 3.57), (13, 72, 0.4, 2.17),
)
FAINT_SEGMENTS = 3


def faint_samples():
    t = np.arange(PERIOD)
    a = np.zeros(PERIOD)
    b = np.zeros(PERIOD)
    for segment, amplitude, phase_a, phase_b in FAINT_REFLECTORS:
        angle = 2.0 * math.pi * (32 * segment + 31) * t / PERIOD
        if phase_a is not None:
            a += amplitude * np.cos(angle + phase_a)
        if phase_b is not None:
            b += amplitude * np.cos(angle + phase_b)
    return np.round(a).astype(np.int64), np.round(b).astype(np.int64)


def faint_averages(samples, avg_shift):
    """Stored averages (A, B, Re C, Im C) of each segment after a dark seed sweep and this one."""
    zeros = np.zeros(PERIOD, dtype=np.int64)
    re, im = resampler.resample(samples[0], samples[1], zeros, zeros, WIDTH)
    (a_re, a_im), (b_re, b_im) = ofdr_model.local_spectra(re, im, tables()[0], WIDTH)
    averages = []
    for segment in range(estimator.SEGMENTS):
        powers = estimator.segment_powers(a_re[segment], a_im[segment], b_re[segment], b_im[segment])
        averages.append(tuple(estimator.average_update(0, power, avg_shift, False) for power in powers))
    return averages


def faint_reflectors():
    scenario = Scenario("faint_reflectors", 20, 8, LEAD + 2 * PERIOD + 32, noise=0.0)
    samples = faint_samples()
    low = [segment for segment, (a, b, _, _) in enumerate(faint_averages(samples, 8)) if 1 <= max(a, b) <= 3]
    if len(low) < FAINT_SEGMENTS:
        raise ValueError(f"faint_reflectors: only segments {low} have averages of 1 to 3")
    zeros = np.zeros(PERIOD, dtype=np.int64)
    scenario.sweep(LEAD, samples=(zeros, zeros))
    scenario.sweep(LEAD + PERIOD, samples=samples)
    scenario.write(LEAD + PERIOD + 1000, False, 8)
    return scenario


def enable_in_flush():
    scenario = Scenario("enable_in_flush", 19, 3, LEAD + 7 * PERIOD + 32)
    starts = back_to_back(scenario, 7)
    # A disable of one fabric cycle in mid-frame makes the next frame seed.
    pulse_at = starts[1] + 700
    scenario.model_control(pulse_at, enable=False)
    scenario.model_control(pulse_at + 3, enable=True)
    # A disable in mid-frame and an enable inside the flush frame that
    # follows: the flush completes and the next start opens a seeding frame.
    disable_at = starts[3] + 1000
    scenario.model_control(disable_at, enable=False)
    enable_at = starts[4] + 1000
    scenario.model_control(enable_at, enable=True)
    scenario.write(starts[6] + 1000, False, 3)
    scenario.plan[PLAN_EVENT] = pulse_at
    scenario.plan[PLAN_EVENT + 1] = disable_at
    scenario.plan[PLAN_EVENT + 2] = enable_at
    scenario.plan[PLAN_EVENT + 3] = starts[5] + 1000
    return scenario


# Respin: fade hold. Each segment of these sweeps carries one tone in the
# middle of its band in both channels, so its cross-power level follows the
# tone's amplitude. With AVG_SHIFT 0 the averages are the sweep's own sums, so
# a segment fades in exactly the sweep that leaves it dark. Noise of 5 LSB
# leaves a dark segment at about level 45, and the two faint amplitudes put a
# segment just under the floor (level 60 to 63) and just over it (64 to 67).
# The amplitudes were found with the model, and FadeScenario.check_fades() checks them.
TONE_BIN = 16
BRIGHT = 300
FAINT_HELD = 42
FAINT_LIT = 58


def tone_samples(seed, dark=(), held=(), lit=()):
    """Samples (a, b) of a sweep with a tone in every segment: none in dark, faint in held and lit."""
    rng = np.random.default_rng(seed)
    t = np.arange(PERIOD)
    a = np.zeros(PERIOD)
    b = np.zeros(PERIOD)
    phases = rng.uniform(0.0, 2.0 * math.pi, size=(estimator.SEGMENTS, 2))
    for segment in range(estimator.SEGMENTS):
        amplitude = 0 if segment in dark else FAINT_HELD if segment in held else FAINT_LIT if segment in lit else BRIGHT
        angle = 2.0 * math.pi * (32 * segment + TONE_BIN) * t / PERIOD
        a += amplitude * np.cos(angle + phases[segment, 0])
        b += 0.8 * amplitude * np.cos(angle + phases[segment, 1])
    a += rng.normal(0.0, NOISE, size=PERIOD)
    b += rng.normal(0.0, NOISE, size=PERIOD)
    return np.round(a).astype(np.int64), np.round(b).astype(np.int64)


def fade_levels(sweep):
    """Cross-power level of each segment of a sweep at AVG_SHIFT 0, from its local spectra."""
    (a_re, a_im), (b_re, b_im) = sweep.spectra
    levels = []
    for segment in range(estimator.SEGMENTS):
        powers = estimator.segment_powers(a_re[segment], a_im[segment], b_re[segment], b_im[segment])
        levels.append(estimator.cross_level(*(power << estimator.FRACTION_BITS for power in powers[2:])))
    return levels


class FadeScenario(Scenario):
    """A run of tone sweeps, each with its planned faded segments, checked against the respin model."""

    def __init__(self, name, seed, length, segment_at=None):
        super().__init__(name, seed, 0, length, segment_at)
        self.intended = []

    def tone_sweep(self, start, dark=(), held=(), lit=()):
        samples = tone_samples(self.plan[PLAN_SEED] * 100 + self.sweep_count, dark, held, lit)
        self.intended.append((set(range(1, estimator.SEGMENTS)) & (set(dark) | set(held)), set(held), set(lit)))
        self.sweep(start, samples=samples)

    def check_fades(self, traces, revision):
        sweeps = [sweep for trace in traces for sweep in trace.sweeps]
        for number, (sweep, (holds, held, lit)) in enumerate(zip(sweeps, self.intended)):
            levels = fade_levels(sweep)
            below = {segment for segment in range(1, estimator.SEGMENTS) if levels[segment] < estimator.FADE_FLOOR}
            if below != holds or set(sweep.fade_holds) != (holds if revision == "respin" else set()):
                raise ValueError(f"{self.name}: sweep {number} holds {sweep.fade_holds}, planned {sorted(holds)}")
            if any(not 60 <= levels[s] < 64 for s in held) or any(not 64 <= levels[s] < 68 for s in lit):
                raise ValueError(f"{self.name}: sweep {number} faint levels {[levels[s] for s in sorted(held | lit)]}")


def fade_hold():
    # Segment 0 dark in the seed sweep and the next two, then a sweep with
    # fades in mid-sweep, cut by a sample reset at word 500 with the bit set.
    # After the reset the same again with other segments.
    segment_at = LEAD + 7 * PERIOD + 16
    first_after = segment_at + 300
    scenario = FadeScenario("fade_hold", 21, first_after + 4 * PERIOD + 32, segment_at)
    starts = [LEAD + number * PERIOD for number in range(7)]
    for start in starts[:3]:
        scenario.tone_sweep(start, dark=(0,))
    scenario.tone_sweep(starts[3], dark=(1, 9, 10, 20, 31), held=(14, 25), lit=(15, 26))
    for start in starts[4:]:
        scenario.tone_sweep(start)
    scenario.pulses(segment_at, 1, 1)
    after = [first_after + number * PERIOD for number in range(4)]
    scenario.tone_sweep(after[0], dark=(0,))
    scenario.tone_sweep(after[1], dark=(0,))
    scenario.tone_sweep(after[2], dark=(0, 2, 3, 30), held=(17,), lit=(18,))
    scenario.tone_sweep(after[3])
    scenario.write(after[3] + 1000, False, 0)
    scenario.plan[PLAN_SEGMENT] = segment_at
    scenario.plan[PLAN_RESET_SWEEP] = 3
    scenario.plan[PLAN_RESET_WORD] = 500
    scenario.plan[PLAN_RESET_CYCLES] = 60
    scenario.reset_cut = 3
    # (trace, delivered sweep of the trace, word)
    scenario.probes = [(0, 1, 40), (0, 2, 40), (0, 3, 32), (1, 0, 40), (1, 1, 40), (1, 2, 64)]
    return scenario


# Clears of FADE_HOLD while the estimator takes a dark sweep, which holds a
# segment every 32 cycles for about 1,000 cycles of each frame. Each group of
# clears falls into one such stretch, with the read after each clear 88 cycles
# (800 ns) later. The clears are 117 cycles apart, 21 more than a multiple
# of 32, and each group starts 2 cycles later in its frame than the one
# before, so that the 36 clears fall at all 32 phases of the segment.
CLEAR_FIRST = 260
CLEAR_STEP = 117
CLEAR_COUNT = 6
CLEAR_GROUP_SHIFT = 2
CLEAR_READ = 88


def fade_status():
    # A bright seed sweep, six dark sweeps and four bright ones. The clears
    # run while the dark sweeps pass the estimator, and the fabric reset
    # comes while it takes the bright ones, with the bit set and no new fade.
    scenario = FadeScenario("fade_status", 22, LEAD + 11 * PERIOD + 32)
    starts = [LEAD + number * PERIOD for number in range(11)]
    scenario.tone_sweep(starts[0])
    for start in starts[1:7]:
        scenario.tone_sweep(start, dark=range(estimator.SEGMENTS))
    for start in starts[7:]:
        scenario.tone_sweep(start)
    scenario.clear_series = (starts[3] + CLEAR_FIRST, CLEAR_STEP, CLEAR_COUNT, PERIOD + CLEAR_GROUP_SHIFT, 6)
    reset_at = starts[10] + 800
    scenario.model_control(reset_at, enable=False, avg_shift=4)
    scenario.fabric_reset_at = reset_at
    scenario.plan[PLAN_EVENT] = reset_at
    return scenario


RUNS = {
    "workload": workload,
    "stall_budget": stall_budget,
    "stall_overflow": stall_overflow,
    "irregular": irregular,
    "sample_reset": sample_reset,
    "fabric_reset": fabric_reset,
    "disable_reload": disable_reload,
    "registers": registers,
    "enable_in_flush": enable_in_flush,
    "faint_reflectors": faint_reflectors,
    "fade_hold": fade_hold,
    "fade_status": fade_status,
}
FADE_RUNS = ("fade_hold", "fade_status")


# FADE_HOLD as the bench reads it. A sweep reaches the estimator about 85
# cycles into the frame two after its own, one word a cycle, segment s raises
# its event 27 cycles after its first word, and the sample domain sets the
# sticky bit one cycle later. The generator takes that time within
# EVENT_MARGIN either way, and refuses a check whose outcome would change
# within it.
EVENT_OFFSET = 113
EVENT_MARGIN = 100
SEGMENT_CYCLES = combiner.WORDS

Trace = namedtuple("Trace", "segment skip sweeps arrivals result")


def processed(trace):
    """Sweeps that reach the estimator, in order, each with its outcome (dropped, or its zero-filled segments)."""
    leaving = [(sweep, arrival) for sweep, arrival in zip(trace.sweeps, trace.arrivals) if arrival is not None]
    return [(sweep, arrival, outcome) for (sweep, arrival), outcome in zip(leaving, trace.result.outcomes)]


def fade_events(trace):
    """Stimulus cycle of every fade hold of a trace."""
    offset = trace.segment.first + trace.skip - ofdr_model.STREAM_OFFSET + EVENT_OFFSET
    return [offset + arrival + SEGMENT_CYCLES * segment
            for sweep, arrival, _ in processed(trace) for segment in sweep.fade_holds]


def fade_at_cursor(scenario, trace, cursor, clears):
    """Bit 10 at a read issued at a stimulus cycle, with clears of it written at the cycles given."""
    outcomes = set()
    for shift in (-EVENT_MARGIN, EVENT_MARGIN):
        events = [event + shift for event in fade_events(trace)]
        outcomes.add(int(any(event < cursor and not any(event < clear < cursor for clear in clears)
                             for event in events)))
    if len(outcomes) != 1:
        raise ValueError(f"{scenario.name}: FADE_HOLD at stimulus cycle {cursor} depends on the pipeline's timing")
    return outcomes.pop()


def fade_after_word(scenario, trace, delivered, word, settled=True):
    """Bit 10 when the sink has taken a word of the trace's delivered sweep `delivered`.

    A settled read comes at least three hclk cycles after the word, so the
    word's own segment counts.
    """
    sweeps = processed(trace)
    position = [number for number, (_, _, outcome) in enumerate(sweeps) if outcome != "dropped"][delivered]
    last_segment = word // combiner.WORDS if settled else word // combiner.WORDS - 1
    if any(sweep.fade_holds for sweep, _, _ in sweeps[:position]) \
            or any(segment <= last_segment for segment in sweeps[position][0].fade_holds):
        return 1
    # The next sweep reaches the estimator a frame later, after the words of
    # this one have left, unless stalls hold them back.
    later = sweeps[position:position + (3 if scenario.stalls else 1)]
    if any(sweep.fade_holds for sweep, _, _ in later):
        raise ValueError(f"{scenario.name}: FADE_HOLD at word {word} of sweep {delivered} is not decided")
    return 0


def clear_cursors(scenario):
    first, step, count, period, groups = scenario.clear_series
    return [first + group * period + number * step for group in range(groups) for number in range(count)]


def clear_series_sets(scenario, trace):
    """Whether fade holds come every segment from before each clear of the series to after the read behind it."""
    events = sorted(fade_events(trace))
    for clear in clear_cursors(scenario):
        window = [event for event in events
                  if clear - 2 * EVENT_MARGIN <= event <= clear + CLEAR_READ + 2 * EVENT_MARGIN]
        if not window or window[0] > clear - EVENT_MARGIN or window[-1] < clear + CLEAR_READ + EVENT_MARGIN \
                or max(later - earlier for earlier, later in zip(window, window[1:])) > SEGMENT_CYCLES:
            return 0
    return 1


def fade_entries(scenario, traces, plan, revision):
    """Plan entries of the FADE_HOLD checks, and bit 10 of the final STATUS."""
    first_delivered = []
    count = 0
    for number, trace in enumerate(traces):
        first_delivered.append(count)
        count += scenario.reset_cut + 1 if number == 0 and scenario.reset_cut is not None else len(trace.result.delivered)
    if len(scenario.probes) > MAX_PROBES:
        raise ValueError("too many probes")
    plan[PLAN_PROBES] = len(scenario.probes)
    for index, (number, delivered, word) in enumerate(scenario.probes):
        value = fade_after_word(scenario, traces[number], delivered, word)
        plan[PLAN_PROBE + 3 * index:PLAN_PROBE + 3 * index + 3] = [first_delivered[number] + delivered, word, value]
    if scenario.reset_cut is not None:
        plan[PLAN_FADE_BEFORE_RESET] = fade_after_word(scenario, traces[0], scenario.reset_cut,
                                                       plan[PLAN_RESET_WORD], settled=False)
    clears = list(scenario.fade_clears)
    if scenario.clear_series is not None:
        first, step, count, period, groups = scenario.clear_series
        sets = clear_series_sets(scenario, traces[0])
        if fade_events(traces[0]) and not sets:
            raise ValueError(f"{scenario.name}: the fade holds do not cover every clear of the series")
        plan[PLAN_CLEARS:PLAN_CLEAR_PERIOD + 1] = [count, first, step, sets, groups, period]
        clears += clear_cursors(scenario)
    if scenario.fabric_reset_at is not None:
        before = fade_at_cursor(scenario, traces[0], scenario.fabric_reset_at, clears)
        if fade_at_cursor(scenario, traces[0], scenario.fabric_reset_at + 40, clears) != before:
            raise ValueError(f"{scenario.name}: a fade hold during the fabric reset")
        plan[PLAN_FADE_BEFORE_RESET] = before
        stopped_by = scenario.stopped_by if scenario.stopped_by is not None else scenario.length
        plan[PLAN_FADE_AT_STOP] = fade_at_cursor(scenario, traces[0], stopped_by, clears)
    last_clears = clears if len(traces) == 1 else []
    if fade_at_cursor(scenario, traces[-1], 1 << 30, last_clears):
        plan[PLAN_FINAL_STATUS] |= FADE_HOLD
    if isinstance(scenario, FadeScenario):
        scenario.check_fades(traces, revision)


def build(scenario, revision="base"):
    """Run the model over the scenario; returns (stimulus words, expected lines, plan, zero-filled segments)."""
    plan = scenario.plan
    all_lines = []
    zero_segments = 0
    delivered = 0
    dropped = 0
    cut = scenario.reset_cut
    traces = []
    for number, segment in enumerate(scenario.segments):
        skip = 0 if number == 0 else 2
        stalls = scenario.stalls if number == 0 else []
        sweeps, arrivals, result = stream_of(scenario, segment, skip, tables(), stalls, revision)
        traces.append(Trace(segment, skip, sweeps, arrivals, result))
        lines, zeros = expected_words(sweeps, arrivals, result)
        if number == 0 and cut is not None:
            lines = lines[:(cut + 1) * ofdr_model.SWEEP_WORDS]
        else:
            delivered = len(result.delivered)
            dropped = len(result.dropped)
        all_lines.extend(lines)
        zero_segments += zeros
        if number == 0:
            scenario.first_result = result
    plan[PLAN_WORDS] = len(all_lines)
    plan[PLAN_DELIVERED] = delivered
    plan[PLAN_DROPPED] = dropped
    plan[PLAN_ZERO_SEGMENTS] = NO_ENTRY if zero_segments else 0
    plan[PLAN_FINAL_STATUS] = scenario.final_status
    plan[PLAN_STALLS] = len(scenario.stalls)
    for index, stall in enumerate(scenario.stalls):
        plan[PLAN_STALL + 4 * index:PLAN_STALL + 4 * index + 4] = list(stall)
    plan[PLAN_WRITES] = len(scenario.writes)
    for index, (cursor, value) in enumerate(scenario.writes):
        plan[PLAN_WRITE + 2 * index] = cursor
        plan[PLAN_WRITE + 2 * index + 1] = value
    if revision == "respin" or scenario.name in FADE_RUNS:
        fade_entries(scenario, traces, plan, revision)

    stimulus = []
    for segment in scenario.segments:
        pins = segment.pins
        for t in range(segment.length):
            word = (int(pins["sweep_start"][t]) << 48) | (int(pins["delay"][t]) << 44) \
                | (int(pins["phase"][t]) << 28) | ((int(pins["sample_b"][t]) & 0x3FFF) << 14) \
                | (int(pins["sample_a"][t]) & 0x3FFF)
            stimulus.append(word)
    plan[PLAN_CYCLES] = len(stimulus)
    return stimulus, all_lines, plan, zero_segments


def write_hex(path, values, digits, comment):
    with open(path, "w") as stream:
        stream.write(f"{HEADER}\n// {comment}\n")
        for value in values:
            stream.write(f"{value:0{digits}x}\n")


def write_run(name):
    stimulus_written = None
    for revision, folder in (("base", CASES / name), ("respin", RESPIN_CASES / name)):
        scenario = RUNS[name]()
        stimulus, lines, plan, zero_segments = build(scenario, revision)
        folder.mkdir(parents=True, exist_ok=True)
        if stimulus_written is None:
            write_hex(folder / "stimulus.hex", stimulus, 13,
                      "one cycle a line: {in_sweep_start, in_delay[3:0], in_phase[15:0], in_sample_b[13:0], in_sample_a[13:0]}")
            stimulus_written = stimulus
        elif stimulus != stimulus_written:
            raise ValueError(f"{name}: the stimulus differs between the revisions")
        write_hex(folder / "expected.hex", lines, 9,
                  "one output word a line: {zero allowed, out_last, out_data[31:0]}")
        write_hex(folder / "plan.hex", [value & 0xFFFFFFFF for value in plan], 8,
                  "run parameters, indexed as in the testbench's PLAN_ names")
        fades = ""
        if revision == "respin":
            fades = f", FADE_HOLD at the end {int(bool(plan[PLAN_FINAL_STATUS] & FADE_HOLD))}"
        print(f"{name} ({revision}): {len(stimulus)} cycles, {len(lines)} words, delivered {plan[PLAN_DELIVERED]}, "
              f"dropped {plan[PLAN_DROPPED]}, zero-filled segments {zero_segments}{fades}")


def write_tables():
    CASES.mkdir(parents=True, exist_ok=True)
    write_hex(CASES / "twiddle.hex", sweep_table(), 8, "twiddle table, model.fft.twiddle_table()")
    write_hex(CASES / "twiddle_scaled.hex", scaled_table(), 8, "twiddle table scaled by 3/4 for the reload run")


def main(argv):
    names = argv or list(RUNS)
    for name in names:
        if name not in RUNS:
            print(f"no run named {name}; runs: {', '.join(RUNS)}", file=sys.stderr)
            return 2
    write_tables()
    for name in names:
        write_run(name)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
