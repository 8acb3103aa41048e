g125-pdn-1 and g125-gap-1 to g125-gap-3: the grade's floorplan and ECO fixes
============================================================================

These runs are the fourth attempt at the 125 MHz grade, on the floorplan and
the flow: the grade's RTL is that of ``g125-final-6`` (no release flops), and
each run built the grade in a root of its own from synthesis, at 4 threads to
global routing and at 8 threads from there, on commits ``faa620a`` to
``9afeedb``. Slack is setup at func ss from the flow's own reports
(``timing_summary.txt`` of each stage). Overflow is the global router's count
over the adjusted capacity at the end of its first route, before the repair
at global routing.

Cause
-----

``g125-final-6`` had failed global routing at (855.6, 1449) um, the north
of gap W-W2 beside R3. ``g125-pdn-1`` (met4 straps at twice the pitch, see
below) failed there too, after the repair at global routing, and the router
named the cause::

   [WARNING GRT-1285] 504 nets must cross the edge of the area from (117.3, 1097.1) to
   (862.5, 1483.5) um, but at these settings the router counts 292 tracks across it, so the
   route can't finish. Macros there: u_fft.u_delay2.u_macro, u_fft.u_delay4.u_macro ...

The gap holds about 7,000 um2 of cells (``u_fft.u_twiddle512`` and its table
in the grade, counted on ``g125-final-6``'s database) between two macros, so
every net of those cells leaves through the gap's two mouths, 40 um wide.
``GAP_CLEAR`` (``flow/channel_blockages.tcl``) cuts the rows of a named gap
out before the tap step, so that only the macros' own pins use its tracks.

The grid's met4 straps over the cells stood 27.14 um apart, one VDD and one
VSS strap of 1.6 um in each pitch, with a via stack to the met1 rails at
every row. Sign-off read 0.33% of static drop on the base (``signoff-11``),
a ninth of the 3% budget. ``PDN_MET4_PITCH`` sets the pitch; at 108.56 um the
flow's own drop estimate at global routing (``flow/grid_drop.tcl``, with the
flow's default activity, 651 mW) reads 2.17% for VDD, where it reads 1.40%
on the base's grid and 1.57% at 54.28 um; sign-off's figure for the grade
comes from its own run.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - draw
     - overflow (tracks, edges short)
     - global route
     - after
   * - ``g125-pdn-1``
     - met4 at 54.28 um
     - default
     - 27,064, 29
     - failed after its repair (GRT-0232, GRT-1285 above), 426% at (855.6, 1449)
     - not reached
   * - ``g125-gap-1``
     - gap W-W2 beside R3 clear
     - default
     - 16,313, 1,394
     - -1.262 ns, 184 endpoints (combiner into the output FIFO)
     - not routed
   * - ``g125-gap-2``
     - both, met4 at 54.28 um
     - default
     - 12,903, 1,053
     - -0.584 ns, 152 endpoints
     - detailed route -0.303 ns (TNS -11.5, 88 endpoints), hold +0.066, 0 violations;
       the ECO stage stopped at -5.327 ns (below)
   * - ``g125-gap-2``
     - the same
     - seed 2
     - 20,783, 88
     - -1.377 ns, 147 endpoints
     - not routed
   * - ``g125-gap-3``
     - gap clear, met4 at 108.56 um
     - default
     - 11,682, 566
     - -0.024 ns, 1 endpoint (``scan_en`` into a clock gate, free in the flow)
     - detailed route +0.008 ns, hold +0.080, 49 slew or load misses, 0
       violations; ECO stage and GDS (below)
   * - ``g125-gap-3``
     - the same
     - seed 2
     - 19,732, 122
     - -1.219 ns, 128 endpoints (``u_ifft_b.u_twiddle32``)
     - not routed

Both draws of ``g125-gap-3``'s settings route globally; the default draw goes
on, as the grade's requirements say.

The ECO stage
-------------

``g125-gap-2``'s ECO stage stopped: its combined repair kept no round, and
each slew repair then cost setup (-0.303 to -2.749, -3.982 and -5.254 ns).
Done again by hand from the routed database, the slew repair's worst path
read::

   rebuffer12661/Y (inv_8)        0.099 pF  0.243 ns  0.310 ns
   load_slew38184/X (buf_4)       0.461 pF  1.895 ns  1.178 ns
   load_slew38185/X (buf_4)       0.030 pF  0.189 ns  1.993 ns
   ...                                                -1.154   slack (VIOLATED)

The net of ``load_slew38184`` joins (2010.2, 1501.4) and (1923.7, 1330.1) um,
258 um apart, with 2,555 um of wire: it ran east along channel C3 to the
die's edge, round ``u_reorder.u_bank2`` and back west along C2. The unpack's
products stand on both sides of that macro. ``ECO_ROUTE_LENGTH_FACTOR``
(``tools/eco_route_limits.tcl``) now holds each net that the stage's own
repairs route again to twice its pins' half perimeter plus 20 um, so that
the routers route such nets first and make the others give way.

``g125-gap-3``'s ECO stage first stopped on the placement check, inside a
combined repair round that the repair had kept at setup +0.085 ns and no
limit miss::

   eco placement combined 1: 1 added cells stay beyond 30.0 um after re-placing:
   load_slew57495 43.4 um from its aimed point, 35.8 um from its pins' centre

The buffer stands in the north margin above ``u_reorder.u_bank3``, whose
four rows are full. ``ECO_MAKE_ROOM`` lets the check hold such a cell at the
site nearest its aimed point and legalize the movable cells within the bound
round it; clock cells, dont_touch cells and fixed cells stay, and the nets
of the cells that move are routed again. With both settings (``9afeedb``)
the stage ran through::

   eco placement combined 1: load_slew57495 re-placed at its aimed point, now 2.7 um from it,
   with 9 neighbours moved up to 5.0 um
   placement check: 17 nets of moved neighbours routed again
   eco after: setup WNS 0.091 ns, hold WNS 0.079 ns, 0 slew or capacitance misses
   eco after: 0 router violations
   eco shift after: hold WNS 0.032 ns, 0 slew or capacitance misses

and ``make g125-final`` reached the GDS. Without the length limit, on the same
database with the bound lifted by hand only to see the rest (not a flow
setting), the slew repairs took setup from +0.085 to -0.479 ns, and the
stage ended at -0.276 ns.

The base keeps both settings off: ``make final`` after each of these commits
gave release 1.2's final DEF (sha256 ``442c55a6d6f4215729ee``). With the room
made by default, the base's combined repair kept a round it had undone
before, and the DEF changed (``fc901ee3552358cd``), so the setting stays the
grade's.

.. image:: g125_gap_3_units.png
   :alt: final layout of g125-gap-3, each unit in its own colour; gap W-W2 beside row R3 is empty

.. image:: g125_gap_3_overflow.png
   :alt: global-route overflow of g125-gap-3, heaviest in channel C3 over column E

What was not run here
---------------------

The sign-off run and the project's checks of the grade's layout are the
release run's; they are recorded beside it.
