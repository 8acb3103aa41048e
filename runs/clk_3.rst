clk-3: gates left in place
==========================

As ``clk-2``, but the clock gates stayed where placement put them, beside
their enable logic. The fishbone of the free registers fed the gates as
sinks, and the tree builder built each gate's tree from the gate. The delay
target was the latency that 97% of the sinks reach.

Result
------

Worse on every figure. The gates' trees took 2 to 3 ns from the gates, so
the target rose to 5.6 ns (``clock_tree: clk_sample round 1, taps 2.268 to
5.617 ns, target 5.617 ns``), and setup missed after the repair::

    clk_sample setup slow wns   -1.091 tns     -3.558 failing     10 endpoints  48769

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk-0`` (stock)
     - ``clk-3``
   * - ``clk_sample`` slow: min, mean, max ns
     - 3.980, 4.007, 4.066
     - 2.939, 5.521, 7.053
   * - ``clk_sample`` fast: min, mean, max ns
     - 1.544, 1.635, 1.676
     - 1.203, 2.217, 2.784
   * - hold buffers of the repair
     - 165
     - 1,847

The approach was dropped, and the gates went back to the hub.
