clk-9: every buffer and inverter followed
=========================================

As ``clk-8`` with ``-max_skew 0.4`` again and a target at 95% of the sinks.
The delay rounds and the dont_touch list now follow every cell with one
signal input and one output. Before, they followed only cells named
``buf_N``, ``clkbuf_N``, ``inv_N`` and ``clkinv_N``, and took the tree
builder's ``clkinvlp`` cells for sinks (``clk-6``), so some taps got no delay
cells and their trees were left free for the repair. This is the best run,
and it was taken through global routing.

Result
------

The early ``hclk`` registers are gone: at the slow corner their minimum rose
from 2.31 ns in ``clk-8`` to 3.00 ns, and the skew of ``hclk`` fell from 1.35
to 0.50 ns. ``clk_sample`` barely changed from ``clk-8`` (mean 3.774 to
3.761 ns, skew 0.341 to 0.354 ns). Against the stock tree, the mean insertion
of ``clk_sample`` is 0.25 ns lower at the slow corner and 0.10 ns lower at
the fast one, and its skew is 4.2 times larger at the slow corner and 1.7
times at the fast one. After global routing the worst setup slack is 2.2 ns
better and the total 4.2 ns worse, on the same number of endpoints, and hold
is better::

    clk_sample setup slow wns   -1.360 tns     -9.349 failing     28 endpoints  48769
    clk_sample hold  fast wns    0.064 tns      0.000 failing      0 endpoints  48769
      u_fft -> u_fft                            1   -1.360  u_fft.u_twiddle2048.u_product.y_re[1]$_DFF_P_/Q -> u_fft.u_stage3.y_re[12]$_DFF_P_/D
      u_estimator -> u_estimator                5   -1.257  u_estimator.u_powers.quantity[1].u_accumulator.carry[0]$_DFF_P_/Q -> u_estimator.u_powers.quantity[1].u_accumulator.average[35]$_DFFE_PP_/D
      u_resampler -> u_resampler               13   -0.644  u_resampler.u_channel_a.digit[1][16]$_DFF_P_/Q -> u_resampler.u_channel_a.upper[1][15]$_DFF_P_/D

The tree step's rounds::

    clock_tree: clk_sample round 1, taps 2.007 to 4.084 ns, target 3.887 ns
    clock_tree: hclk round 1, taps 1.613 to 3.666 ns, target 3.233 ns
    clock_tree: round 1 added 1071 delay cells
    clock_tree: clk_sample round 3, taps 3.787 to 4.159 ns, target 3.887 ns
    clock_tree: 3233 cells of the clock structure kept from repair

.. list-table:: ``flow/check_clocks.tcl``, placement parasitics after the tree step, one corner loaded at a time
   :header-rows: 1

   * - figure
     - ``clk-0`` (stock)
     - ``clk-9``
   * - ``clk_sample`` slow: min, mean, max insertion ns
     - 3.980, 4.007, 4.066
     - 3.615, 3.761, 3.969
   * - ``clk_sample`` slow: skew ns (1st to 99th percentile)
     - 0.085 (0.059)
     - 0.354 (0.325)
   * - ``clk_sample`` fast: min, mean, max ns
     - 1.544, 1.635, 1.676
     - 1.418, 1.535, 1.643
   * - ``clk_sample`` fast: skew ns
     - 0.131
     - 0.226
   * - ``clk_sample`` macro clock pins, slow ns
     - 3.969 to 4.302
     - 3.620 to 3.882
   * - ``hclk`` slow: min, mean, max ns
     - 3.290, 3.306, 3.344
     - 2.996, 3.111, 3.492
   * - ``hclk`` fast: min, mean, max ns
     - 1.335, 1.397, 1.418
     - 1.175, 1.259, 1.502
   * - clock buffers and inverters
     - 1,824
     - 3,233 (1,123 of them delay cells)
   * - after the tree step: setup, hold ns
     - +0.304, +0.166
     - +0.238, +0.166
   * - hold buffers of the repair after the tree
     - 165
     - 369
   * - cell area after the tree step um\ :sup:`2`
     - 4,539,132
     - 4,570,816
   * - after global routing: setup WNS, TNS, failing endpoints
     - -3.532, -5.188, 28
     - -1.360, -9.349, 28
   * - after global routing: hold ns
     - +0.040
     - +0.064
   * - cell area after global routing um\ :sup:`2`
     - 4,567,801
     - 4,606,903

The registers on port paths, measured on the tree step's database with the
port-register part of the clocks check as it stood at ``edacc76`` (placement
parasitics), lie within 130 ps of their clock's mean at the slow corner and
38 ps at the fast one for ``clk_sample`` (stock tree: 26 and 55 ps), and
within 5 and 29 ps for ``hclk`` (stock tree: 5 and 16 ps), against sign-off's
allowance of 273 and 500 ps. Not checked: these offsets after routing,
detailed routing, the ECO stage and sign-off on this structure, and the
routability of the trunk nets, which carry no non-default rule. The skew is the structure's weak point: the
taps above the 95% target stay late, and the delay cells come in steps of
about 0.2 ns.
