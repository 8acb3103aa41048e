route-1: first routed database and GDS
======================================

The RTL was commit ``41cbbaf`` (the RTL of ``place-5``) at SAMPLE_WIDTH 16.
The flow went from the placed floorplan through the spare pool, the clock
trees, repair at both corners, global routing, antenna repair and detailed
routing with ``make route``, which took about eight minutes on 8 threads.
The flow's fill and GDS steps then ran by hand on the routed database, so
the ECO stage did not run. The picture (`route_1.png <route_1.png>`__) shows
the macros in red and the cells in grey.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - after the tree and repair
     - after detailed routing
   * - clk_sample setup WNS ns (slow)
     - -0.210 (scan_en to a spare flop)
     - +0.342
     - -0.460 (62 endpoints)
   * - setup WNS over all path groups ns (slow)
     - not reported
     - -1.588 (the repair's own figure)
     - -1.708 (343 endpoints)
   * - hclk setup WNS ns (slow)
     - +2.918
     - +2.378
     - +1.452
   * - hold WNS ns (fast)
     - +0.056
     - +0.166
     - +0.092
   * - router violations, antenna violations
     - not routed
     - not routed
     - 0, 0
   * - cell area mm\ :sup:`2`
     - 1.093
     - 1.122
     - 1.153

Slack after routing is the flow's own, with propagated clocks on wires
extracted by the platform's rules (``flow/report_stage.tcl``). Sign-off has
not timed this layout.

Spare pool and clock trees
--------------------------

``flow/check_spares.tcl`` on the final database passed: 116 groups, 1,280
cells, 17,472 um\ :sup:`2`, 1.56% of 1,122,051 um\ :sup:`2` of cell area, and
the farthest site 134.3 um from a group at (2,293.7, 23.1) um, in channel C0
below column E. The check was seen to fail twice: on the first try of the
pool, which dropped a group within 125 um of another on a crossing line
(1.27%, a site 193.0 um from a group, in channel C2 beside column M), and
on a copy of the final database without groups 0 to 29 (1.16%, 295.5 um).

The tree builder's own figures:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - path depth
     - latency ps
     - skew ps
     - largest slew at a register ps
   * - clk_sample
     - 16,104
     - 17 to 21
     - 4,893.1 to 4,950.9
     - 57.8
     - 164.8
   * - hclk
     - 282
     - 16 to 17
     - 4,398.7 to 4,435.7
     - 36.9
     - not reported

By the builder's count, clk_sample reaches a clock gate or divider 2,579.5 ps
before its last register.

``flow/check_clocks.tcl`` on the routed database (registers' latency midway
between early and late):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean latency ns
     - skew ns
     - macros ns
     - worst port register ps (limit)
   * - clk_sample
     - slow
     - 5.100
     - 0.618
     - 4.981 to 5.532
     - 113 (182)
   * - clk_sample
     - fast
     - 2.049
     - 0.311
     - 1.979 to 2.239
     - 61 (182)
   * - hclk
     - slow
     - 4.776
     - 0.488
     - 4.727
     - 32 (300)
   * - hclk
     - fast
     - 1.952
     - 0.190
     - 1.932
     - 17 (300)

The tree is deep because each of the 22 clock gates sits at a leaf of the
main tree and drives a subtree of its own over a wide area, and the other
registers are delayed to match it. The hclk tree is stretched to the same
latency.

Failing paths
-------------

The worst paths after routing::

   scan_en -> spare_034_fabric_0/SCE                          -1.708   (120 spare SCE pins)
   scan_en -> u_registers.hrdata[25]$_DFFE_PN0P_/SCE          -1.438   (128)
   scan_en -> u_fft.u_twiddle.rdata0[29]$_DFFE_PP_/SCE        -1.404   (33)
   u_estimator...u_accumulator.average[36] -> u_solver.vector[0][4]   -0.460   (30)
   u_unpack.u_product_a_re.result[2] -> u_ifft_a.u_butterfly1...     -0.220   (15)

The scan_en paths end at the hclk scan flops and fall under the 9.0 ns bound
from clk_sample to hclk, which ignores clock latency at the capture side.
scan_en's input delay counts from the mean clk_sample arrival, so its 2.27 ns
starts at 5.3 ns of latency, and the 0.72 ns setup of the scan input leaves
about 0.7 ns to reach the flops. Repair cannot close that. A shorter tree
or a change of that bound in the constraints is needed.

Global routing ended 32,508 tracks over the adjusted capacity on 16,246
gcell edges, all within the free tracks, and after repair 6 gcell edges had
more wires than free tracks. The tightest spots were the mouths of the gap
between columns W2 and M at (1,393.8, 938.4) and (1,393.8, 1,476.6) um, at up
to 148% of what detailed routing can fill. Detailed routing still finished
with no violation in 88 s.

Not run or not checked
----------------------

The ECO stage, metal density fill, KLayout's DRC and LVS, sign-off, the
equivalence check of the routed netlist and ``make ci-flow`` did not run on
this layout. ``flow/check_clocks.tcl`` has not yet been seen to fail.
