route-6: extraction as sign-off reads it, and shift-mode hold
=============================================================

``make final THREADS=8`` at commit ``29af9d0`` (the flow changes of commits
``2a5c776`` to ``29af9d0``), on the first-cut outline of
2,750 x 2,115 um, then ``signoff run --only slack,electrical,antenna`` on
the result (run ``so-check-2``; ``so-check-1`` was the same check before
the shift-mode hold pass and the antenna stage).

Cause
-----

The ECO stage of ``route-5`` extracted with the flow platform's rules and
a technology LEF without cut resistances, which read 0.18 ns more setup
slack than sign-off's calibre max extraction. Its closing round therefore
left three endpoints 0.103 ns short (``signoff-3``). Sign-off's shift mode
times hclk and clk_sample together, and the functional constraints leave
hold between them to the synchronizers, so the flow never repaired hold on
a crossing into a synchronizer's first flop. One such path, the snapshot
request, missed by 0.047 ns at ss in ``so-check-1``.

Fix
---

``flow/extraction.tcl`` extracts with the kit's calibre rules per corner
and the kit's nominal cut resistances, in the route and ECO stages and the
reports. ``flow/layer_rc.tcl`` scales the estimates before routing to the
same rules, and slew and load are repaired 20% inside the limits.
``flow/eco_shift.tcl`` reads ``constraints/shift.sdc`` after the ECO round
and repairs hold there. The antenna stage of run ``antenna-1`` follows.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-5`` / ``signoff-3``
     - ``route-6`` / ``so-check-2``
   * - setup WNS at ss, flow's reading
     - +0.074 ns
     - +0.260 ns
   * - setup WNS at ss, sign-off
     - -0.103 ns
     - +0.322 ns
   * - hold WNS, sign-off (worst mode and corner)
     - -0.013 ns
     - +0.081 ns
   * - shift-mode hold, flow's reading before and after its pass
     - not read
     - -0.092 ns, then +0.101 ns
   * - slew pins over 0.75 ns at ss, sign-off
     - 17 (worst 0.909 ns)
     - 97 (worst 2.169 ns)
   * - capacitance pins over the limit, sign-off
     - 0
     - 1 (rebuffer12739/Y, 510.7 fF against 501.7)
   * - antenna nets, sign-off
     - 1
     - 0

Report lines of ``so-check-2``::

   PASS  antenna      1 of 1 items passed
   FAIL  electrical   11 of 19 items passed
           fail slew/func/ss_100C_1v60: 97 pins over; worst load_slew31163/A 2.169 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst rebuffer12739/Y 510.7 fF (at most 501.7)
   FAIL  slack        48 of 49 items passed
           fail pending/hold/*: nothing fails under the pending row
   figures: period_ns=9.09 setup_slack_ns=0.32211 hold_slack_ns=0.08095

The flow now reads setup 62 ps below sign-off, on the safe side. Slew got
worse: the slow pins sit on nets that the router took round the crowded gap
between columns M and E, 2.2 to 2.7 mm of wire for 450 um of distance
(``net24868``, ``net21488``, ``net2865``). The ECO rounds that buffer them
were undone because their new nets detoured too and cost 0.4 to 1.3 ns of
setup. The wire-demand tables of ``fp-a-0`` put 243 bits on 125 tracks
in that gap past row R2, so the cure is the floorplan, which
the move to the locked outline changes anyway. This layout was not taken to
a whole sign-off run, DRC, LVS or the own checks.
