place-2: scan_en by its own clock, and the check's first real input
===================================================================

Same RTL as ``place-1``. The SDC kept a ``scan_en`` budget on each clock and
cut the two pairings that meet no real path, the ``hclk`` budget at the
sample registers and the ``clk_sample`` budget at the fabric registers, with
``set_false_path -from CLOCK -through [get_ports scan_en] -to OTHER``.

Result
------

Timing took the cut as intended: no ``scan_en`` path failed, and the worst
paths were the RTL's (``u_estimator`` -2.223 ns from an average register
through the solver's column select, ``u_resampler`` -1.777 ns, ``u_fft``
-1.397 ns). Sign-off's early run refused the constraints::

   FAIL  constrained  17 of 19 items passed
         fail crossings/func: clk_sample to hclk: no bound on the paths to
         u_fft.u_twiddle.rdata0[0]$_DFFE_PP_/SCE ... and 159 more; hclk to
         clk_sample: no bound on the paths to u_combiner.c_a_im[0]$_DFFE_PP_/SCE
         ... and 14986 more

A false path on a port makes it an asynchronous input to sign-off, and its
crossings then need a bound. Bounding them at 9 ns does not fit either: in
shift mode a quarter of the 40 ns period is a 10 ns budget. The fix is in
``place-3``.

The floorplan check's first real input
--------------------------------------

The check then counted every cell of the placed database, taps and
placement buffers included, against the start limits, and failed::

   FAIL utilization: 58.8% of 1.887 mm2 outside macros, halos and blockages, at most 58%
   FAIL region_density: bands W and W2 with their gap: 60.3% of 0.704 mm2, at most 60%

The plan counts utilization as the synthesized cells after scan replacement
plus the spare pool, without taps or the buffers that placement adds (25,113
taps and about 19,900 buffers here, 0.031 and 0.112 mm\ :sup:`2`). The
check now counts the cells of the floorplan database at their placed sites,
adds 1.5% for the spares, and still prints the placed figure beside it:

.. list-table::
   :header-rows: 1

   * - figure
     - counted as placed
     - counted as the plan does
   * - utilization
     - 58.8%
     - 52.0%
   * - bands W and W2 with their gap
     - 60.3%
     - 54.0%
   * - band E with its R1 slot
     - 59.9%
     - 53.4%

Not checked: the equivalence check.
