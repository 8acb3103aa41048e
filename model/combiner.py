"""Segment buffer, combiner and output stream, bit-exact and cycle-exact to the RTL of those units."""

from collections import namedtuple

import numpy as np

SEGMENTS = 32
WORDS = 32
SWEEP_WORDS = SEGMENTS * WORDS
SLOTS = 8
LIMIT = 32767

# Timing of the RTL, in cycles. T(s) is the cycle in which spec_segment_last of
# segment s is at the buffer input.
READ_DELAY = 40          # the first word of segment s is read in cycle T(s) + 40 at the earliest
COEFFICIENT_DELAY = 39   # coefficient_ready of segment s is high in cycle T(s) + 39
PIPELINE_DELAY = 4       # a word read in cycle n is written into the output FIFO at the end of cycle n + 4
FIFO_DEPTH = 6
SWEEP_SPACING = 2048     # least distance between the first words of two sweeps


def _saturate(value):
    return max(-LIMIT, min(LIMIT, value))


def _check_pair(pair, what):
    re, im = (int(v) for v in pair)
    for v in (re, im):
        if not -LIMIT <= v <= LIMIT:
            raise ValueError(f"{what}: {v} outside plus or minus {LIMIT}")
    return re, im


def coefficient(ref, weight):
    """c = ref * w for one channel: Q1.15 pairs in, a Q1.15 pair out.

    Each part is (sum of the two products + 2**14) >> 15, saturated to plus
    or minus 32,767.
    """
    ref_re, ref_im = _check_pair(ref, "ref")
    w_re, w_im = _check_pair(weight, "weight")
    c_re = (ref_re * w_re - ref_im * w_im + (1 << 14)) >> 15
    c_im = (ref_re * w_im + ref_im * w_re + (1 << 14)) >> 15
    return _saturate(c_re), _saturate(c_im)


def combine_word(a, b, c_a, c_b, width):
    """One output word {imag[15:0], real[15:0]} of y = c_a * a + c_b * b.

    a and b are (re, im) pairs of `width`-bit samples, c_a and c_b Q1.15
    pairs. Each part is (sum of the four products + 2**(width-2)) >> (width-1),
    saturated to plus or minus 32,767.
    """
    shift = width - 1
    a_re, a_im = a
    b_re, b_im = b
    y_re = c_a[0] * a_re - c_a[1] * a_im + c_b[0] * b_re - c_b[1] * b_im
    y_im = c_a[0] * a_im + c_a[1] * a_re + c_b[0] * b_im + c_b[1] * b_re
    y_re = _saturate((y_re + (1 << (shift - 1))) >> shift)
    y_im = _saturate((y_im + (1 << (shift - 1))) >> shift)
    return ((y_im & 0xFFFF) << 16) | (y_re & 0xFFFF)


def _planes(spectrum, width, what):
    re, im = (np.asarray(plane, dtype=np.int64).reshape(SEGMENTS, WORDS) for plane in spectrum)
    limit = 1 << (width - 1)
    for plane in (re, im):
        if plane.min() < -limit or plane.max() >= limit:
            raise ValueError(f"{what}: samples must fit {width} bits")
    return re, im


def combine(a, b, weights, refs, width=16):
    """Combined output words of one sweep.

    Arguments:
        a, b: local spectra of channels a and b, each a pair (re, im) of
            integer arrays [32][32] indexed by segment and natural index, as
            model.ifft32.ifft32_segments returns them, `width` bits signed.
        weights: 32 pairs (w_a, w_b), one a segment, each an (re, im) pair of
            Q1.15 integers within plus or minus 32,767.
        refs: 32 phase references, each an (re, im) pair of Q1.15 integers.
        width: SAMPLE_WIDTH, 12 to 16.

    Returns a numpy uint32 array of the 1,024 words in output order (segment,
    then natural index), each {imag[15:0], real[15:0]} of
    y = c_a * a + c_b * b with c_a = ref * w_a and c_b = ref * w_b.
    """
    if not 12 <= width <= 16:
        raise ValueError("SAMPLE_WIDTH must be 12 to 16")
    if len(weights) != SEGMENTS or len(refs) != SEGMENTS:
        raise ValueError(f"expected {SEGMENTS} weights and references")
    a_re, a_im = _planes(a, width, "a")
    b_re, b_im = _planes(b, width, "b")
    words = np.zeros(SWEEP_WORDS, dtype=np.uint32)
    for segment in range(SEGMENTS):
        w_a, w_b = weights[segment]
        c_a = coefficient(refs[segment], w_a)
        c_b = coefficient(refs[segment], w_b)
        for index in range(WORDS):
            a_pair = (int(a_re[segment, index]), int(a_im[segment, index]))
            b_pair = (int(b_re[segment, index]), int(b_im[segment, index]))
            words[segment * WORDS + index] = combine_word(a_pair, b_pair, c_a, c_b, width)
    return words


Sweep = namedtuple("Sweep", "start valid words")
Sweep.__doc__ = """One sweep at the buffer input.

start: the cycle in which its first word (spec_sweep_first) is at the buffer
input; valid: spec_tag[0]; words: the 1,024 words of combine() (ignored for
an invalid sweep). The words of segment s arrive in cycles start + 32 s to
start + 32 s + 31, in any index order.
"""

StreamResult = namedtuple("StreamResult", "transfers dropped overflow delivered retired outcomes")
StreamResult.__doc__ = """What the output side does over the simulated cycles.

transfers: (cycle, word, last) for every word taken by the sink, in order.
dropped, overflow, delivered, retired: the cycles in which sweep_dropped,
overflow, sweep_delivered and sweep_retired are high.
outcomes: for each sweep in the order given, None for an invalid sweep,
'dropped', or the list of its zero-filled segments (empty when none).
"""


def stream(sweeps, ready):
    """Cycle-level model of the segment buffer, the combiner control and the output FIFO.

    sweeps: Sweep tuples in order of start, starts at least 2,048 cycles apart.
    ready: out_ready for each cycle; the model runs len(ready) cycles. Cycle 0
    is the first cycle after the reset is released.

    The model follows the registers of the RTL. A segment is judged when its
    first word is in the input register, one cycle after it was at the input.
    The judgement accepts it when its slot was released in an earlier cycle,
    zero-fills it when its sweep has started to leave the buffer (a word of it
    was read in an earlier cycle or is read in this one), and otherwise drops
    the whole sweep.
    """
    for earlier, later in zip(sweeps, sweeps[1:]):
        if later.start - earlier.start < SWEEP_SPACING:
            raise ValueError("sweeps must start at least 2,048 cycles apart")

    # judgements and coefficient events by cycle
    judgements = {}
    coefficient_events = {}
    for number, sweep in enumerate(sweeps):
        if not sweep.valid:
            continue
        if len(sweep.words) != SWEEP_WORDS:
            raise ValueError("a valid sweep needs 1,024 words")
        for segment in range(SEGMENTS):
            judgements[sweep.start + WORDS * segment + 1] = (number, segment)
            last = sweep.start + WORDS * segment + WORDS - 1
            coefficient_events[last + COEFFICIENT_DELAY] = number
    outcomes = [[] if sweep.valid else None for sweep in sweeps]

    # segment buffer
    resident = []             # sweeps in the buffer, oldest (being read) first
    started = False
    read_segment = 0
    read_word = 0
    zero_segments = set()     # zero-filled segments of the sweep being read
    slot_full = [False] * SLOTS
    writer_dropped = False
    writer_eligible = 0

    # output FIFO and pins
    storage = [(0, False)] * FIFO_DEPTH
    write_pointer = 0
    head_q = 0
    count_q = 0
    used_q = 0
    avail_q = False
    out_valid = False
    out_data = (0, False)
    ready_q = False
    valid_d = False
    last_d = False
    pipeline = {}

    # events
    drop_q = False
    overflow_q = False

    result = StreamResult([], [], [], [], [], outcomes)
    for cycle, ready_now in enumerate(ready):
        ready_now = bool(ready_now)

        # output side, from registers
        taken = (ready_q or not valid_d) and avail_q
        count = count_q - taken
        head = (head_q + taken) % FIFO_DEPTH
        used = used_q - taken
        allow = used < FIFO_DEPTH
        if out_valid and ready_now:
            result.transfers.append((cycle, out_data[0], out_data[1]))
        delivered = ready_q and valid_d and last_d
        if delivered:
            result.delivered.append(cycle)
        if drop_q:
            result.dropped.append(cycle)
        if overflow_q:
            result.overflow.append(cycle)
        if delivered or drop_q:
            result.retired.append(cycle)

        # reader
        sweeps_resident = len(resident)
        eligible = sweeps_resident == 2 or read_segment < writer_eligible
        issue = sweeps_resident != 0 and eligible and allow
        issue_first = issue and read_segment == 0 and read_word == 0
        zero_now = read_segment in zero_segments
        segment_done = issue and read_word == WORDS - 1
        sweep_done = segment_done and read_segment == SEGMENTS - 1

        # writer
        accept = zero_fill = drop = False
        judged = judgements.get(cycle)
        if judged is not None:
            number, segment = judged
            new_sweep = segment == 0
            if new_sweep or not writer_dropped:
                committed = not new_sweep and sweeps_resident == 1 and (started or issue_first)
                slot = segment % SLOTS
                if not slot_full[slot]:
                    accept = True
                elif committed:
                    zero_fill = True
                else:
                    drop = True
        coefficient_ready = cycle in coefficient_events

        # register updates: reader
        released = [False] * SLOTS
        if issue:
            owner = sweeps[resident[0]]
            word = 0 if zero_now else int(owner.words[read_segment * WORDS + read_word])
            pipeline[cycle + PIPELINE_DELAY] = (word, sweep_done)
            if segment_done and not zero_now:
                released[read_segment % SLOTS] = True
            if segment_done:
                read_segment = (read_segment + 1) % SEGMENTS
            read_word = (read_word + 1) % WORDS
            started = not sweep_done
        if sweep_done:
            zero_segments = set()
            resident.pop(0)

        # register updates: writer
        if judged is not None and (new_sweep or not writer_dropped):
            if new_sweep:
                resident.append(number)
                writer_dropped = False
                writer_eligible = 0
            if accept:
                slot_full[slot] = True
            elif zero_fill:
                outcomes[number].append(segment)
                zero_segments.add(segment)
            else:
                for index in range(min(segment, SLOTS)):
                    slot_full[index] = False
                resident.pop()
                writer_dropped = True
                writer_eligible = SEGMENTS
                outcomes[number] = "dropped"
        if coefficient_ready and not writer_dropped:
            writer_eligible += 1
        slot_full = [full and not free for full, free in zip(slot_full, released)]

        # register updates: output FIFO and pins
        write = pipeline.pop(cycle, None)
        if write is not None:
            storage[write_pointer] = write
            write_pointer = (write_pointer + 1) % FIFO_DEPTH
        load = ready_now or not out_valid
        valid_d = out_valid
        last_d = out_data[1]
        if load:
            if count > 0:
                out_data = storage[head]
            out_valid = count > 0
        count_q = count + (write is not None)
        head_q = head
        used_q = used + issue
        avail_q = count > 0
        ready_q = ready_now

        # register updates: events
        drop_q = drop
        overflow_q = drop or zero_fill

    return result


def stall_budget():
    """Loss-free stall budget of one sweep, in cycles of out_ready low.

    Segment s + 8 is judged in cycle T(s) + 226, so the last word of segment s
    must be read by T(s) + 225. At full rate it is read in
    T(s) + READ_DELAY + 31, which leaves 154 cycles. A stall of X cycles holds
    the reads back by X - (FIFO_DEPTH - 6): a stream at full rate already
    has six words counted against the FIFO's credit, four in the datapath, one
    moving into the output register and one whose move is not yet known.
    """
    judged = SLOTS * WORDS + 1 - (WORDS - 1)
    read_slack = judged - 1 - (READ_DELAY + WORDS - 1)
    counted = PIPELINE_DELAY + 2
    return read_slack + FIFO_DEPTH - counted
