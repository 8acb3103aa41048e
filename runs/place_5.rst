place-5: the restructured RTL at SAMPLE_WIDTH 16
================================================

The RTL was commit ``d2f18fa``: 84,331 cells by the synthesis estimate
(84,317 logic cells in the netlist), 16,020 flip-flops, 0.846 mm\ :sup:`2`,
within 1% of the plan's 85,000. Cells by unit are in ``synth_width.rst``
(run ``synth-width-2``, the same RTL).

Timing at placement
-------------------

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS ns (slow)
     - TNS ns
     - failing endpoints
     - hold WNS ns (fast)
     - aim
   * - clk_sample
     - -0.121
     - -0.267
     - 4
     - 0.089
     - -0.45
   * - hclk
     - 2.963
     - 0
     - 0
     - 0.179
     - -1.0

Both aims are met. The four failing endpoints are in two places::

   u_estimator.u_powers.quantity[3].u_accumulator.product_high[1]
     -> u_estimator.u_powers.quantity[3].u_accumulator.average[45]   -0.121
        23 cells: two full adders, then a carry chain of 15 cells
   u_ifft_b.u_twiddle32.sum_q[4] -> u_ifft_b.u_twiddle32.im_sum_low[24]
                                                                     -0.044
        22 cells: a select with 16 loads, a full adder and a maj3, then the carry

Both arrive at 8.4 ns against 8.3 ns required, with 0.49 ns of the scan
flop's setup in it. They are near enough for the repair after the clock tree,
so they were left to it and not reported as RTL faults.

Floorplan, sign-off's early run and equivalence
-----------------------------------------------

The floorplan check passed all 192 items. Start utilization is 50.8% and
no region starts above 53.3% (the table is in the specification's
floorplan section). All 16,006 scan flops are on the 16 chains: 161 on ``hclk``
in chain 0, and 1,056 or 1,057 in each of chains 1 to 15. The 22 clock gates
take their test enable from ``scan_en``. Sign-off's early run
passed its 49 items (timed endpoints 99,815, 8 exceptions, 494 excepted
endpoints). The equivalence check proved the placed netlist equal to the RTL
in 28 s (exit 0), and the proof's certificate was checked. Registers were
left free, not paired one to one, and ``scan_en`` was held at 0. The run
started from a reset with ``rst_sample_n`` and ``hresetn`` low at once, and
the RTL could power up in whatever state serves. Glitches on clocks and
resets were not looked for. Fourteen boxes were compared at their pins
alone, and 25,113 instances of the placed netlist were dropped (none of the
RTL).

The slack check fails, as it should while ``signoff/pending`` has no row
``place_slack``: the slack at placement is negative, if within its aim.

The check seen failing
----------------------

We ran ``flow/check_floorplan.tcl`` on two damaged copies of this database,
made by short scripts in the build folder:

.. list-table::
   :header-rows: 1

   * - damage
     - what the check reported
   * - ``u_fft.u_delay3.u_macro`` turned to R90
     - FAIL macro_orientation (R90), macro_inside, macro_grid, macro_overlap
       with ``u_fft.u_twiddle``, keepout (2,136 cells under it), regions (5
       columns); 174 passed, 6 failed, exit 1
   * - 4,000 estimator cells moved into the west strip
     - FAIL region_density (west strip starts at 70.4%) and keepout (91
       cells in a halo); 190 passed, 2 failed, exit 1

Where the units landed
----------------------

The placer does not follow the plan's regions everywhere (the share of each
unit's cell area by region):

.. list-table::
   :header-rows: 1

   * - unit
     - where its cells lie
     - plan
   * - ``u_fft``
     - bands W and W2 54%, west strip 37%, band M 9%
     - bands W and W2
   * - ``u_resampler``
     - bands W and W2 100%
     - west strip
   * - ``u_estimator``
     - gap W2 to M and band M 40%, band E 32%, east 20%
     - band E
   * - ``u_ifft_a``
     - band E 53%, east 25%, band M 22%
     - gap W2 to M and band M
   * - ``u_ifft_b``
     - bands W and W2 86%, band M 14%
     - gap M to E and east strip
   * - ``u_unpack``
     - gap M to E and east strip 97%
     - gap W2 to M and band M
   * - ``u_combiner``
     - band E 69%, east 31%
     - gap M to E and east strip

The densities hold, and timing at placement does not suffer, but paths that
cross more than one macro column are possible this way. Fencing the units, or
writing the plan's table anew from this placement, is open.

Not checked: routing, the clock tree, drop and power.
