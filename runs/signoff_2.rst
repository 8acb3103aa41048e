signoff-2: second whole sign-off run
====================================

The second whole run judged commit ``a536988`` on the layout of run
``route-4``: the flow at that commit from synthesis to GDS in 7 minutes, with
the closure settings of ``route-2`` (tree skew limit 0.4 ns, the ECO round
repairing setup by sizing and swaps) and the scan port fix that
``signoff-1`` called for. The run recorded its figures in ``runs/signoff.csv``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff-1`` (route-3)
     - ``signoff-2`` (route-4)
   * - structure
     - 16 undriven pins, 16 nets with fighting drivers
     - pass
   * - setup, func, ss
     - -0.637 ns on 5 endpoints
     - met at every corner
   * - hold, shift
     - -0.339 ns at ss on 8 endpoints
     - met
   * - removal, shift, ss
     - -0.764 ns on 2 endpoints
     - -0.658 ns on 2 endpoints
   * - slew over 0.75 ns, ss
     - 70 pins, worst 4.55 ns
     - 99 pins, worst 2.50 ns
   * - capacitance
     - 12 pins over
     - pass
   * - antenna
     - pass
     - 1 net
   * - DRC
     - 0 markers
     - 2 markers of rule ct.1_b
   * - LVS, routing, power, IR drop, equivalence, gatesim, crossings
     - pass
     - pass

Report lines
------------

::

   FAIL  drc          3 of 4 items passed
         fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (1926.13, 529.29)

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net8676 on met4 at
              u_segment_buffer.u_spectrum_a.u_macro/din0[1] (ratio 1413.20, at most 400.00)
   FAIL  electrical   13 of 20 items passed
         fail slew/func/ss_100C_1v60: 99 pins over; worst u_reorder.u_bank1._123_/A1 2.502 ns (at most 0.75),
              u_segment_buffer.u_spectrum_a.u_macro/addr0[5] 2.486 ns (at most 0.75)
   FAIL  slack        45 of 50 items passed
         fail removal/shift/ss_100C_1v60: -0.65773 ns, rst_sample_n to u_reset_sync.stage1/RESET_B;
              2 of 1358 endpoints miss

Diagnosis and next steps
------------------------

The scan port fix cleared the structure check. The shorter trees and the ECO
round cleared setup in both modes and hold in shift. Four misses are left.

- One long net into the spectrum memory's data input has an antenna ratio of
  1,413. The ECO round routes changed nets again after the antenna repair and
  does not repeat it, which is the likely cause (not yet confirmed). The ECO
  stage should repeat the antenna repair and route again, as the closing
  notes of the sign-off command advise.
- Two DRC markers of rule ct.1_b (maximum mcon length) at (1926.13, 529.29)
  um, which signoff-1's layout did not have, are not diagnosed yet.
- The slew misses sit on address nets that detour round the mouths of the
  gaps between macro columns, where the router's free tracks run out. The
  repair after routing can only size what the detours give it. The next step
  is at placement: wider gap mouths or guides that keep the address drivers
  next to their macros.
- In shift mode ``rst_sample_n`` reaches the two flops of the reset
  synchronizer directly through the ``scan_mode`` bypass, about 0.7 ns before
  their clock. A delay on that short path (a hold-style repair with the shift
  constraints loaded) or a shallower tree mends it.

Not checked by this run: the respin, and the starting utilization of 58%,
which the sign-off command does not measure.
