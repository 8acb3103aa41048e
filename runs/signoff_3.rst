signoff-3: third whole sign-off run
===================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from an archive of
commit ``ea7d6cf`` in an empty build folder: the flow from synthesis to the
GDS (layout ``route-5``, about 15 minutes), the project's own checks, and the
whole ``signoff run`` in both modes at every corner (about 57 minutes, most
of it DRC). Figures are in ``runs/signoff.csv``.

Verdict: ``SIGNOFF FAIL``: 25 checks passed; failed: drc, slack; open:
antenna, electrical.

Report lines
------------

::

   OPEN  antenna      net8676 on met4 at u_segment_buffer.u_spectrum_a.u_macro/din0[1]
                      (ratio 1890.80, at most 400.00)
   OPEN  electrical   slew/func/ss_100C_1v60: 17 pins over; worst load_slew30296/A 0.9086 ns
                      (at most 0.75); the same in shift
   FAIL  slack        setup/func/ss_100C_1v60: -0.10291 ns, u_reorder.first_pair[1] to
                      u_reorder.y_im[6]; 3 of 33005 endpoints miss, by 0.2201 ns in all
                      hold/func/ff_n40C_1v95 and hold/shift/ff_n40C_1v95: -0.012701 ns,
                      out_ready to u_combiner.u_output_fifo.ready_q; 1 endpoint
                      pending/removal/shift/*: nothing fails under the pending row: remove the row
   FAIL  drc          pending/rule/ct.1_b: nothing fails under the pending row: remove the row
   PASS  clocks, sdc, constrained, exceptions, crossings, equiv, rtl, gatesim, coverage,
         mutants, routing, power, ir, lvs, placement, macros, parasitics, corners, goals

Against ``signoff-2``: removal in shift mode and the two ct.1_b markers are
gone, slew misses fell from 99 pins (worst 2.50 ns) to 17 (worst 0.909 ns).
Setup, which ``signoff-2`` met, now misses by 0.103 ns on three endpoints,
and hold by 0.013 ns on one.

Own checks in the same run
--------------------------

- floorplan: utilization LISTED (start 50.9%, signoff/pending), every other item passes.
- spares: 116 groups, 1,280 cells, 1.55% of cell area, farthest site 134.4 um: PASS.
- clocks: FAIL, clk_sample port register u_input.sample_a[1] 243 ps from the mean
  at slow, over 182 ps. Trees: clk_sample 3.899 / 4.110 / 4.503 ns (min, mean,
  max at slow), hclk 3.306 / 3.491 / 3.869 ns.
- The four-state and scan shift simulations and the power sources check ran
  after it in the ``signoff`` target; their lines were not read for this record.

Diagnosis
---------

Timing read on the route-5 database with sign-off's own SPEF files gives
-0.105 ns setup, against +0.074 ns with the flow's extraction rules: the
ECO stage extracts with the flow platform's rules, lighter than the kit's
max calibre rules, so it closed a setup it could not see. The hold miss is
a port register clocked 173 ps after the mean arrival at ff. The next step is
to extract with the kit's calibre rules in the ECO stage; not run yet.
