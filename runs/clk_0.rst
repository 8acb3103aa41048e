clk-0: the stock tree, the reference of the clock runs
======================================================

The reference for ``clk-1`` to ``clk-9``: the tree builder's stock tree
(``CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.4``) and
the repair behind it, from a build of commit ``edacc76`` (the flow of
``route-5``) made on 2026-12-22 at 16:08 UTC, whose placed database every
clock run copied. Whether that placement equals ``route-5``'s was not
checked. That tree step ran with 8 threads. Its database was taken through
the flow's global-route step here (``do-5_1_grt`` and
``flow/report_stage.tcl``, 2 threads), with the scripts of the clock runs,
whose global-route settings are those of ``edacc76``.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree step
     - after global routing
   * - ``clk_sample`` slow: min, mean, max insertion ns
     - 3.980, 4.007, 4.066
     - not measured
   * - ``clk_sample`` fast: min, mean, max ns
     - 1.544, 1.635, 1.676
     - not measured
   * - ``hclk`` slow, fast: mean ns
     - 3.306, 1.397
     - not measured
   * - setup (slow): WNS ns, TNS ns, failing endpoints
     - +0.304, 0, 0
     - -3.532, -5.188, 28
   * - hold (fast) ns
     - +0.166
     - +0.040
   * - clock buffers and inverters
     - 1,824 (1,671 on ``clk_sample``, 153 on ``hclk``)
     - 
   * - cell area um\ :sup:`2`
     - 4,539,132
     - 4,567,801

The tree step's log gives ``clk_sample`` a latency of 3,980.7 to 4,064.5 ps,
a skew of 83.8 ps and a path depth of 15 to 20, and ``clk_sample`` reaches a
clock gate or divider 2,494.2 ps before its last register. The gates hang
at leaves of the main tree: the clock reaches ``u_ifft_b``'s gate 2.38 ns
after the pin, and the gate's subtree takes 1.41 ns over the unit.

After global routing the worst path is one detour in the combiner's weight
queue::

    u_combiner -> u_combiner                  3   -3.532  u_combiner.u_weight_queue.operand_coefficient[0][3]$_DFF_P_/Q -> u_combiner.u_weight_queue.u_product.low_product[0][20]$_DFF_P_/D
