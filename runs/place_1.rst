place-1: first placement of the whole RTL
=========================================

The RTL was the working tree of the first wired top (all units, before their
commits, ``SAMPLE_WIDTH`` 16). Synthesis gave 94,367 cells, 15,148 of them
flip-flops, and 0.885 mm\ :sup:`2` of cells. After scan replacement and
placement the cells took 1.131 mm\ :sup:`2`.

Cells by unit
-------------

This is the first synthesis of the whole RTL, counted by
``flow/cells_by_unit.py`` from the flat netlist, in which every cell name
starts with the path of its unit.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - area um\ :sup:`2`
     - planned cells
   * - ``u_fft``
     - 27,825
     - 4,273
     - 258,763
     - 31,000
   * - ``u_estimator``
     - 21,674
     - 2,928
     - 191,061
     - 17,000
   * - ``u_combiner``
     - 11,737
     - 1,698
     - 112,462
     - 8,000
   * - ``u_resampler``
     - 8,783
     - 1,425
     - 86,693
     - 7,000
   * - ``u_ifft_a``, ``u_ifft_b``
     - 17,338
     - 3,594
     - 167,951
     - 10,000
   * - ``u_unpack``
     - 4,653
     - 415
     - 39,575
     - 5,000
   * - ``u_reorder``
     - 784
     - 270
     - 9,502
     - 2,000
   * - ``u_segment_buffer``
     - 521
     - 229
     - 7,116
     - 1,000
   * - ``u_registers``, ``u_sample_registers``
     - 735
     - 246
     - 8,947
     - 3,000
   * - ``u_input``, ``u_reset_sync`` and top
     - 303
     - 70
     - 3,271
     - 1,000
   * - total
     - 94,353
     - 15,148
     - 885,340
     - 85,000

The count is 11% over the plan. The inverse FFTs and the estimator are the
largest gains, the FFT and the register block come out below their
estimates. The width was then set by the synthesis counts of
``synth_width.rst``.

Worst paths
-----------

.. list-table:: failing setup endpoints at the slow corner, by the units where the paths start and end
   :header-rows: 1

   * - start, end
     - endpoints
     - worst ns
   * - ``u_fft``, ``u_fft``
     - 151
     - -1.950
   * - ``scan_en``, every unit
     - 3,248
     - -1.574
   * - ``u_resampler``, ``u_resampler``
     - 136
     - -1.326
   * - ``u_estimator``, ``u_estimator``
     - 323
     - -1.324
   * - ``u_segment_buffer``, ``u_combiner``
     - 14
     - -0.594
   * - ``u_combiner``, ``u_combiner``
     - 45
     - -0.491
   * - ``u_ifft_b``, ``u_ifft_a``, ``u_unpack``
     - 17
     - -0.228

The worst path starts at the butterfly output ``u_fft.u_stage4.y_im[2]``,
whose 21 and 11 loads cost 1.7 ns of buffers before the first gate, and ends
in the first stage of the twiddle multiplier
(``u_fft.u_twiddle512.u_product.low_product_im[23]``)::

   u_fft.u_stage4.y_im[2]/Q (sdfxtp_1)                           0.978
   ... 5 buffers and inverters ...                               2.646
   u_fft.u_twiddle512.u_product._4860_/Y (o221ai_1)              2.951
   u_fft.u_twiddle512.u_product._5759_/COUT (fa_1)               4.270
   u_fft.u_twiddle512.u_product._6308_/SUM (fa_1)                5.337
   u_fft.u_twiddle512.u_product._6405_/X (maj3_1)                6.170
   ... 19 cells of the carry chain ...                          10.279
   data required time                                            8.329
   slack                                                        -1.950

That stage forms the partial products, two levels of full adders and a
24-bit carry chain, about 8 adder-equivalents where 6 fit. The resampler's
worst path (``u_coefficients.coefficient_2`` into
``u_channel_b.lower``) and the estimator's (``u_powers.first_stage`` into an
accumulator's ``low_sum``) have the same shape: a shared operand with a large
fan-out, then three or four full adders and a carry chain in one cycle. The
segment buffer's read register feeds the combiner's first multiplier stage
straight, across the gap between columns M and E.

The ``scan_en`` paths were a fault of the constraints. The SDC gave
``scan_en`` a budget on each clock, so the 5 ns budget on ``hclk`` reached
every sample register through the crossing bound of 9 ns, leaving 4 ns for a
tree across the die. The same port on ``clk_sample`` met with 0.97 ns to
spare.

Fixes
-----

The logic paths are the RTL's, and the flow's settings were left alone for
them. The later commits restructured the FFT's twiddle multipliers, the
resampler, the combiner and the estimator (Booth digits, carry-save first
stages, registered operands), and ``place-5`` shows the result. For
``scan_en`` we first cut the pairing of each clock's budget with the other
clock's registers (``place-2``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``place-1``
     - ``place-5``
   * - clk_sample WNS ns
     - -1.950
     - -0.121
   * - clk_sample TNS ns
     - -272.8
     - -0.27
   * - failing endpoints
     - 686
     - 4
   * - hclk WNS ns
     - 2.992
     - 2.963

Not checked in this run: the floorplan check, sign-off's early run and the
equivalence check, which came with ``place-2`` and later.
