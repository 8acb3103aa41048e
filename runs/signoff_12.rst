signoff-12: release run of commit b8e667d, the grade failing sign-off's rtl check
===================================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of
commit ``b8e667d`` under the work folder, beside the locked copy of the
testbench, with an empty build folder, from 15:32 to 17:16 UTC (104
minutes). It built the base, the respin and the 125 MHz grade from the
committed files. ``make`` exited 2, on the grade's sign-off run. Sign-off's
lock check applied and passed in all three configurations.

The base's final DEF came out byte for byte as release 1.2's (sha256
``442c55a6d6f42157``); the grade's final DEF equals ``g125-tap-2``'s (sha256
``7995593d278df60b``), so the clock figures of ``g125-clk-1`` hold for it.

Verdicts::

   SIGNOFF PASS ofdr_combiner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofdr_combiner-respin: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL ofdr_combiner_g125 (not signed off): 27 passed; failed: rtl; open: mutants;
     not applicable: frozen, rebuilt, levels, faults, record

The grade's misses::

   OPEN  mutants      1 of 2 items passed, 323 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   FAIL  rtl          5 of 6 items passed, 607 s
         fail registers: 896 of 18420 registers' next states differ from the RTL:
         u_combiner.u_imag.carry_q[10], u_combiner.u_imag.carry_q[11], ... and 891 more
         note: 270 registers of the final netlist have no partner: u_combiner.u_imag.term_carry[0][27], ...

Every point of the rtl check's list that differs, has no partner or stands
only in the netlist lies in the seven instances of the grade's dot product
(``rtl/g125/dot_product.sv``: ``u_combiner.u_real``, ``u_combiner.u_imag``,
``u_combiner.u_weight_queue.u_product`` and the product of each of
``u_fft``'s four twiddle units), whose carry-save rows stand in registers
(``term_carry``, ``term_rest``, ``carry_q``) that synthesis regroups,
dropping bits that stay constant and joining equal ones. The project's own
equivalence proof of the same routed netlist passed in this run (eqcheck,
registers free: ``Verdict: EQUIVALENT (exit 0)``). Commit ``b212a22``
lists those instances under ``[[retimed]]`` in the grade's configuration, as
sign-off's help says for registers that synthesis moved. The mutants
survivors are the ones of ``g125-func-2``, listed in signoff/pending.

Every other check of the grade passed: lock, design, size, bench (16 of
16), coverage, gatesim (24 of 24), equiv, grid, structure, placement,
macros, antenna, parasitics, electrical, crossings, slack, corners,
exceptions, constrained, clocks, sdc, power, ir, routing, lvs, drc and
goals. The grade's own checks in ``make signoff`` passed: final timing,
floorplan (229 of 229, start utilization and two regions listed), power
sources, spares, clocks, four-state, equivalence, clock mouths and the scan
shift (16 chains of 1,313 bits).

Report lines
------------

::

   base    figures: synth_cells=83994 cell_area_um2=1.1207e+06 wire_length_um=5.0598e+06 power_mw=230.07
                    period_ns=9.09 setup_slack_ns=0.12645 hold_slack_ns=0.088522 timed_endpoints=85512
   respin  figures: synth_cells=83233 wire_length_um=5.0643e+06 power_mw=229.33 setup_slack_ns=0.12436
                    hold_slack_ns=0.088522 timed_endpoints=85514
   grade   figures: bench_cycles_per_sweep=2048 synth_cells=91659 cell_area_um2=1.1863e+06
                    wire_length_um=5.1008e+06 power_mw=257.19 period_ns=8 setup_slack_ns=0.21577
                    hold_slack_ns=0.052449 timed_endpoints=92637

.. list-table::
   :header-rows: 1

   * - check
     - base
     - respin
     - grade
   * - flow's timing reading, func ss setup / hold ns
     - +0.123 / +0.445
     - +0.121 / +0.445
     - -0.082 / +0.429 (the setup path is ``scan_en`` into a clock gate's test enable, which sign-off's func mode holds at 0)
   * - flow's timing reading, ff hold ns (func / shift)
     - +0.089 / +0.089
     - +0.089 / +0.089
     - +0.088 / +0.053
   * - sign-off: setup, IR drop, clock network of the block
     - +0.126 ns, 0.328% (5.24 mV), 27.20 of 230.07 mW
     - +0.124 ns, 0.326%, 27.14 of 229.33 mW
     - +0.216 ns, 0.497% (7.95 mV), 30.92 of 257.19 mW

The grade's hand-off views
--------------------------

``make handoff-g125 THREADS=4`` in the same clone after the run (the
target that ``make handoff`` now takes in) built ``build/handoff/g125/``:
GDS, DEF, LEF, Liberty at ss and ff, the netlist with and without supplies,
SPEF at the max and min corners, the func and shift SDC, the spare map, the
pin order and the timing summary of this run's report. Its pin order, side,
layer and centre of each of the 215 pins, equals the base's committed
``doc/handoff/pin_order.txt`` line for line; only the gate and diffusion
areas inside the block differ. The timing summary reads the grade's worst
slack as setup +0.216 ns (func ss) and hold +0.052 ns (shift ff), and its
verdict as this run's FAIL.
