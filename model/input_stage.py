"""Framing, tag and stop rules of the input stage, cycle by cycle."""

import numpy as np

FRAME_LENGTH = 2048
IN_FLIGHT_LIMIT = 7
TAG_VALID = 1
TAG_SEED = 2

OUTPUTS = ("frame_advance", "frame_first", "frame_tag", "frame_active", "stopped", "early_start", "in_flight")


def register_pins(values):
    """The registered copy of a per-cycle pin trace: out[t] = values[t - 1], out[0] = 0.

    Index 0 is the first cycle after the sample-domain reset is released, in
    which the pin registers still hold their reset value.
    """
    values = np.asarray(values, dtype=np.int64)
    registered = np.zeros_like(values)
    registered[1:] = values[:-1]
    return registered


class InputStage:
    """The framing state of the input stage, stepped one cycle at a time.

    A new object is in the reset state. step() takes the registered
    in_sweep_start, the enable level and the sweep_retired pulse of one cycle
    and returns that cycle's outputs as a dict with the keys of OUTPUTS.
    frame_tag is {seed, valid} and holds its value after a frame ends.
    in_flight is the count of valid sweeps framed and not yet retired, as
    held at the start of the cycle, which is the count that the flush rule
    reads. step() raises ValueError when a retire pulse would take the count
    below zero or a valid frame would take it above IN_FLIGHT_LIMIT.
    """

    def __init__(self):
        self.position = 0
        self.tag = 0
        self.in_flight = 0
        self.seed_pending = True
        self.stopped = True
        self.early_start = False
        self.cycle = 0

    @property
    def busy(self):
        return self.position != 0

    def step(self, sweep_start, enable, sweep_retired=False):
        start = bool(sweep_start)
        enabled = bool(enable)
        retired = bool(sweep_retired)
        busy = self.busy

        real_start = start and enabled and not busy
        flush_start = not enabled and not busy and self.in_flight > 0
        first = real_start or flush_start
        advance = busy or first
        tag = self.tag
        if first:
            tag = 0
            if real_start:
                tag = TAG_VALID | (TAG_SEED if self.seed_pending else 0)

        out = {
            "frame_advance": int(advance),
            "frame_first": int(first),
            "frame_tag": tag,
            "frame_active": int(advance),
            "stopped": int(self.stopped),
            "early_start": int(self.early_start),
            "in_flight": self.in_flight,
        }

        in_flight = self.in_flight + int(real_start) - int(retired)
        if in_flight < 0:
            raise ValueError(f"sweep_retired at cycle {self.cycle} with no valid sweep in flight")
        if in_flight > IN_FLIGHT_LIMIT:
            raise ValueError(f"more than {IN_FLIGHT_LIMIT} valid sweeps in flight at cycle {self.cycle}")
        busy_next = advance and self.position != FRAME_LENGTH - 1

        self.tag = tag
        self.in_flight = in_flight
        self.position = (self.position + 1) % FRAME_LENGTH if advance else self.position
        self.seed_pending = not enabled or (self.seed_pending and not real_start)
        self.early_start = start and enabled and busy
        self.stopped = not enabled and not busy_next and in_flight == 0
        self.cycle += 1
        return out


def trace(sweep_start, enable, sweep_retired=None):
    """Per-cycle outputs of the input stage from its reset state.

    sweep_start is the registered in_sweep_start (see register_pins), enable
    the enable level and sweep_retired the retire pulses, each indexed by the
    cycle t in which the input stage sees it, with t = 0 the first cycle after
    reset. sweep_retired defaults to no pulses. Returns a dict of int64
    arrays indexed by t, one for each name in OUTPUTS, with the meaning given
    in InputStage.
    """
    sweep_start = np.asarray(sweep_start, dtype=np.int64)
    enable = np.asarray(enable, dtype=np.int64)
    length = len(sweep_start)
    if sweep_retired is None:
        sweep_retired = np.zeros(length, dtype=np.int64)
    sweep_retired = np.asarray(sweep_retired, dtype=np.int64)

    stage = InputStage()
    out = {name: np.zeros(length, dtype=np.int64) for name in OUTPUTS}
    for t in range(length):
        values = stage.step(sweep_start[t], enable[t], sweep_retired[t])
        for name in OUTPUTS:
            out[name][t] = values[name]
    return out


def frames(sweep_start, enable, sweep_retired=None):
    """The frames that the RTL produces, as a list of (start cycle, tag).

    Arguments as for trace(). tag is 3 for a seeding valid frame, 1 for
    another valid frame and 0 for a flush frame.
    """
    result = trace(sweep_start, enable, sweep_retired)
    starts = np.flatnonzero(result["frame_first"])
    return [(int(t), int(result["frame_tag"][t])) for t in starts]
