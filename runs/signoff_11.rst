signoff-11: the release run of release 1.3
==========================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of
commit ``faa620a`` (release 1.3, tag ``release-1.3``) under the work folder,
beside the locked copy of the testbench, with an empty build folder, from
07:23 to 08:55 UTC (92 minutes). It built the base and the respin from the
committed files as ``signoff-10`` did, then the 125 MHz grade, whose layout
failed global routing at that commit, as the open row ``g125_open`` lists.
``make`` exited 0. Sign-off's lock check applied and passed in all three
configurations.

The base's final DEF came out byte for byte as release 1.2's (sha256
``442c55a6d6f42157``), so release 1.2's clock figures hold for this layout.

Verdicts::

   SIGNOFF PASS ofdr_combiner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofdr_combiner-respin: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL ofdr_combiner_g125 (not signed off): 5 passed; failed: gatesim, equiv, rtl, ...
   listed: the 125 MHz grade failed, open in signoff/pending (g125_open)

The grade's sign-off run passed lock, design, size, bench and coverage, and
failed every check that needs a layout, since it had none.

Report lines
------------

::

   base    figures: synth_cells=83994 cell_area_um2=1.1207e+06 wire_length_um=5.0598e+06 power_mw=230.07
                    period_ns=9.09 setup_slack_ns=0.12645 hold_slack_ns=0.088522 timed_endpoints=85512
   respin  figures: synth_cells=83233 wire_length_um=5.0643e+06 power_mw=229.33 setup_slack_ns=0.12436
                    hold_slack_ns=0.088522 timed_endpoints=85514
   grade   figures: bench_cycles_per_sweep=2048 synth_cells=91659

.. list-table::
   :header-rows: 1

   * - check
     - base
     - respin
   * - flow's timing reading, func ss setup / hold ns
     - +0.123 / +0.445
     - +0.121 / +0.445
   * - flow's timing reading, ff hold ns (func / shift)
     - +0.089 / +0.089
     - +0.089 / +0.089
   * - sign-off: setup, IR drop (VDD / VSS), clock network of the block
     - +0.126 ns, 0.326 / 0.328%, 27.20 of 230.07 mW
     - +0.124 ns, 0.324 / 0.326%, 27.14 of 229.33 mW

``runs/signoff.csv`` holds the figures that this run's ``--record`` wrote,
the grade's two figures of its synthesis and bench among them.
