clk-4: port taps and split stops
================================

As ``clk-2``, with three changes: registers on port paths (179, found with
``get_fanout`` and ``get_fanin`` from the data and bus ports) got taps of
their own; a stop that fed both taps and runs got one inverter for each of
the two; and three rounds of ``clkbuf_2`` rounded to the nearest step, in
place of the ``clkbuf_1`` round.

Result
------

No gain. The target was taken anew in each round and crept from 4.029 to
4.242 and 4.299 ns, since every round's delay cells moved the percentile.
Stops at the hub still drove runs in three or four directions from one
inverter.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk-0`` (stock)
     - ``clk-4``
   * - ``clk_sample`` slow: min, mean, max ns
     - 3.980, 4.007, 4.066
     - 2.984, 4.107, 4.305
   * - ``clk_sample`` fast: min, mean, max ns
     - 1.544, 1.635, 1.676
     - 1.207, 1.670, 1.791
   * - after the tree step: setup, hold ns
     - +0.304, +0.166
     - +0.241, +0.166
