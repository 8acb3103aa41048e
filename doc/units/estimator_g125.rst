Estimator at 8.0 ns
^^^^^^^^^^^^^^^^^^^

The 125 MHz grade keeps every cycle of the tables in 'Cycle tables': the
weights still leave 19 cycles and the reference 28 cycles after the
segment's last word, the pool multipliers keep their three register stages
and their slots, and the chain ``ref_(s-1)`` to ``ref_s`` still takes
exactly 32 cycles. What moves is work inside three stages, so that no stage
holds a full carry chain behind a long reduction or a long select.

.. list-table:: stages that change
   :header-rows: 1

   * - cycle or stage
     - base and respin
     - 125 MHz grade
   * - powers, cycle 2
     - the two carry-save pairs of each quantity added into one
       ``2W + 1``-bit sum
     - the two pairs reduced to one by two rows of full adders, and its lower
       ``W + 1`` bits added, with their carry registered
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

In cycle 6 each cross part also has two overflow tests beside its two
shifts. With the upper halves set, the part overflows when the leading one
of the upper half of its one's complement magnitude lies above
``high_position``. Otherwise it overflows when that upper half is not zero,
or when the leading one of the lower half lies above ``low_position``. This
is the test ``top > position`` of the section 'Weights', split by halves.
Both shifted diagonals are kept as nets of their own, because synthesis
would otherwise choose the diagonal first and share one shifter, which puts
the 23-bit compare of the diagonals in front of the shift again.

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
     - as in 'Cycle tables'; ``reference_valid`` in cycle 28, and the parts
       of ``W_s`` in cycles 32 to 38

No step changes its cycle, so the pool is still busy in cycles 7, 8, 9, 15,
16 and 24 (M0 to M2) and 12, 21 and 28 to 35 (M3), all different modulo 32.
Each multiplier takes a new operand pair in every cycle and gives its
product three cycles later, as before. The grade adds about 340 registers
to the unit: the two extra rows of each pool multiplier's first stage and
the split pair sums of the powers.
