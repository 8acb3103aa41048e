clk-6: one inverter for each run at a stop
==========================================

As ``clk-5``, with the stops rebuilt: every run that leaves a stop, and every
three taps, get an inverter of their own, all driven by the wire that
arrives there. A buffer (``clkbuf_16``) at the hub now stands between each
gate, or the trunk's end, and the first inverters, so that the gate drives
7 fF.

Result
------

The first real gain: the target fell from 4.111 to 3.716 ns for
``clk_sample`` and from 3.579 to 3.036 ns for ``hclk``. A few taps stayed far
above it (``clock_tree: clk_sample round 3, taps 3.621 to 5.307 ns``).
Those figures were wrong, not the taps. The latest, a ``u_reorder`` tap of
six sinks, holds ``clkinvlp_4`` cells from the tree builder, which the delay
rounds did not follow as buffers: they took the cells' inputs for sinks, at
the arrival of the falling edge (7.4 ns), so the tap looked 2.7 ns late and
got no delay cells, while its registers sat at 3.18 to 3.19 ns. The rounds
follow every buffer and inverter from ``clk-9`` on.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk-0`` (stock)
     - ``clk-6``
   * - ``clk_sample`` slow: min, mean, max ns
     - 3.980, 4.007, 4.066
     - 2.639, 3.610, 3.809
   * - ``clk_sample`` fast: min, mean, max ns
     - 1.544, 1.635, 1.676
     - 1.073, 1.479, 1.604
   * - ``hclk`` slow: min, mean, max ns
     - 3.290, 3.306, 3.344
     - 2.312, 2.921, 3.489
   * - after the tree step: setup, hold ns
     - +0.304, +0.166
     - +0.247, +0.166
