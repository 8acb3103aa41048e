signoff-13: the release run of release 1.3
==========================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of
commit ``b212a22`` (release 1.3, tag ``release-1.3``) under the work folder,
beside the locked copy of the testbench, with an empty build folder, from
17:20 to 18:55 UTC (94 minutes). It built the base, the respin and the 125
MHz grade from the committed files, ran the project's own checks of each and
the whole sign-off command on each, and ``make`` exited 0. Sign-off's lock
check applied and passed in all three configurations.

The base's final DEF came out byte for byte as release 1.2's (sha256
``442c55a6d6f42157``), and the grade's as ``signoff-12``'s and
``g125-tap-2``'s (sha256 ``7995593d278df60b``), so the grade's clock figures
of ``g125-clk-1`` and hand-off views of ``signoff-12`` hold for it.

Verdicts::

   SIGNOFF PASS ofdr_combiner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofdr_combiner-respin: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN ofdr_combiner_g125 (not signed off): 28 passed; open: mutants;
     not applicable: frozen, rebuilt, levels, faults, record

The grade's one miss is the listed one of ``g125-func-2``::

   OPEN  mutants      1 of 2 items passed, 322 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

and its rtl check, with the dot products' carry-save registers listed as
retimed (``b212a22``), passed::

   PASS  rtl          7 of 7 items passed, 738 s
         note: not a full proof: 1477 of 53750 compare points rest on 20000 random cycles
         (u_estimator.u_powers.quantity[0].u_accumulator.average[26], ...)

Every other check of the grade passed: lock, design, size, bench (16 of
16), coverage, gatesim (24 of 24), equiv, grid, structure, placement,
antenna, parasitics, macros, electrical, slack (48 of 48), corners,
crossings, exceptions, constrained, clocks, sdc, power, ir, routing, lvs (11
of 11), drc and goals. The grade's own checks in ``make signoff`` passed:
final timing, floorplan (229 of 229, start utilization and three regions'
density listed), spares, clocks, four-state, equivalence (eqcheck,
``EQUIVALENT (exit 0)``), clock mouths and the scan shift (16 chains).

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
     - -0.082 / +0.429 (``scan_en`` into a clock gate's test enable, held at 0 in sign-off's func mode)
   * - flow's timing reading, ff hold ns (func / shift)
     - +0.089 / +0.089
     - +0.089 / +0.089
     - +0.088 / +0.053
   * - sign-off: setup, IR drop, clock network of the block
     - +0.126 ns, 0.328%, 27.20 of 230.07 mW
     - +0.124 ns, 0.326%, 27.14 of 229.33 mW
     - +0.216 ns, 0.497% (7.95 mV), 30.92 of 257.19 mW

``runs/signoff.csv`` holds the figures that this run's ``--record`` wrote,
the grade's fourteen among them.

.. image:: g125_tap_2_units.png
   :width: 480

The grade's routed layout (``g125-tap-2``, byte for byte this run's), each
unit in its own colour as in the README's picture of the base.
