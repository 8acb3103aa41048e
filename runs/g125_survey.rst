Survey of the frozen design at 8.0 ns (g125-survey, g125-place-0)
=================================================================

Before any change for the 125 MHz grade we timed the frozen design at the
grade's 8.0 ns sample period in functional mode at ss, with OCV and the
uncertainties of the grade's constraints, on two layouts of release 1.2 (the
release run ``signoff-10``, commit ``8edd534``):

* the routed base (``fp-f-9``'s final database) on sign-off's own extraction
  at ss, with propagated clocks,
* the same build's placement (``3_place.odb``) with wires estimated from
  placement and ideal clocks.

``flow/endpoint_slack.tcl`` wrote every ``clk_sample`` endpoint within 1.5 ns
of failing, with its startpoint and the cells on its worst path, and
``flow/endpoint_classes.py`` sorted them by path class and by unit. scan_en is
held low as in sign-off's functional mode, so the shift paths into the scan
enables are not counted. Then the respin's RTL was synthesized for 8.0 ns and
placed with release 1.2's settings, with no RTL change (``g125-place-0``).

Routed base at 8.0 ns
---------------------

1,571 endpoints fail. Depth is cells, then buffers, on the worst path.

.. list-table::
   :header-rows: 1

   * - path class
     - failing
     - worst ns
     - worst path
     - depth
   * - reset release
     - 1
     - -0.967
     - ``u_reset_sync.stage2`` to ``u_ifft_a.rotate5`` (recovery)
     - 10 / 34
   * - resampler taps
     - 180
     - -0.791
     - ``u_coefficients.fraction[7]`` to ``u_coefficients.upper_3[14]``
     - 28 / 11
   * - estimator chain
     - 352
     - -0.788
     - ``u_solver.vector[1][1]`` to ``u_solver.pool[1].u_multiplier.row_1``
     - 30 / 5
   * - IFFTs
     - 467
     - -0.778
     - ``u_ifft_a.u_butterfly5.delay_re[0]`` to ``out_re[6]``
     - 30 / 18
   * - combiner
     - 233
     - -0.767
     - ``u_real.low_product[0]`` to ``u_real.high_q[12]``
     - 27 / 9
   * - FFT butterflies and delays
     - 84
     - -0.717
     - ``u_delay4.rdata1[0]`` to ``u_delay4_control.write_data[15]``
     - 38 / 3
   * - FFT twiddle multipliers
     - 119
     - -0.701
     - ``u_stage4.y_im[0]`` to ``u_twiddle512.u_product.low_sum_im[5]``
     - 32 / 2
   * - AHB and crossings
     - 6
     - -0.637
     - ``u_output_fifo.valid_d`` to ``u_sample_registers.u_delivered.low[15]``
     - 26 / 11
   * - unpack window
     - 102
     - -0.636
     - ``u_unpack.coefficient[10]`` to ``u_product_b_re.high_q[19]``
     - 34 / 7
   * - input ports
     - 24
     - -0.527
     - ``out_ready`` to ``u_output_fifo.out_data[29]``
     - 5 / 4
   * - clock gate enables
     - 0
     - +0.084
     - ``u_output_fifo.valid_d`` to ``u_datapath_gate``
     - 23 / 11
   * - SRAM reads
     - 0
     - +0.698
     - ``u_fft.u_delay2.u_macro/dout1[23]`` to ``rdata1[23]``
     - 24 / 2

At placement the same build fails 1,938 endpoints, worst -1.856 ns in the
IFFTs (``u_ifft_b.u_twiddle32.sum_q`` to ``im_sum_high``, 23 cells), then the
FFT butterflies (-1.713), the combiner (-1.430), the unpack window (-1.262),
the resampler (-1.226), the estimator (-0.918) and the FFT's twiddle
multipliers (-0.917). The routed base is about 1.1 ns better than its own
placement everywhere, because the flow repaired it for 9.09 ns after the tree.
Every unit therefore misses by about the 1.09 ns that the period shrinks, and
the paths are deep (20 to 38 cells), so synthesis for the new period is the
first step.

Synthesis and placement for 8.0 ns (g125-place-0)
-------------------------------------------------

The respin's RTL synthesized for 8.0 ns has 89,709 cells (84,008 for 9.09 ns)
and 870,454 um2 of cell area (+2.7%). Placed with release 1.2's settings, 330
endpoints fail:

.. list-table::
   :header-rows: 1

   * - unit
     - failing
     - worst ns
     - worst path
     - depth
   * - ``u_ifft_b``
     - 85
     - -1.302
     - ``u_twiddle32.sum_q[9]`` to ``u_twiddle32.im_sum_high[23]``
     - 21 / 3
   * - ``u_combiner``
     - 155
     - -0.854
     - ``u_segment_buffer.u_spectrum_a.rdata1[21]`` to ``u_imag.high_product[0]``
     - 20 / 1
   * - ``u_unpack``
     - 31
     - -0.729
     - ``coefficient[2]`` to ``u_product_a_re.low_q[5]``
     - 19 / 4
   * - ``u_ifft_a``
     - 16
     - -0.367
     - ``rotate5`` to ``u_butterfly5.out_im[0]``
     - 26 / 2
   * - ``u_resampler``
     - 38
     - -0.320
     - ``u_coefficients.coefficient_2[0]`` to ``u_channel_a.upper[2][20]``
     - 17 / 1
   * - ``u_fft``
     - 5
     - -0.177
     - ``u_stage2.y_im[12]`` to ``u_twiddle2048.u_product.middle_sum_re``
     - 13 / 3
   * - ``u_estimator``
     - 0
     - +0.065
     - ``u_solver.select_scale`` to ``pool[0].u_multiplier.row_1``
     - 11 / 2

The SRAM reads (+0.876), the crossings (+0.401) and the ports (+0.836) pass.
The same layout taken on through the ECO stage is recorded as
``g125-final-0`` in the grade's record.
