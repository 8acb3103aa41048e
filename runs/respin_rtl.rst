Respin RTL: patches, synthesis and gate count (run respin-rtl-1)
================================================================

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
