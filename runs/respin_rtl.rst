Respin RTL: patches, synthesis and gate count (runs respin-rtl-1 and respin-rtl-2)
==================================================================================

Run ``respin-rtl-1`` takes the frozen RTL of the base revision (the sources
of RTL freeze ``eb414bd``), applies the two patches of ``eco/`` with ``make
respin-rtl`` and checks the result against the base and against the
specification's section 'Respin: fade hold'. It was run at commit
``f88f0bc`` with two threads. The base netlist of ``make synth`` is
byte for byte the netlist that the base layout starts from.

Synthesis
---------

``make respin-synth`` synthesizes the patched copy with the base revision's
script and constraints.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells (macros not counted)
     - registers
     - synthesis' estimate of the layout
   * - base, ``make synth``
     - 83,994
     - 16,127
     - met with 0.16 ns to spare
   * - respin, ``make respin-synth``
     - 83,620
     - 16,127
     - met with 0.15 ns to spare

The two netlists can't be compared cell by cell. A first count by unit and
cell type found 6,182 cells added and 6,081 removed for the fade hold alone,
most of them in units that the change does not touch (``u_unpack``,
``u_fft``, ``u_ifft_a``), because synthesis rebuilds and resizes logic far
from a change. That count was dropped.

Gate count
----------

We count instead the gates that the change needs on top of the base
netlist. ``make respin-gates`` adds them to the base netlist in the spare
pool's cell types and moves three pins: the two loads of the base's enable
net ``u_estimator.u_solver.ref_update`` (an inverter and a buffer inside
``u_reference``) go behind the new AND gate, and the D pin of
``u_sample_registers.sticky[2]`` goes behind the new OR gate. The patched
base netlist is then proved equal to the patched RTL, so these gates are all
that the change needs.

.. list-table::
   :header-rows: 1

   * - change
     - gate
     - cell type
     - inputs
     - output
   * - fade hold
     - ``fade_level_or``
     - OR2
     - ``cross_level[7]``, ``cross_level[6]``
     - ``level_above_floor``
   * - fade hold
     - ``fade_keep_or``
     - OR2
     - ``level_above_floor``, ``u_estimator.segment_zero``
     - ``reference_keep``
   * - fade hold
     - ``fade_load_and``
     - AND2
     - ``ref_update``, ``reference_keep``
     - ``reference_load``, the register's new enable
   * - status bit
     - ``fade_keep_inv``
     - INV
     - ``reference_keep``
     - ``faded_after_zero``
   * - status bit
     - ``fade_event_and``
     - AND2
     - ``u_estimator.tail[27]``, ``faded_after_zero``
     - ``fade_hold``
   * - status bit
     - ``fade_sticky_or``
     - OR2
     - the base's D net of ``sticky[2]``, ``fade_hold``
     - new D of ``sticky[2]``

The fade hold takes 3 gates and the status bit 3, against the limit of under
30 each. No flop is added: the level register, the sticky flop, its
synchronizer and its clear path are all in the base netlist. The script
refuses a gate list with 30 or more gates for a change (seen with the limit
set to 3) and a net that the base netlist lacks (seen with
``cross_level[9]``).

Equivalence
-----------

.. list-table::
   :header-rows: 1

   * - netlist
     - against
     - verdict
   * - respin, ``make respin-synth``
     - patched RTL
     - EQUIVALENT, exit 0
   * - base with the six gates, ``make respin-gates``
     - patched RTL
     - EQUIVALENT, exit 0
   * - base, ``make synth``
     - patched RTL with ``FADE_HOLD`` at 0
     - EQUIVALENT, exit 0
   * - base with ``cross_level[5]`` in place of ``cross_level[6]``
     - patched RTL
     - INCONCLUSIVE, exit 2 (no relation found in 937 s)
   * - base with an AND2 in place of ``fade_sticky_or``
     - patched RTL
     - INCONCLUSIVE, exit 2 (no relation found in 912 s)

The two broken patches are refused, because only exit 0 passes, but the
checker gave no counterexample for either. The difference lies behind a
46-bit average, and the search for a relation between the registers ran out
of its budget instead.

Simulation
----------

``make respin-off-bench`` runs the base revision's ten testbench runs on the
patched RTL with ``FADE_HOLD`` at 0, and all ten pass. The same ten runs on
the respin, still expecting the base revision's words and STATUS, all fail:
every case of the base bench has segments under the floor in every sweep.

As a cross-check of the RTL against the model, the ten cases were also made
with the model at ``revision="respin"`` into a scratch folder (a wrapper
around ``model/make_cases.py``, not committed, because the respin's own
directed runs are written separately). On the respin RTL every output word
of the ten runs matched the model. The only misses were STATUS reads that
showed bit 10 set (for example 0x0000_0401 where the base expects
0x0000_0001), as the specification requires after a fade hold.

The four-state check (``tools/fourstate.sh`` on the patched copy) passed:
13,195 sample and 5,996 fabric cycles, 0 unknown outputs. Verilator's lint
of the patched copy gives no error, and with all warnings on it adds only
unused-signal warnings in ``estimator_reference`` (the base has the same
one for ``cross_level``).

Model
-----

``model/test_fade_hold.py`` passes (8 tests), and the whole model suite
passes (57 tests). The base revision's cases made anew from the changed model
are identical to ``tests/cases``. The test failed on three mutants of the
model: the floor compared with ``<=`` (2 tests failed), the level of the
previous segment used (4 failed), and the hold left out of the reference
(1 failed).

Not run
-------

Timing, slew and placement of the six gates are for the layout ECO and were
not looked at here. The sign-off command's bench, coverage and mutant
checks were not run on the patched RTL, and the respin's directed runs do
not exist yet.

Registered fade event (run respin-rtl-2)
----------------------------------------

Laid out on the spare cells, the status bit's half of ``respin-rtl-1``
missed setup by 1.586 ns at the slow corner (``respin-eco-2``), because the
fade event ran combinationally for about 3 mm from the estimator to the
sticky flop in ``u_sample_registers``. With the event registered in one
spare sample flop near the middle of that wire, the trial layout met timing
with +1.113 ns (``respin-eco-3``). ``eco/fade_status.diff`` now holds that
register as ``fade_hold_q`` in ``u_sample_registers``, a ``clk_sample`` flop
without reset, and ``sticky_set[2]`` takes it in place of ``fade_hold``.
FADE_HOLD is therefore set at the end of the segment's cycle 28 instead of
27. The flop needs no reset, because the estimator's ``tail`` register is
reset and holds ``fade_hold`` low through a sample reset.

``make respin-gates`` adds the flop as the spare pool's scan flop
(``sdfrtp_1``) with reset and scan data on a tie cell, as the spare cells
are built, and scan enable on ``scan_en``. The status bit now takes five cells:

.. list-table::
   :header-rows: 1

   * - change
     - cell
     - cell type
     - inputs
     - output
   * - status bit
     - ``fade_keep_inv``, ``fade_event_and``
     - INV, AND2
     - as in ``respin-rtl-1``
     - ``fade_hold``
   * - status bit
     - ``fade_tie``
     - tie cell
     - none
     - ``fade_tie_high``, ``fade_tie_low``
   * - status bit
     - ``fade_hold_q``
     - scan flop with reset
     - ``fade_hold`` on D, ``clk_sample``, reset and scan data tied,
       ``scan_en``
     - ``fade_hold_q``
   * - status bit
     - ``fade_sticky_or``
     - OR2
     - the base's D net of ``sticky[2]``, ``fade_hold_q``
     - new D of ``sticky[2]``

The hold keeps its 3 gates, and the status bit takes 5 cells (three gates,
one flop and one tie cell), both under the limit of 30. It was run at
commit ``f3c3120`` plus the changes of branch ``rfix``, with two threads.

.. list-table::
   :header-rows: 1

   * - check
     - ``respin-rtl-1``
     - ``respin-rtl-2``
   * - ``make respin-synth``, cells (macros not counted)
     - 83,620
     - 83,247
   * - registers
     - 16,127
     - 16,128
   * - synthesis' estimate of the layout
     - met with 0.15 ns to spare
     - met with 0.11 ns to spare
   * - ``make respin-equivalence``, both netlists against the patched RTL
     - EQUIVALENT, exit 0
     - EQUIVALENT, exit 0
   * - ``make respin-off-equivalence``
     - EQUIVALENT, exit 0
     - EQUIVALENT, exit 0
   * - ``make respin-off-bench``
     - 10 of 10 pass
     - 10 of 10 pass
   * - ``make respin-bench``
     - 12 of 12 pass (``respin-bench-1``)
     - 12 of 12 pass
   * - ``make respin-bench-base``
     - 12 of 12 pass
     - 12 of 12 pass
   * - ``make respin-bench-bad-input``
     - 12 of 12 fail, as they must
     - 12 of 12 fail, as they must
   * - ``make model-tests``
     - 57 pass
     - 57 pass

The respin bench relies on three timings of the bit, and all three still
hold with the extra cycle. The bit is set from the segment's cycle 29 on,
while the combiner reads the segment's first word in cycle 40 at the
earliest, so a read three ``hclk`` cycles after the sink has taken that word
still sees it. ``fade_status`` needs a hold every 32 cycles from before each
clear to after the read 800 ns behind it, which one cycle does not change.
The case generator places each event within 100 cycles either way. Its
offset moves from 112 to 113 cycles for the extra cycle, and ``python3 -m
model.make_cases`` then writes every file of ``tests/cases`` unchanged.
The reference model needed no change. Lines from the bench::

    sweep 3 word 32: STATUS 00000400
    36 clears of FADE_HOLD, set again after 36 of them
    STATUS in the first cycle after the fabric reset: 00000402

Not run for ``respin-rtl-2``: the four-state check, the lint, the broken
patches against the equivalence checker, and the sign-off command's bench,
coverage and mutant checks. The layout of this RTL on the spare cells is
``respin-eco-3``, made from the trial RTL with the same logic, and its
change was not made again from this patch.
