signoff-4: the base revision at the locked outline
==================================================

``make signoff-base SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean
archive of commit ``c65e035`` in an empty build folder: the flow from
synthesis to the GDS (layout ``route-7``), the project's own checks, the
scan shift of the final netlist, and the whole ``signoff run`` in both modes
at every corner. From the start of the flow to the verdict took about 45
minutes, 28 of them in DRC. Figures are in ``runs/signoff.csv``.

Verdict: ``SIGNOFF PASS ofdr_combiner: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record`` (record wrote 14 figures).

Report lines
------------

::

   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   PASS  antenna      1 of 1 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        2 of 2 items passed
   figures: die_area_um2=5.5836e+06 cell_area_um2=1.1096e+06 wire_length_um=4.7409e+06
            power_mw=228.54 period_ns=9.09 setup_slack_ns=0.099955 hold_slack_ns=0.059798

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-3`` (first cut, ``route-5``)
     - ``signoff-4`` (locked outline, ``route-7``)
   * - die um\ :sup:`2`
     - 5,816,250
     - 5,583,600 (goal 5,585,000)
   * - setup WNS ns (func, ss)
     - -0.103
     - +0.100
   * - hold WNS ns
     - -0.013
     - +0.060
   * - slew pins over 0.75 ns
     - 17
     - 0
   * - antenna nets
     - 1
     - 0
   * - static IR drop
     - not recorded there (0.39% in ``signoff-2``)
     - 0.35% (5.6 mV) at 228.5 mW
   * - wire length m
     - 5.38
     - 4.74
   * - DRC markers
     - 0
     - 0

The flow's last reading on this layout was setup +0.042 ns and hold
+0.100 ns; sign-off read +0.100 and +0.060 ns. Setup agrees within 58 ps
and hold within 40 ps, both on the flow's safe side for setup; the aim of
25 ps is not met.

Own checks in the same run
--------------------------

- power feeds, floorplan (189 of 189, start 57.4%), spares (109 groups,
  1,203 cells, 1.47% of cell area, farthest site 131.8 um), four-state and
  the scan shift of 16 chains: PASS.
- clocks: FAIL in this run. The check stopped with STA-0102 (no scene slow),
  because it loads one corner without naming it. The fix (commit
  ``f0f89d4``) was run by hand on this run's routed database, and passes:

  ::

     layout   clock      corner  sinks   min_ns    p1_ns  mean_ns   p99_ns   max_ns  skew_ns
     built    clk_sample slow   16184    3.764    3.794    3.868    4.007    4.148    0.384
     built    hclk       slow     274    3.647    3.657    3.794    3.899    3.913    0.266
     built    clk_sample fast   16184    1.370    1.383    1.439    1.485    1.517    0.148
     built    hclk       fast     274    1.301    1.305    1.369    1.397    1.410    0.108

  So ``make signoff-base`` exited 1 on the own clocks check alone.

Not run in this record: the respin's half (``make signoff-respin``), whose
ECO stops on slew misses (``respin-eco-4``). The hand-off notes in
``doc/handoff/`` were made again from this run with ``make
handoff-notes-base``.
