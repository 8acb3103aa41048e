"""Reference model of the whole combiner, composed from the unit models."""

from collections import namedtuple

import numpy as np

from model import combiner, estimator, fft, ifft32, input_stage, resampler, unpack

FRAME_LENGTH = input_stage.FRAME_LENGTH
SWEEP_WORDS = combiner.SWEEP_WORDS
TAG_VALID = input_stage.TAG_VALID
TAG_SEED = input_stage.TAG_SEED
PIN_NAMES = ("sample_a", "sample_b", "phase", "delay", "sweep_start")

# The FFT and the reorder move only in framed cycles, so a sweep reaches the
# segment buffer a fixed time after the frame two behind it starts. Only the
# spacing between sweeps and stalls decides what the output side does, so the
# offset is nominal. The retire time only sets when flush frames end.
STREAM_OFFSET = 160
RETIRE_AFTER = 1100

Frame = namedtuple("Frame", "start tag avg_shift table")
Frame.__doc__ = """A frame as the input stage opens it.

start: registered cycle of frame_first; tag: {seed, valid}; avg_shift: the
averaging weight in force for the frame; table: index into the list of
twiddle tables.
"""

SweepResult = namedtuple("SweepResult", "frame words spectra coefficients fade_holds")
SweepResult.__doc__ = """One valid sweep through the datapath.

frame: its Frame; words: the 1,024 output words of combiner.combine();
spectra: (a, b) local spectra as ifft32.ifft32_segments returns them;
coefficients: the estimator's 32 (w_a, w_b, ref) tuples; fade_holds: the
segments whose reference the respin's fade floor held, each of which sets
STATUS bit 10 (always empty in the base revision).
"""


def local_spectra(re, im, table, width):
    """Local spectra (a, b) of one sweep from its 2,048 resampled samples.

    re and im are channel a and channel b on the grid; table holds the 512
    twiddle words. Each of a and b is an (re, im) pair of int64 arrays
    [segment][natural index].
    """
    z_re, z_im = fft.fft2048(re, im, table, width)
    a_re, a_im, b_re, b_im = unpack.unpack_window(z_re, z_im, width)
    return ifft32.ifft32_segments(a_re, a_im, width), ifft32.ifft32_segments(b_re, b_im, width)


class Datapath:
    """Everything after the resampler, with the estimator averages held across sweeps.

    A new object stands for the state after a sample-domain reset. revision is
    "base" or "respin".
    """

    def __init__(self, width=16, revision="base"):
        self.width = width
        self.estimator = estimator.Estimator(width, revision)

    def sweep(self, re, im, table, frame):
        """Process the 2,048 resampled samples of one frame; None for an invalid frame."""
        a, b = local_spectra(re, im, table, self.width)
        valid = bool(frame.tag & TAG_VALID)
        seed = bool(frame.tag & TAG_SEED)
        results = self.estimator.process_sweep(a[0], a[1], b[0], b[1], seed, valid, frame.avg_shift)
        if results is None:
            return None
        weights = [(w_a, w_b) for w_a, w_b, _ in results]
        references = [reference for _, _, reference in results]
        words = combiner.combine(a, b, weights, references, self.width)
        return SweepResult(frame, words, (a, b), results, list(self.estimator.fade_holds))


def registered(pins):
    """The pin registers' view of per-cycle port traces (see input_stage.register_pins)."""
    return {name: input_stage.register_pins(pins[name]) for name in PIN_NAMES}


def frame_schedule(sweep_start, enable):
    """Frames of a trace that starts at a sample reset, and when each reaches the segment buffer.

    sweep_start and enable are indexed by registered cycle. Retire pulses,
    which only decide how many flush frames follow a disable, are placed
    RETIRE_AFTER cycles after a sweep reaches the buffer.

    Returns (frames, arrivals): frames is a list of (start, tag), arrivals
    maps the index of a valid frame to the registered cycle in which it
    reaches the buffer input, for every sweep that a later frame pushes out.
    """
    stage = input_stage.InputStage()
    retire = set()
    frames = []
    arrivals = {}
    for t in range(len(sweep_start)):
        out = stage.step(sweep_start[t], enable[t], t in retire)
        if not out["frame_first"]:
            continue
        frames.append((t, out["frame_tag"]))
        pushed = len(frames) - 3
        if pushed >= 0 and frames[pushed][1] & TAG_VALID:
            arrivals[pushed] = t + STREAM_OFFSET
            retire.add(t + STREAM_OFFSET + RETIRE_AFTER)
    return frames, arrivals


def taken_avg_shift(avg_shift, frames):
    """AVG_SHIFT as the sample domain holds it, from the value on its way there in each cycle.

    A value that arrives while a frame is in progress is taken with the
    first sample of the next frame, or at once when the frame ends with no
    frame behind it, so the held value changes only outside frames and in
    the first cycle of a frame. frames is the list of (start, tag) of
    frame_schedule(), flush frames included.
    """
    taken = np.array(avg_shift, dtype=np.int64)
    inside = np.zeros(len(taken), dtype=bool)
    for start, _ in frames:
        inside[start + 1:start + FRAME_LENGTH] = True
    for t in np.nonzero(inside)[0]:
        if t > 0:
            taken[t] = taken[t - 1]
    return taken


def run(pins, enable, avg_shift, table_index, tables, width=16, datapath=None, revision="base"):
    """All frames and valid sweeps of one trace from a sample reset.

    Arguments:
        pins: dict of int arrays named as in PIN_NAMES, the values driven on
            in_sample_a, in_sample_b, in_phase, in_delay and in_sweep_start,
            with index 0 the pin value of the first cycle whose edge the
            released pin registers take.
        enable, avg_shift, table_index: per-cycle arrays of the same length
            in registered cycles, as they reach the sample domain. AVG_SHIFT
            is then held through each frame (see taken_avg_shift).
        tables: list of 512-word twiddle tables.
        width: SAMPLE_WIDTH.
        datapath: a Datapath to continue from, or None for a fresh one.
        revision: "base" or "respin", for a fresh datapath.

    Returns (sweeps, arrivals, datapath): sweeps is the list of
    SweepResult of the valid frames in order, arrivals the buffer-input
    cycle of each of them that a later frame pushes out (None otherwise).
    """
    datapath = datapath or Datapath(width, revision)
    held = registered(pins)
    frames, arrival_of = frame_schedule(held["sweep_start"], enable)
    re, im = resampler.resample(held["sample_a"], held["sample_b"], held["phase"], held["delay"], width)
    taken = taken_avg_shift(avg_shift, frames)
    sweeps = []
    arrivals = []
    for index, (start, tag) in enumerate(frames):
        if not tag & TAG_VALID:
            continue
        if start + FRAME_LENGTH > len(re):
            raise ValueError(f"frame at cycle {start} runs past the end of the trace")
        # The estimator takes AVG_SHIFT with the sweep's first word, which
        # reaches it early in the frame after next.
        arrival = arrival_of.get(index)
        shift_cycle = arrival if arrival is not None and arrival < len(taken) else start + 1
        frame = Frame(start, tag, int(taken[shift_cycle]), int(table_index[start]))
        result = datapath.sweep(re[start:start + FRAME_LENGTH], im[start:start + FRAME_LENGTH],
                                tables[frame.table], frame)
        sweeps.append(result)
        arrivals.append(arrival_of.get(index))
    return sweeps, arrivals, datapath


def output_stream(sweeps, arrivals, ready):
    """The words that the sink takes, from combiner.stream, for sweeps that reach the buffer.

    Sweeps with no arrival never leave the pipeline and are left out.
    """
    entries = [combiner.Sweep(arrival, True, result.words)
               for result, arrival in zip(sweeps, arrivals) if arrival is not None]
    return combiner.stream(entries, ready)


def unpack_word(word):
    """(re, im) of one output word {imag[15:0], real[15:0]}."""
    word = int(word)
    re = word & 0xFFFF
    im = (word >> 16) & 0xFFFF
    return re - 0x10000 * (re >> 15), im - 0x10000 * (im >> 15)


def words_to_complex(words):
    """Output words as a complex array."""
    pairs = np.array([unpack_word(word) for word in words], dtype=np.float64)
    return pairs[:, 0] + 1j * pairs[:, 1]
