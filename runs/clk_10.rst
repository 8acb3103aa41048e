clk-10: delay steps from a measured cell
========================================

As ``clk-9``, with the step of the delay rounds at 0.165 ns in place of
0.2 ns. A chain of ``clkbuf_2`` delay cells in ``clk-9`` took 0.150 to
0.161 ns a cell at the slow corner in a timing run with that corner alone
loaded, and 0.188 ns for the cell that drives the tap.

Result
------

Worse. The rounds measure with both corners loaded and the late derate, where
a cell takes about 0.2 ns, so the smaller step added too many cells: 1,299 in
the first round against 1,071, and the taps of ``clk_sample`` ended within
3.83 to 4.30 ns against 3.79 to 4.16 ns::

    clock_tree: clk_sample round 2, taps 3.804 to 4.304 ns, target 3.887 ns

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk-9``
     - ``clk-10``
   * - ``clk_sample`` slow: min, mean, max ns
     - 3.615, 3.761, 3.969
     - 3.659, 3.831, 4.105
   * - ``clk_sample`` fast: min, mean, max ns
     - 1.418, 1.535, 1.643
     - 1.456, 1.560, 1.686
   * - after the tree step: setup, hold ns
     - +0.238, +0.166
     - +0.198, +0.166

The step went back to 0.2 ns. Measured as the delay rounds measure, the
means of the taps of ``clk-9`` lie within 3.81 to 4.09 ns (5th to 95th
percentile), while the registers under any one tap lie within 18 ps of each
other, so the skew that is left lies between the taps.
