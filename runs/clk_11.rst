clk-11: a finer last step by tap size
=====================================

As ``clk-9``, with one more step after the delay rounds: every tap still
early by a third of a delay cell (0.067 ns) or more was made one size smaller
(``clkbuf_16`` to ``clkbuf_8``, ``clkinv_16`` to ``clkinv_8``), to slow it by
a fraction of a delay cell.

Result
------

No gain, and the step was taken out again. 28 taps were made smaller, and
the earliest tap of ``clk_sample`` became earlier, not later (3.787 to
3.745 ns as the rounds measure), since the smaller cell also lightens the
stop that drives it::

    clock_tree: 28 taps one size smaller
    clock_tree: clk_sample taps 3.745 to 4.159 ns at the end

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk-9``
     - ``clk-11``
   * - ``clk_sample`` slow: min, 1st percentile, mean, 99th percentile, max ns
     - 3.615, 3.625, 3.761, 3.950, 3.969
     - 3.570, 3.636, 3.759, 3.936, 3.965
   * - ``clk_sample`` fast: min, mean, max ns
     - 1.418, 1.535, 1.643
     - 1.406, 1.533, 1.640
   * - after the tree step: setup, hold ns
     - +0.238, +0.166
     - +0.328, +0.166

The better setup slack after the tree step comes with the same clock figures
and was not followed further.
