clk-2: the structure kept from repair
=====================================

As ``clk-1`` (see there for the base), with every cell of the structure and
of the trees below the taps set dont_touch, and a third round of delay cells
(``clkbuf_1``, 0.1 ns steps). This run was also taken through global
routing.

Result
------

Timing after the tree step came back to the stock tree's level::

    clk_sample setup slow wns    0.238 tns      0.000 failing      0 endpoints  48769
    clk_sample hold  fast wns    0.166 tns      0.000 failing      0 endpoints  48769

The insertion delay was no better than the stock tree's, and the skew far
worse. The latest taps set the target (90% of the taps, 3.87 ns in the first
round), and the target was taken anew in each round and crept to 4.03 ns.
A path to a late ``u_fft`` tap showed where the time went: trunk to the hub
0.94 ns, clock gate 0.45 ns, five fishbone stops 1.53 ns (the two nearest
the hub drove 0.36 and 0.35 pF), a ``clkbuf_1`` delay cell 0.45 ns with a
slew of 0.42 ns, the tap 0.40 ns and the leaf 0.31 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk-0`` (stock)
     - ``clk-2``
   * - ``clk_sample`` slow: min, mean, max ns
     - 3.980, 4.007, 4.066
     - 2.727, 3.934, 4.296
   * - ``clk_sample`` fast: min, mean, max ns
     - 1.544, 1.635, 1.676
     - 1.108, 1.600, 1.738
   * - ``hclk`` slow: min, mean, max ns
     - 3.290, 3.306, 3.344
     - 3.510, 3.652, 3.811
   * - after the tree step: setup, hold ns
     - +0.304, +0.166
     - +0.238, +0.166
   * - after global routing: setup WNS, TNS, failing endpoints
     - -3.532, -5.188, 28
     - -1.695, -12.579, 59
   * - after global routing: hold ns
     - +0.040
     - +0.008
   * - cell area after global routing um\ :sup:`2`
     - 4,567,801
     - 4,594,489

The stock figures after global routing are from ``clk-0``: the stock tree's
database taken through the flow's global-route step here, with the same
scripts and 2 threads. The worst stock path there is one detour in the
combiner's weight queue (``u_combiner.u_weight_queue.operand_coefficient[0][3]``
to ``low_product[0][20]``, -3.532 ns).

The minimum of 2.73 ns was later found to come from taps whose trees hold
``clkinvlp`` cells, which the delay rounds did not follow (``clk-9``).
