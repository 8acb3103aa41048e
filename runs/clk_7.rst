clk-7: macro pins on taps of their own
======================================

As ``clk-6``, with the macros' clock pins on taps of their own beside those
of the registers and the port registers, and slices of at most 120 sinks.
This run was also taken through global routing.

Result
------

The delay rounds left the taps of ``clk_sample`` within 3.69 to 4.09 ns
(target 3.791 ns), and the check found the registers within 3.52 to 3.91 ns
at the slow corner. ``hclk`` kept spare flops at 2.31 ns, under its target of
3.03 ns; that was the ``clkinvlp`` fault described in ``clk-6``, found in
the database of ``clk-8`` and mended in ``clk-9``. After global routing, far more
endpoints failed than with the stock tree, spread over most units::

    clk_sample setup slow wns   -0.994 tns    -63.397 failing    317 endpoints  48769
      u_ifft_a -> u_ifft_a                     35   -0.994  u_ifft_a.u_twiddle8.u_product_im.result[10]$_DFF_P_/Q -> u_ifft_a.u_butterfly5.delay_im[0][10]$_DFF_P_/D
      u_reset_sync -> u_combiner                1   -0.958  u_reset_sync.stage2$_DFF_PN0_/Q -> u_combiner.u_output_fifo.out_data[0]$_DFFE_PP0P_/RESET_B
      u_estimator -> u_estimator              105   -0.535  u_estimator.u_solver.pool[1].u_multiplier.product[12]$_DFF_P_/Q -> u_estimator.u_solver.rho_im[20]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk-0`` (stock)
     - ``clk-7``
   * - ``clk_sample`` slow: min, mean, max ns
     - 3.980, 4.007, 4.066
     - 3.519, 3.664, 3.907
   * - ``clk_sample`` fast: min, mean, max ns
     - 1.544, 1.635, 1.676
     - 1.380, 1.500, 1.633
   * - ``hclk`` slow: min, mean, max ns
     - 3.290, 3.306, 3.344
     - 2.306, 2.885, 3.494
   * - clock buffers and inverters
     - 1,824
     - 3,064
   * - after the tree step: setup, hold ns
     - +0.304, +0.166
     - +0.285, +0.162
   * - after global routing: setup WNS, TNS (all groups), failing endpoints
     - -3.532, -5.188, 28
     - -0.994, -71.342, 342
   * - after global routing: hold ns
     - +0.040
     - +0.023
   * - cell area after global routing um\ :sup:`2`
     - 4,567,801
     - 4,594,772
