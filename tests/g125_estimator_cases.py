"""Estimator unit bench cases for the 125 MHz grade, with stored states above the lower halves.

python3 tests/g125_estimator_cases.py WIDTH FOLDER [SEED] writes the same files as
tb/units/estimator_cases.py, whose sweeps it runs unchanged.
"""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model.estimator import state_width  # noqa: E402
from tb.units import estimator_cases  # noqa: E402


def grade_states(width):
    """Two stored states that reach the grade's overflow tests by halves.

    The bench holds 16 stored words, which is two states, so these take the place of the locked
    cases' segments 14 and 15 (still run by the locked cases themselves). Segment 16 is the rounding
    case of segment 14 moved up by the lower half's width, so that the part overflows with the
    upper halves set. Segment 17 keeps both diagonals in their lower halves while the cross part's
    upper half holds a set bit.
    """
    low = (state_width(width) + 1) // 2
    return {
        16: (2000 << low, 20, -(6000 << low), 5000 << low),
        17: ((1 << low) - 1, 20, -(1 << (low + 2)), 1 << (low + 1)),
    }


def main():
    estimator_cases.PRELOAD_STATES = grade_states(int(sys.argv[1]))
    estimator_cases.main()


if __name__ == "__main__":
    main()
