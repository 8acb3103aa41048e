Estimator at 8.0 ns
^^^^^^^^^^^^^^^^^^^

The 125 MHz grade keeps every cycle of the tables in 'Cycle tables': the
weights still leave 19 cycles and the reference 28 cycles after the
segment's last word, the pool multipliers keep their three register stages
and their slots, and the chain ``ref_(s-1)`` to ``ref_s`` still takes
exactly 32 cycles. What moves is work between five stages in three places:
the pair sums of the powers (cycles 2 and 3), the branch of cycle 6, and the
first two stages of the pool multipliers. The pair sums no longer end
cycle 2 in a full carry chain, and the operand selects in front of the pool
no longer share stage 1 with three levels of full adders. In return pool
stage 2 holds three levels in front of its 17-bit adder, one more than the
base.

.. list-table:: stages that change
   :header-rows: 1

   * - cycle or stage
     - base and respin
     - 125 MHz grade
   * - powers, cycle 2
     - the two carry-save pairs of each quantity added into one
       ``2W + 1``-bit sum
     - the two pairs reduced to one by two levels of full adders, and its
       lower ``W + 1`` bits added, with their carry registered
   * - powers, cycle 3
     - the sum shifted left by ``8 - k``
     - the upper ``W`` bits added with that carry, then the shift
   * - cycle 6
     - one shift of the averages by ``LOW_WIDTH + high_position`` or
       ``low_position``, picked before the shift
     - both shifts formed, the one by ``high_position`` straight from the
       leading one of the upper halves and the one by the registered
       ``low_position``, and the result picked after them
   * - pool stage 1
     - radix-4 digits, multiples and three levels of full adders, 11 rows
       to 4
     - digits, multiples and two levels, 11 rows to 6
   * - pool stage 2
     - two levels, 4 rows to 2, and the lower 17 bits of the product
     - three levels, 6 rows to 2, and the lower 17 bits
   * - pool stage 3
     - the upper 17 bits
     - unchanged

In the base a cross part saturates when the leading one of its one's
complement magnitude lies above the leading one of ``A OR B``, the position
that sets the common shift. The grade makes this test by halves, beside the
two shifts of cycle 6, with ``LOW_WIDTH = W + 7``. When the upper half of
``A`` or ``B`` holds a set bit, the part overflows when the leading one of
the upper half of its magnitude lies above ``high_position``. Otherwise it
overflows when that upper half is not zero, or when the leading one of the
lower half lies above ``low_position``. Both shifted diagonals are kept as
nets of their own, because synthesis would otherwise choose the diagonal
first and share one shifter, which puts the ``W + 7``-bit compare of the
diagonals' upper halves in front of the shift again.

The carry chains of the powers in cycles 2 and 3 are written as prefix
networks of gates. Synthesis then keeps their depth. From an adder operator
it would build the smallest carry chain that just meets its own estimate of
the layout, and that left these sums short of the clock after global
routing.

.. list-table:: cycle tables of the grade
   :header-rows: 1

   * - cycle
     - weights path
     - reference path
   * - 0 to 5
     - as in 'Cycle tables', with cycles 2 and 3 as above
     - as the weights path
   * - 6
     - branch, both shifts, overflow tests and saturation into
       ``(D', C're, C'im)``
     - column and branch as on the left
   * - 7 to 19
     - as in 'Cycle tables'; ``weights_valid`` in cycle 19
     - as in 'Cycle tables'
   * - 20 to 38
     - no step
     - as in 'Cycle tables'; ``reference_valid`` in cycle 28, and the parts
       of ``W_s`` in cycles 32 to 38

No step changes its cycle, so the pool is still busy in cycles 7, 8, 9, 15,
16 and 24 (M0 to M2) and 12, 21 and 28 to 35 (M3), all different modulo 32.
Each multiplier takes a new operand pair in every cycle and gives its
product three cycles later, as before.

The grade adds 340 register bits to the unit at ``W = 16`` (324 at
``W = 12``): the two extra 34-bit rows of each pool multiplier's first
stage and the split pair sums of the four accumulators. About 47 of them
always hold the same value: synthesis without the flow's register keep
reports 201 constant register bits in the solver, against 154 in the base.
The flow keeps every register as written, so that the RTL and equivalence
checks can pair registers, and these bits stay as scan flops. An untimed synthesis estimate of each changed module alone at
``W = 16``, with the flow's keep settings, made for the review of this
change, puts the unit's growth at about 13,500 um\ :sup:`2` and 1,600
cells. The added flops are one part of it, and the rest is logic after the
new register boundaries, which synthesis can no longer simplify across.

At the placement of ``g125-final-2``, timed with
``flow/endpoint_slack.tcl`` at ss with wires estimated from placement and
ideal clocks and ``scan_en`` held low, pool stage 2 is the estimator's
worst stage at +0.049 ns (``pool[1].u_multiplier.low_2[16]``, 15 cells),
stage 1 has +0.484 ns, and cycle 6 gives +0.161 ns into
``u_solver.vector``. After detailed routing of the same run, on its
extraction with propagated clocks, pool stage 2 has +0.209 ns, and cycle 6
fails by 0.096 ns on one endpoint (``average[45]`` of ``A`` into
``vector[0][9]``, 38 cells and 6 buffers). That run's ECO stage wrote no
database, so this miss has not met a repair.

The unit bench and the arithmetic bench run on the grade's copy of the
estimator with ``make g125-estimator-bench`` and
``make g125-estimator-arithmetic``. The unit bench runs every width and
seed twice: with the locked cases, and with cases from
``tests/g125_estimator_cases.py``. Those are the same sweeps with two other
stored states, since the bench takes two a run. Segment 16 holds the
rounding case of segment 14 moved up by ``W + 7`` bits, so that its part
overflows with the upper halves set. Segment 17 holds both diagonals in
their lower halves and a cross part whose upper half holds a set bit.

.. list-table:: grade bench results
   :header-rows: 1

   * - bench
     - runs
     - result
   * - unit, locked cases
     - ``W`` = 12 to 16, seeds 1 to 3
     - 15 of 15 pass, 1,504 segments a run, latencies 19 and 28,
       conjugate ``|y|`` 2.236
   * - unit, grade's cases
     - ``W`` = 12 to 16, seeds 1 to 3
     - 15 of 15 pass, the same figures
   * - arithmetic
     - ``W`` = 12 to 16
     - 5 of 5 pass, 813,057 to 997,377 checks
   * - unit in the four-state simulator, both sets of cases
     - ``W`` = 12 and 16, seed 1
     - 4 of 4 pass, no unknown output
   * - the respin's locked bench on the grade's RTL
     - ``make g125-bench``
     - 12 of 12 runs pass

The respin's estimator also passes the grade's cases, 15 of 15. With the
high case's overflow held at 0, or with the upper half dropped from the low
case's test, the grade's cases fail in every run (15 of 15 each) where the
locked cases pass every run. ``make g125-estimator-bench-bad-input`` repeats
this at ``W`` = 12 and 16. Of the other mutants tried on the restructured
parts at ``W`` = 12 and 16, seeds 1 to 3, the locked cases catch eight in
every run: ``>=`` for ``>`` in either overflow test, the top bit dropped
from a cross part's lower window, the pair carry lost, half the prefix
levels, the carry-in missing from the prefix network, the top carry bit
lost, and the first pool stage bypassed. Three survive and are equivalent:
a logical shift of the upper window, equal since the diagonals are never
negative, the top bit
dropped from a diagonal's lower window, which no diagonal bit reads, and
``lower_found`` dropped from the low test, whose position is 0 when nothing
is found. ``FIRST_LEVELS`` of the pool multiplier must lie from 0 to
``LEVELS - 1``. Synthesis and the four-state simulator stop at
elaboration otherwise, while the unit benches, which compile with fatal
warnings off, only warn.
