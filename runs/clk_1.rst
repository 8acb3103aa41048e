clk-1: first designed clock structure
=====================================

The first run of ``flow/clock_tree.tcl`` in the tree step, on a copy of the
placed database of a build of commit ``edacc76`` (first cut, the flow of
``route-5``) made on 2026-12-22 at 16:08 UTC. The stock tree of that same
build is the reference, called ``clk-0`` in these records. Every run of
the series used 2 threads and the same placement, and only the tree step and
what follows it were run; the floorplan and placement stamps were set by
hand so that the edit to ``flow/config.mk`` did not rebuild them.

The structure: an entry cell at each clock pin and a trunk of ``clkinv_16``
to a hub at the lane crossing nearest the centre of the clock's registers,
the clock gates moved to the hub, a fishbone of inverters for each gate and
for the free registers, taps at the lane crossings and every 400 um along
the lanes, the tree builder under the taps (``-clk_nets``, ``-max_skew
0.4``), and two rounds of ``clkbuf_2`` delay cells ahead of the early taps,
up to the latency that 90% of the taps reached. Nothing was dont_touch.

Result
------

The timing repair after the tree undid the balance. The tree step's own log
had the taps of ``clk_sample`` within 3.52 to 5.26 ns after the delay cells
(``clock_tree: clk_sample round 2, taps 3.516 to 5.262 ns, target 4.001
ns``). After the repair the registers spread over 2.87 ns, and the repair
resized 42,926 cells and inserted 5,911 buffers and 1,435 hold buffers, where
the stock tree's repair needed 18,509, 3,171 and 165::

    clk_sample setup slow wns   -0.656 tns     -6.073 failing     31 endpoints  48769
    Design area 4905234 um^2 87% utilization.

.. list-table:: after the tree step (placement parasitics, ``flow/check_clocks.tcl``)
   :header-rows: 1

   * - figure
     - ``clk-0`` (stock)
     - ``clk-1``
   * - ``clk_sample`` slow: min, mean, max insertion ns
     - 3.980, 4.007, 4.066
     - 2.770, 4.466, 5.643
   * - ``clk_sample`` fast: min, mean, max ns
     - 1.544, 1.635, 1.676
     - 1.125, 1.825, 2.325
   * - ``hclk`` slow: min, mean, max ns
     - 3.290, 3.306, 3.344
     - 3.494, 4.031, 4.698
   * - setup (slow), hold (fast) ns
     - +0.304, +0.166
     - -0.656, +0.089
   * - cell area um\ :sup:`2`
     - 4,539,132
     - 4,905,234

Fix for the next run: every cell of the structure and of the trees below the
taps is set dont_touch before the repair. Not run: global routing.
