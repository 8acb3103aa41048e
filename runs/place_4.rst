place-4: a fixed copy of the RTL, and the equivalence check
===========================================================

The RTL was a copy of the working tree taken while the estimator was being
restructured, with ``SAMPLE_WIDTH`` 14 as in commit ``b725585``: 77,606
cells, 14,642 flip-flops. The copy kept the run from following edits, which
had made one ``make place`` rebuild itself twice before: the recipe for the
picture called make again, and that saw newer RTL. The picture is now drawn
within the placement recipe.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - ``place-4``
   * - clk_sample WNS ns
     - -0.913
   * - clk_sample TNS ns
     - -20.0
   * - failing endpoints
     - 81
   * - start utilization
     - 46.2%
   * - floorplan check
     - 192 passed, 0 failed

The worst path was again the first stage of a twiddle multiplier
(``u_fft.u_stage4.y_re[0]`` into ``u_fft.u_twiddle512.u_product.low_sum_re[5]``),
fixed in commit ``8d3a7ca``.

The equivalence check of the placed netlist against this copy ended without
an answer after its budget of 1,200 s (exit 2), and so did a check of the
synthesis netlist alone and two variants of the job on it (registers that
the reset leaves unset chosen after reset, 600 s; unread registers as
spares, which the checker refused for its settings). The search used up its
time without a proof and found no relation between the registers, and the
checker listed 289 registers without a partner.

We did not find the cause. On the RTL of ``place-5`` the same job proves the
placed netlist in 28 s, so it may lie in the multipliers that the later
commits replaced. The job file keeps the reset (``rst_sample_n`` and
``hresetn`` low for 4 cycles), which the checker asked for on the first try.
