clk-8: a higher target and a tighter skew limit below the taps
==============================================================

As ``clk-7``, with the delay target at 97% of the sinks in place of 90%, and
``-max_skew 0.15`` in place of 0.4 for the trees below the taps.

Result
------

The trees below the taps came out as in ``clk-7`` (the same range of taps
before the rounds, 2.007 to 4.084 ns), so the tighter limit changed nothing
and went back to 0.4. The higher target cost 0.11 ns of mean insertion for
0.05 ns less skew.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk-7``
     - ``clk-8``
   * - ``clk_sample`` slow: min, mean, max ns
     - 3.519, 3.664, 3.907
     - 3.629, 3.774, 3.970
   * - ``clk_sample`` fast: min, mean, max ns
     - 1.380, 1.500, 1.633
     - 1.421, 1.539, 1.637
   * - after the tree step: setup, hold ns
     - +0.285, +0.162
     - +0.262, +0.166
