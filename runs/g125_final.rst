g125-final-0 to g125-final-6: the grade's layouts at 8.0 ns
===========================================================

These runs take the 125 MHz grade through the layout with release 1.2's
settings (``CLOCK_STRUCTURE=balanced GAP_MOUTH_DEPTH=45 BAND_ROWS=kept``,
default draw, 4 threads), each with the RTL of ``rtl/g125/`` as it stood,
so they are the first attempt at 8.0 ns: the RTL. Slack is setup at
func ss from the flow's own reports (``timing_summary.txt`` of each stage),
placement with ideal clocks and scan_en free, the later stages with
propagated clocks. Only ``g125-final-2`` was run from committed files
(commit ``9f13c9b`` for the RTL, ``cf65131`` for the rest).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cts
     - global route
     - detailed route
     - ECO stage
   * - ``g125-final-0``
     - the respin's, synthesized for 8.0 ns
     - +0.269
     - -2.635
     - -1.202, ``u_ifft_b.u_twiddle32``; recovery -0.947 into ``u_ifft_a``
     - rounds at -1.89, -1.04 and -2.85 ns; stopped
   * - ``g125-final-1``
     - with the reset release, the IFFT and unpack changes and the
       combiner's carry-save products
     - +0.262
     - -1.790
     - -1.733, 96 endpoints, all in ``u_ifft_b.u_twiddle32``; the delivered
       counter -0.638, the FFT -0.211, the resampler -0.125
     - stopped
   * - ``g125-final-2``
     - all of ``9f13c9b``: with the estimator's restructure, the FFT's
       twiddle product, the registered sweep events, synthesis derate 1.10
       and the resampler's spill
     - +0.394
     - -2.418, 259 endpoints; 19,683 tracks of overflow, 1 gcell edge short
     - -0.419, 96 endpoints, TNS -11.0
     - failed: four rounds, three undone, then RCX-0577 (30 shorts)

In ``g125-final-0`` the single release net of the sample reset took 8.5 ns
at ss, which is why each unit now has a release flop of its own. Between
``g125-final-0`` and ``g125-final-1`` the twiddle 32 path grew worse,
because u_ifft_b's cells spread over about 700 by 800 um of the north
strips and channels and its last nets carried 0.34 to 0.40 pF at 1.0 to
1.45 ns of slew. ``g125-final-2`` has 91,506 cells after synthesis
(908,503 um2, 17,698 flops).

Detailed routing of ``g125-final-2``
------------------------------------

::

  clk_sample setup slow wns   -0.419 tns    -11.016 failing     96 endpoints  53186
  clk_sample hold  fast wns    0.095 tns      0.000 failing      0 endpoints  53186
  u_ifft_b -> u_ifft_b          35   -0.419  u_twiddle32.sum_q[14] -> u_twiddle32.im_sum_high[18]
  u_fft -> u_fft                18   -0.352  u_stage10.y_re[12] -> u_twiddle8.sum_word[1][25]
  u_combiner -> u_segment_buffer 3   -0.196  u_output_fifo.ready_q -> slot_full[5]
  u_resampler -> u_resampler    16   -0.168  u_coefficients.coefficient_1[1] -> u_channel_b.upper[1][19]
  u_combiner -> u_combiner      11   -0.164  u_imag.carry_q[21] -> u_output_fifo.storage[0][22]
  u_unpack -> u_unpack           9   -0.152  sum_b_im[5] -> u_product_b_im.high_q[21]
  u_estimator -> u_estimator     2   -0.096  average[45] -> u_solver.vector[0][9]

Every failing path also carries the clock's OCV. The tree's insertion delay
is about 4.4 ns at ss, and launch and capture sit on different branches,
so 0.3 to 0.4 ns of each path's shortfall is the late and early derate of
the clock network less its common part (on the unpack path, launch at
4.658 ns, capture at 4.079 ns with 0.382 ns of pessimism removed). The
routed layout also has 146 slew or load misses, up to 3.03 ns at a macro's
address pin, on nets that the router took round congestion.

The ECO stage started at -0.419 ns with a target of +0.150 ns. Its first,
third and fourth rounds were undone at -2.532, -2.872 and -2.340 ns,
because the repeaters they added took new detours (RCX-0936: the wires are
crowded). The slew pass after the rounds left 20 router violations, and the
extraction stopped on 30 shorts (RCX-0577), so the stage wrote no database.

The placement of the same run (``units`` picture below) has the FFT in the
west columns and the gap W-W2, the estimator and the combiner in the
middle, IFFT A in the east and IFFT B spread along the north strip and the
channel under row R1.

.. image:: g125_final_2_units.png

What this run leaves open: the twiddle 32 stage, the FFT's eighth-turn
multiplier and the unpack products need shorter stages; the resampler's
taps and the slot release from the output FIFO need a restructure; the ECO
stage must not fail on the grade's crowded wires. Not checked on any of
these runs: hold at ff beyond the flow's report, the antenna check, sign-off.

g125-final-3: the FFT's tail in a region of its own
---------------------------------------------------

The second attempt at 8.0 ns went at placement. ``g125-final-2`` lost
0.352 ns on the FFT's eighth-turn multiplier, whose stage 10 register sat in
gap W-W2 and whose net the router took round the macro, the cause that
``fp-g-2`` found on the base's second draw. With the FFT's tail (stages 9
to 11 and the multiplier) held in the W2 slot (commit ``9283bd1``), the
grade's placement put the FFT at -0.045 ns, against -0.493 ns before, but
``u_ifft_b`` stayed at -0.959 ns and ``u_unpack`` at -0.919 ns, and global
routing failed::

   [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill,
   up to 224% near (855.6, 1642.2) um. With 6272 tracks over 115% and 271 gcell
   edges short of free tracks ...
   [ERROR GRT-0232] Routing congestion too high.

The W2 slot, which the estimator also fills from the east, could not take
the tail on top of the grade's 7.2% more cell area, and the FFT's other
stages crowded the north end of gap W-W2 instead. The region was taken out
again (``a1e20c4``).

g125-final-4: more RTL for the remaining paths
----------------------------------------------

Three more changes went at the paths that ``g125-final-2`` left: the unpack
products took their value and coefficient a cycle early and registered the
coefficient as radix-4 digits, the eighth-turn multiplier moved two of its
five carry-save levels into its second step, and the segment release was
taken to one gate from registers. Each was bit-exact against the respin's
module in a comparison bench that failed on a broken copy, and the locked
respin bench passed. At placement on their own branches the unpack products
went from -0.373 to +0.066 ns, the multiplier's steps to +0.003 ns and
better, and the slot paths to +0.814 ns. A restructured twiddle 32 (record
``g125-tw32``) and a carry-save resampler (+12,400 um2) were tried on
branches too and not taken, for their area.

Together the three took the grade from 908,503 to 919,883 um2 of cells and
from 17,698 to 18,331 flops, and global routing failed at default threads::

   [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill,
   up to 560% near (855.6, 1435.2) um. With 11602 tracks over 115% and 4226 gcell
   edges short of free tracks ...
   [ERROR GRT-0116] Global routing finished with congestion.

Placement put ``u_ifft_b`` at -2.430 ns (butterfly 1 to butterfly 2). On the
base's outline the grade starts at 62%, and 1.3% more cell area moved the
FFT and IFFT B into the north of gap W-W2 beyond what its tracks carry. The
changes were taken out again (``7bb1056``); their RTL and benches stay on the
branches of the work that made them, which did not land.

g125-final-5: the ECO stage routing again over what it leaves
-------------------------------------------------------------

The third attempt went at the flow. ``g125-final-2``'s ECO stage had failed
because a repair's route left shorts that stopped the next extraction, so
the stage now routes again over router violations after the combined repair
(``7ae29e5``) and after each of its repairs on the routed wires, twice at
most (``730d515``). On ``g125-final-2``'s RTL at 8 threads the layout came out
of global and detailed routing as before (-2.418 and -0.419 ns). In the ECO
stage the combined repair added 34 cells, and the slew repair's route left
17 violations, which two more passes took to 9 and then 4::

   [WARNING DRT-9910] 17 violations are left after 13 rounds; this call does not close the route.
   repair_design: 17 router violations left, routing again
   [WARNING DRT-9910] 9 violations are left after 5 rounds; this call does not close the route.
   repair_design: 9 router violations left, routing again
   [WARNING DRT-9910] 4 violations are left after 5 rounds; this call does not close the route.
   [ERROR RCX-0577] 25 faults of the layout; no parasitics are kept.

The crowded wires round gap W-W2 leave the router no room for the slew
repair's new nets, and each pass only moves the knots. The base's second
draw, rebuilt at 8 threads with the same passes, ended the same way (67,
then 57 violations; ``fp-g-7``).

g125-func-1 and g125-func-2: sign-off's function checks
-------------------------------------------------------

``signoff run signoff/ofdr_combiner_g125.toml --only
lock,design,bench,coverage,mutants`` on the grade's RTL of ``g125-final-5``
failed every bench run (``g125-func-1``)::

   [12444000] %Error: sram_512x32.sv:59: Assertion failed in ofdr_combiner_respin_tb.dut.u_fft.u_delay2.no_write_under_read

The bench releases the sample reset for two rising edges during bring-up
and asserts it again, so that every flop behind a closed clock gate sees its
reset fall. The grade's release flops, one cycle after the synchronizer,
never rose in that pulse, so the units' resets never fell, and at sign-off's
first seed the FFT's delay controls started unreset. The project's own run
of the same bench (``make g125-bench``) had passed at other random starts,
and the respin's RTL passes sign-off's bench at 8.0 ns. The release flops
were taken out (``a14a3ca``); the grade keeps the base's two-edge release and
its recovery path at 8.0 ns is open again.

Without them (``g125-func-2``) lock, design, bench (16 of 16) and coverage
pass, and mutants fail: 25 of 30 drawn over all modules caught (83.3%,
against 85), with survivors in the grade's dot product and accumulator
copies, ifft32's ``out_valid``, the sample registers' snapshot handshake and
the input stage's tag, and in control logic survivors in the weight queue,
``u_ifft_a``'s clock enable and the FFT's ``out_first``. The draw comes from
the grade's own text. The locked bench can take no better test, so the miss
is listed in signoff/pending.

g125-final-6: the grade without the release flops
-------------------------------------------------

With the release flops out, the grade's placement changed, and global
routing failed on congestion at the north of gap W-W2::

   [INFO GRT-9038] Overflow: 34647 tracks on 18232 gcell edges, 1838 edges short of tracks.
   [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill,
   up to 503% near (855.6, 1449.0) um ...
   [ERROR GRT-0232] Routing congestion too high.

Global routing failed at the same place in ``g125-final-3``, ``-4`` and
``-6`` and in the runs of ``g125-tw32``, on changes of 0.1% to 4% of cell
area. The grade
stays open: its RTL holds the changes of ``g125-final-2`` without the release
flops, no layout of it reaches the GDS, and the best figure is
``g125-final-2``'s -0.419 ns after detailed routing, on a layout whose reset
release the bench does not accept. The shortest period at which a grade
layout meets setup was not measured, since no grade layout has a final
database. What limits the grade is room: at 61.8% start utilization on the
base's outline, the FFT, IFFT B and the estimator crowd the north of gap
W-W2, and each fix of a remaining path costs cell area that global routing
there cannot carry.

Both placement draws at global routing
--------------------------------------

Overflow is the global router's count over the adjusted capacity after its
extra iterations, setup is the flow's report at global routing (func, ss,
propagated clocks).

.. list-table::
   :header-rows: 1

   * - RTL
     - draw
     - overflow
     - setup ns
   * - ``g125-final-2`` (with release flops), 8 threads
     - default
     - 19,683 tracks, 1 gcell edge short
     - -2.418, 259 endpoints
   * - the same, 4 threads
     - seed 2
     - 22,958 tracks, 114 edges short (9 after the repair)
     - -1.040, 176 endpoints
   * - without the release flops (``g125-final-6``), 8 threads
     - default
     - 34,647 tracks, 1,838 edges short; failed (GRT-0232)
     - not reached
   * - the same, 8 threads
     - seed 2
     - 26,879 tracks, 3,096 edges short; failed (GRT-0116)
     - not reached

g125-mouth-60: deeper blockages at the gap mouths
-------------------------------------------------

Every failed global route of the grade peaked at (855.6, 1435 to 1449) um,
the north mouth of gap W-W2 beside R3, where the delay lines' buses turn out
of the gap. The base's second draw had routed once its mouth blockages went
from 30 to 45 um (``fp-e-6``), so the grade's RTL without the release flops
was placed again with ``GAP_MOUTH_DEPTH=60`` (8 threads, default draw). The
overflow after the extra iterations fell from 34,647 to 25,315 tracks, but
the gcell edges short of tracks rose from 1,838 to 2,063, with the peak still
there (353% near (855.6, 1449.0) um), and global routing failed again
(GRT-0116). The setting is not committed for the grade.
