antenna-study-1 and antenna-1: diffusion credit at macro inputs, and the antenna stage
=======================================================================================

``signoff-3`` failed one antenna net, net8676 from ``rebuffer8676``
(``inv_6``, 1.3365 um\ :sup:`2` of drain diffusion) into ``din0[1]`` of
``u_segment_buffer.u_spectrum_a``, at a side-area ratio of 1,890.8 on met4
against 400. Sign-off's check (OpenROAD's ``check_antennas``) gave it no
diffusion credit, while the router's own check allowed 3,134.6 with the
credit. Both runs here work on copies of a build of the current main line
in another build folder, taken at 16:22 UTC: the route-stage DEF, and the ECO
stage's database and DEF. The ECO stage on the main line was being changed at
the time, so that database is of the ``route-5`` class but not the one
``signoff-3`` judged. net8676 is routed the same in both copies and reads
the same 1,890.80.

antenna-study-1: where the credit is lost
-----------------------------------------

OpenROAD 26Q2 ran ``check_antennas -verbose`` over every net of the
route-stage DEF, reading the platform's technology LEF, its merged cell LEF
and the annotated SRAM LEF copies in ``build/lib`` (the report is 360 MB and
stays outside the repository). ``flow/antenna_credit.py`` (commit
``51db6ac``) then read, for every macro input pin and layer in the report,
whether the limit was raised by diffusion (a side-area limit other than
400). From the DEF it also worked out whether a pin with diffusion joins the
gate through the layers up to that one, and where the via lies that takes the
pin's own wire down::

   met3  joined, down-via inside the pin, overhang <= 40 nm   not credited     1
   met3  joined, down-via inside the pin, overhang > 40 nm    credited         6
   met3  joined, down-via outside the pin                     credited        95
   met3  no diffusion joined                                  not credited   104
   met4  joined, down-via inside the pin, overhang <= 40 nm   not credited     8
   met4  joined, down-via inside the pin, overhang > 40 nm    credited        10
   met4  joined, down-via outside the pin                     credited       639
   met4  no diffusion joined                                  not credited    64

The two groups separate fully. Where the driver is joined, OpenROAD gives
the credit unless the wire leaves the macro pin through a via inside the pin
shape whose top pad stands out of the pin by 40 nm or less. The 9 such pin
layers are uncredited, and the 16 whose pad stands out by 55 to 140 nm are
credited. The 9 are net8676, net8685, net26364, ``u_fft._0650_`` and
``u_fft._0652_`` (``din0`` pins), net5092, two clock leaves at ``clk0``
(all at met4), and net33774 at met3 (15 nm).

An edited copy of the route-stage DEF tested this directly, with
``check_antennas -verbose -net``. Moving the met4 stub and via of net26364
(``din0[10]``) 100 nm west, so that the via's pad stands out of the pin's
side by 95 nm, raised its met4 side-area limit from 400 to 2,736.24.
Centring the via of net22094 (``din0[13]``, 105 nm out before) on its pin
dropped its limit from 2,736.24 to 400. Nothing else in the two nets
changed::

   net26364  met4  as routed:   Partial area ratio:    9.87   Required ratio:  400.00 (Side area)
                   via moved:   Partial area ratio:   33.60   Required ratio: 2736.24 (Side area)
   net22094  met4  as routed:   Partial area ratio:   33.60   Required ratio: 2736.24 (Side area)
                   via centred: Partial area ratio:    9.87   Required ratio:  400.00 (Side area)

The counted met4 area also shrinks when the via is centred, as if the part
of the stub that lies inside the pin were left out.

The earlier guess was that a met4 jumper between gate and driver loses the
credit. It does not hold: 270 credited met4 pin layers reach their driver
only through two or more separate met4 pieces. net8674, into ``din0[19]`` of
the same macro, has a 4.9 um met4 jumper at x = 2242.75 um and keeps its
credit::

   Net: net8674
     Pin:   u_segment_buffer.u_spectrum_a.u_macro/din0[19] (sky130_sram_1kbyte_1rw1r_32x256_8)
       Layer: met4
         Partial area ratio:  199.60
         Required ratio: 2956.40 (Side area)

The six met3 gates listed with net8676 in the earlier reading (net10902,
net235, net24328, net27261, ``u_reorder._0220_``, ``u_reorder.u_bank0._103_``)
are in the 104 unjoined ones, so no credit on met3 is right. Five of them
have drivers that join only through met4, where all five are credited. The
sixth, net235, is driven by a tie cell (``conb_1`` LO), whose LEF pin has
no diffusion area.

Not done: OpenROAD's source is not on the machine, so the reason inside the
check was not read. The rule above separates one layout and moved two vias,
and was not tried on other layouts. The script models wires at their default
widths and the M3M4 top pad as a 0.33 um square.

antenna-1: the antenna stage on the copied layout
-------------------------------------------------

``make -o build/flow/eco/ofdr_combiner.def antenna THREADS=2`` at commit
``454c9b4``, with the ECO stage's DEF and database copied in as
``build/flow/eco/ofdr_combiner.def`` and ``5_eco.odb``. It ran twice, with
byte-identical output DEFs, and took about two and a half minutes, most of it
in the two checks. The detailed route of the touched nets took under 4 s, and
the router changed the wiring of 76 nets, three clock nets among them. The
lines of the stage::

   antenna: net8676 at u_segment_buffer.u_spectrum_a.u_macro/din0[1] on met4, side area ratio 1890.80 against 400.00
   antenna: 1 violating pins on 1 nets
   antenna: signoff_antenna_1 on net8676 at (2258.60, 573.92) um for u_segment_buffer.u_spectrum_a.u_macro/din0[1], 3.59 um from the aimed point
   antenna: 1 diodes placed and routed
   antenna: 0 violating pins on 0 nets

The legalizer put the diode one row below the first row outside the halo,
3.4 um lower than aimed. Timing was read with the ECO stage's own
measurement (the flow platform's extraction rules) on the database before and
after, in a scratch script.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - pins failing OpenROAD's check
     - 1 (net8676)
     - 0
   * - net8676 on met4: side-area ratio, limit
     - 1,890.80, 400 (violated)
     - 101.20, 400
   * - net8676 on met4: area ratio
     - 345.95
     - 11.87
   * - net8676 on via3: area ratio, limit
     - 1.33, 6.00
     - 1.33, 21.65
   * - met4 on net8676
     - 68.9 um
     - 2.5 um
   * - net8676 capacitance
     - 0.1067 pF
     - 0.0718 pF
   * - router violations
     - 0
     - 0
   * - setup WNS at ss, hold WNS at ff
     - -0.125 ns, -0.006 ns
     - -0.125 ns, -0.006 ns
   * - slew or load misses
     - 130
     - 130

Note that the diode earns no credit on met4 either: the limit there stays at
400, and only via3 gains. The rerouted net leaves the pin through the same
centred via, so what passes is the shorter route, with 2.5 um of met4 in place
of the 61 um run. A later layout whose route again carries a long met4 run
from such a via would fail the second check and stop the flow. It would then
need another remedy. From ``antenna-study-1``, a down-via outside the pin, or
one whose pad stands 55 nm or more out of the pin's side, keeps the credit.
The router's pin access was not changed to try that.

A scratch run rerouted net8676 alone on the same database, without a diode.
It came back on the same route apart from the diode's spur, with the same
101.20 on met4, and the via3 limit stayed at 6.00. On this layout the
rerouting alone clears sign-off's check. The diode adds diffusion that is
joined to the gate from met1 up and that the router's check counts, but
OpenROAD counts it on via3 only.

Failures seen
-------------

- The ECO stage's DEF cut at 80 MB (a scratch copy of the repository):
  ``DEFPARS-6002: Incomplete def file`` and ``ODB-0421``, the check exits 1
  and ``make antenna`` stops before the diodes.
- The diode step turned into a pass-through in a scratch copy: the second
  check lists net8676 again, the stage prints ``antenna: violations left
  after the diodes`` and ``make`` stops with an error. No output DEF is left.
- ``make antenna-report-test`` reads ``tests/cases/antenna_report``: a
  damaged ratio line and a missing report both raise errors, and a clean
  report and one with three violations give the expected lists.

Not checked
-----------

The final stage, the GDS and ``signoff run`` were not run on the result.
Timing was read with the flow's extraction rules, not sign-off's SPEF. No DRC
deck was run on the diode, only the router's own check (0 violations). The
CI flow target (``ci-flow``) still ends at the ECO stage and does not run this
stage, and CI was not run.
