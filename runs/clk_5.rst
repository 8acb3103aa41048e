clk-5: sliced taps and a fixed target
=====================================

As ``clk-4``, with a tap group of more than 160 sinks cut into slices along
its longer side, each with its own tap at its centre, and the delay target
set once in the first round, as the latency that 90% of the clock's sinks
(not taps) reach.

Result
------

The target held (4.111 ns), but the structure was no faster. A path to a late
``u_fft`` tap in the north-west: trunk to the hub 0.94 ns, gate 0.57 ns (it
drove both inverters of the split hub stop, 0.092 pF), then the hub stop with
0.430 pF in 0.512 ns and the next with 0.422 pF in 0.519 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk-0`` (stock)
     - ``clk-5``
   * - ``clk_sample`` slow: min, mean, max ns
     - 3.980, 4.007, 4.066
     - 3.014, 3.937, 4.342
   * - ``clk_sample`` fast: min, mean, max ns
     - 1.544, 1.635, 1.676
     - 1.219, 1.602, 1.812
   * - after the tree step: setup, hold ns
     - +0.304, +0.166
     - +0.251, +0.166
