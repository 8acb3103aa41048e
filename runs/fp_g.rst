fp-g-1 to fp-g-5: the ECO stage's placement check, and the second draw
=======================================================================

The ECO stage now measures how far legalizing moves each cell that it adds
from the point that its repair chose, places a cell moved more than 30 um
again at the centre of its pins, and stops the flow if the cell stays beyond
(floorplan document, Routing and the ECO stage). These runs see the check
fail on a bad input, take the second placement draw of release 1.2's
settings to the ECO stage with it, build the default draw again, and try
the second draw with the FFT's tail held in its slot. All ran
in the work build at 4 threads (4 for the router), one at a time, on
commits ``fd3df03`` to ``2e0a7d3``.

The second draw does not reach the GDS, and the check is not the cure for
it. In ``fp-g-2`` the slew repair's 72 buffers landed exactly where the
repair put them (largest move 0.0 um), and setup still fell from -0.060 to
-1.799 ns, as in ``fp-f-10``. The path reads::

   pin                                                    load      slew      delay
   u_fft.u_twiddle8._1344_/Y (sky130_fd_sc_hd__inv_2)     0.014 pF  0.112 ns  0.129 ns
   load_slew37600/X          (sky130_fd_sc_hd__buf_6)     0.048 pF  0.163 ns  0.282 ns
   load_slew37650/X          (sky130_fd_sc_hd__buf_4)     0.377 pF  1.613 ns  1.112 ns
   load_slew37651/A                                                 1.840 ns  0.487 ns (wire)
                                                                    -1.799   slack (VIOLATED)

Before the slew repair the same input was a ``clkinv_16`` driving 0.410 pF at
0.366 ns, and the path met setup at +0.209 ns. The repair took the
inverter down to an ``inv_2`` and buffered its loads by their pins, which
span 328 um, but the router took the new ``buf_4``'s net 2,017 um round
``u_fft.u_delay4``, as it had taken the old one. The detour is the cause,
not the buffer's place.

The detours come from the placement. The second draw puts 454 cells of
``u_fft.u_twiddle8`` (of 1,154) into the gap between ``u_fft.u_delay2`` and
``u_fft.u_delay4`` (gap W-W2 beside row R3, x 797 to 857 um, about 40 um of
rows between the halos), counted on the routed database. The default draw's
placement has none of them there, and the gap's 567 cells are mostly stage
4, the delay line's control, ``u_fft.u_twiddle512`` and ``u_fft.u_twiddle2048``.
Global routing counts 1,816 tracks over capacity in that gap beside R3 after
its repair, the most of any region. On the routed database 23 signal nets
run over 300 um and over three times their pins' half perimeter, 22 of them
1,492 to 2,561 um long, and 17 of those have pins in or beside the gap both
below and above row R3 (y 1,043 to 1,590 um). The FFT's tail is split round
that macro. In the default draw's placement ``u_fft.u_twiddle8`` and
``u_fft.u_stage10`` stand in the W2 slot below ``u_fft.u_delay4`` (median y
500 and 471 um). In the second draw's routed layout ``u_fft.u_stage10``
stands in channel C3 below the macro (median y 1,053 um),
``u_fft.u_stage11`` in channel C4 above it (1,561 um), and
``u_fft.u_twiddle8`` between them up the gap (median y 1,520 um, x 802 to
850 um for 80% of its cells). At the start of the repair at
global routing the worst endpoint was already
``u_fft.u_twiddle8.sum_word[1][14]`` at -4.958 ns. This is the weak point that
``mouth-1`` and the floorplan document (Unit places) name, where another
draw raises congestion past what routes.

A repeater on the way round does not help. The uncommitted
``insert_detour_repeaters`` put a ``buf_8`` at the point of each detoured
net's wire farthest from its pins, before each slew repair (``fp-g-3``,
from a saved database of ``fp-g-2`` before its slew repair). The 22
repeaters legalized within 13.4 um, but setup fell to -0.171 ns, because each
half of the detour is still about 1,000 um (``detour37591`` drove 0.263 pF
at 0.648 ns). The slew repair after it took setup to -1.810 ns again, and
the setup repair's 391 cells left 837 router violations after 20 passes,
so the run was stopped. The code is therefore not committed.

The check did stop the default draw, though, as first committed. The
combined repair's step that buffers macro pins where the rows are full moved
four buffers 75 to 153 um, re-placing left them 69 to 160 um from their
pins' centre, and the check raised inside the repair (``fp-g-4a``)::

   eco placement combined 1: 4 added cells stay beyond 30.0 um after
   re-placing: wire42391 86.6 um from its aimed point, 69.4 um from its pins' centre;
   load_slew42433 101.9 um ...; load_slew42479 74.5 um ...; load_slew42480 152.7 um from
   its aimed point, 159.9 um from its pins' centre

The repair undoes that step anyway, since it left 4 pins over their slew or load limits, so
commit ``9f7b61c`` holds such a cell until its round ends and stops the flow
only if the cell is still in the database. The default draw then went
through the ECO stage with 241 cells more and 6.2 um as the largest move of
a kept round, and its final DEF is release 1.2's (``fp-g-4``).

The FFT's tail in the W2 slot
-----------------------------

To test the cause, ``fp-g-5`` gave the FFT's tail a region of its own in a
working state that is not committed: one more entry in
``flow/unit_areas.tcl``, before the estimator's, that holds
``u_fft.u_stage9`` to ``u_fft.u_stage11`` and ``u_fft.u_twiddle8`` in the
W2 slot filled from the west. The second draw then placed none of
``u_fft.u_twiddle8``'s 1,340 cells in gap W-W2 beside R3 and came out of
detailed routing at setup +0.167 ns and hold +0.077 ns (flow), with 56 slew
or load misses and no router violation.

Its ECO stage stopped on the placement check. The combined repair kept
three buffers that legalizing had moved 34.7 to 43.0 um, and placing them
again at the centre of their pins made two of them worse::

   eco placement combined 1: 3 added cells stay beyond 30.0 um after re-placing:
   load_slew42987 34.7 um from its aimed point, 146.7 um from its pins' centre;
   wire43060 38.6 um from its aimed point, 39.6 um from its pins' centre;
   load_slew43071 43.0 um from its aimed point, 144.4 um from its pins' centre

With ``ECO_MOVE_LIMIT=50`` on the command line, only to see the rest of the
flow, the draw reached the GDS: setup +0.167 ns and hold +0.076 ns after the
ECO stage, 0 router violations, the antenna stage mending 5 macro pins to
0, and ``make final-timing`` read setup +0.279 ns at func ss and hold
+0.044 ns (func) and +0.023 ns (shift) at ff. One slew miss was left,
``rebuffer26248/A`` at 0.89 ns against 0.75, which the ECO stage does not
stop on. The final DEF's sha256 starts ``d8cdcdd6b8c72bc6``.

Bad input
---------

``fp-g-1`` is ``make check-eco-placement-moved PLACEMENT_DRAW=2`` on the
routed database of ``fp-g-2``, and after ``9f7b61c`` the target ran again on
the default draw's. The buffer aimed at the centre of ``u_fft.u_delay4``'s macro is legalized
209.1 um away, comes back within 4.7 um of its pins at a bound of 30 um, and
fails at a bound of 0 um::

   eco test placement slew 1: moved_buffer36904 re-placed, 209.1 um from its aimed point, now 4.7 um from its pins' centre
   eco test placement slew 1: 1 added cells stay beyond 0.0 um after re-placing: moved_buffer36904 209.1 um from its aimed point, 4.7 um from its pins' centre
   eco test placement slew 1: 1 added cells have no aimed point before legalizing: moved_buffer36904

On the default draw, with the case added in ``5882e18``::

   eco test placement slew 1: 1 added cells stay beyond 0.0 um after re-placing: moved_buffer41982 212.3 um from its aimed point, 17.9 um from its pins' centre
   eco test placement slew 1: 0 cells added, largest displacement 212.3 um (moved_buffer41982), 1 re-placed, 1 beyond the bound taken out again by the repair, 1 calls to the legalizer

The target exited 0 both times.

Figures
-------

.. list-table::
   :header-rows: 1

   * - second draw
     - ``fp-f-10`` (no check)
     - ``fp-g-2`` (check)
     - ``fp-g-3`` (check, detour repeaters)
     - ``fp-g-5`` (FFT tail region, not committed)
   * - after detailed routing: setup, TNS, hold (flow), misses, router violations
     - -0.060 ns, -0.117 ns, +0.089 ns, 62, 0
     - the same
     - the same
     - +0.167 ns, 0, +0.077 ns, 56, 0
   * - combined repair
     - not recorded
     - rounds undone at -0.857, -1.011 and -1.372 ns; largest move 24.5 um
     - as ``fp-g-2`` (saved database)
     - three rounds kept, largest move 43.0 um; stopped by the check at 30 um,
       104 cells more at 50 um
   * - detour repeaters
     - none
     - none
     - 22, largest move 13.4 um; setup -0.171 ns, 23 misses
     - none
   * - slew repair 1: cells, largest move, setup, misses
     - setup -1.799 ns
     - 72, 0.0 um, -1.799 ns, 37
     - 100, 0.0 um, -1.810 ns, 0
     - 36, 0.0 um, +0.145 ns, 3 (at 50 um)
   * - setup repair 1
     - 17 router violations after 58 rounds, 26 shorts at extraction
     - 544 cells, 871 nets routed again, 126 violations after 3 passes
     - 391 cells, 671 nets, 10,421 violations falling to 837 after 20 passes
     - +0.167 ns; after the stage +0.167 / +0.076 ns, 1 miss, 0 violations
   * - reached
     - stopped in the ECO stage
     - stopped by hand in the setup repair
     - stopped by hand in the setup repair
     - at 30 um stopped by the check; at 50 um the GDS, final-timing +0.279 ns
       setup (func ss), +0.023 ns hold (shift ff)

.. list-table::
   :header-rows: 1

   * - default draw
     - ``fp-g-4a`` (check of ``fd3df03``)
     - ``fp-g-4`` (check of ``9f7b61c``)
   * - ECO stage before: setup, hold, misses, router violations
     - +0.140 ns, +0.085 ns, 7, 0
     - the same
   * - combined repair
     - stopped on 4 cells 75 to 153 um from their points
     - 241 cells; 6 re-placed, the 4 beyond the bound in a step it undid
   * - ECO stage after (and shift-mode hold)
     - not reached
     - +0.153 ns, +0.106 ns, 0 misses, 0 violations (shift hold +0.106 ns)
   * - antenna stage
     - not reached
     - 2 diodes and buffers, 0 violations left
   * - ``make final-timing``, func ss setup / hold, ff hold func / shift
     - not reached
     - +0.123 / +0.445 ns, +0.089 / +0.089 ns, as ``signoff-10``
   * - final DEF sha256
     - none
     - ``442c55a6d6f4215729ee114bf1fbe5cffc17aeda574277e2449abe03d12184d1``

The default draw's final DEF starts with ``442c55a6d6f42157``, the value that
``signoff-10`` records for release 1.2's base, so no cell changed. The
records hold only those 16 digits of it.

.. image:: fp_g_2_units.png
   :alt: routed layout of fp-g-2, each unit in its own colour; the FFT fills gap W-W2 beside row R3

.. image:: fp_g_2_overflow.png
   :alt: global-route overflow of fp-g-2 after the repair at global routing, heaviest in gap W-W2 beside row R3

.. image:: fp_g_5_units.png
   :alt: final layout of fp-g-5, the second draw with the FFT's tail held in the W2 slot, each unit in its own colour

What was not run
----------------

The second draw of the committed flow has no final layout, so there is no
final setup, hold, router DRC or antenna figure for it. The FFT tail's
region of ``fp-g-5`` is not committed: it changes the default draw's
placement, which is release 1.2's layout, and neither the default draw with
it nor the floorplan check's unit table was run, and it still left one slew
miss. ``fp-g-5`` reached the GDS only with the bound raised to 50 um on the
command line.

Weaknesses found: the bound of 30 um stops a layout on moves of 35 to 43 um
in rounds that the combined repair kept after reading their timing on the
routed wires (``fp-g-5``), and placing such a cell at the centre of its pins
can put it farther away, when that centre lies under a macro or in full rows
(146.7 um for ``load_slew42987``). The check then fails where the first
place was the better one. The ECO stage itself does not stop on a slew or
load miss that it leaves. ``fp-g-3`` ran the stage's steps from a saved
database in a script of its own, not ``make eco``. No sign-off check ran on
any of these layouts.

fp-g-6: the FFT's tail region on the default draw
-------------------------------------------------

To see whether the region of ``fp-g-5`` could become the default, it was
committed (``9283bd1``) and both draws were built again at 4 threads. The
default draw came out of detailed routing at setup +0.048 ns, hold
+0.080 ns, 82 slew or load misses and no router violation, and its ECO stage
stopped on the placement check::

   eco placement combined 1: 5 added cells stay beyond 30.0 um after re-placing:
   load_slew41942 41.9 um from its aimed point, 136.2 um from its pins' centre;
   load_slew41950 31.3 um from its aimed point, 254.5 um from its pins' centre; ...

The second draw stopped there too, on the three buffers of ``fp-g-5``. With
the tail in the W2 slot the slot's rows are full, so the buffers that the
combined repair puts beside the FFT's delay macros land 31 to 42 um away.
The same region made the 125 MHz grade fail global routing (``g125-final-3``).
The region was taken out again (``a1e20c4``), so release 1.2's default layout
stands, and the second draw stays open.

fp-g-7: the second draw at 8 threads, routing again
---------------------------------------------------

The release run builds at the default of 8 threads, so the second draw was
rebuilt from synthesis at 8 threads with the ECO stage's new passes, which
route again over what a repair's route leaves (``730d515``). Placement,
routing and the ECO stage's first steps came out as in ``fp-g-2``: setup
-0.060 ns after detailed routing, the slew repair's 72 buffers moved 0.0 um,
setup -1.799 ns after it. The setup repair's 544 cells left 17 router violations,
which one more pass cleared, and setup -0.994 ns. The second slew repair's
26 buffers then left 67, which two more passes took to 57 and 26 before the
extraction stopped on the shorts (RCX-0577). The second draw therefore still has no
GDS. Its cause stands as ``fp-g-2`` found it: the draw fills gap W-W2 beside
R3 with the FFT's eighth-turn multiplier, and the nets that the repairs
touch there go 2,000 um round ``u_fft.u_delay4``. Holding the tail out of the
gap moves the default draw too (``fp-g-6``), so the fix needs a new sign-off
of the base and the respin, which this stop did not reach.

fp-g-8: the default draw on the changed ECO stage
-------------------------------------------------

The default draw was built again at 8 threads on the flow of commit
``1d27c15`` (the ECO stage routing again over what its repairs leave, and
the FFT tail's region taken out). Its ECO stage found setup +0.140 ns, hold
+0.085 ns, 7 slew or load misses and no router violation, left setup
+0.153 ns, hold +0.106 ns and no miss, and the final DEF's sha256 starts
``442c55a6d6f4215729ee``, release 1.2's. The extra routing passes never
ran, since no repair left a violation.

fp-g-9: the second draw with up to six routing passes
-----------------------------------------------------

With the router running again while each pass clears some, six times at
most (``1291838``), the second draw at 8 threads went as in
``fp-g-7`` up to the second slew repair, whose route left 67 violations;
the passes took them to 57, 26 and then 38, where the stage stopped
counting down, and the extraction stopped on 38 faults (RCX-0577). The
router's own reason was ``the count falls too slowly to reach 0 ... more
room at the places above``, the rows of gap W-W2 beside R3. The second draw
stays without a GDS.

fp-g-10: the second draw with the grade's ECO settings
------------------------------------------------------

The second draw on release 1.2's floorplan and placement, with the ECO
stage's two settings that took the grade through it
(``make final PLACEMENT_DRAW=2 ECO_ROUTE_LENGTH_FACTOR=2 ECO_MAKE_ROOM=1
THREADS=4`` in a clone of commit ``847e896``). Detailed routing ended as in
``fp-g-2``: setup -0.060 ns, hold +0.089 ns, 62 slew or load misses, 0
router violations. The ECO stage's slew repair again took setup to
-1.804 ns; its setup repair added 491 buffers, none moved by legalizing,
and held 786 nets to twice their pins' half perimeter, and the routing
passes now ended clean, but four rounds left setup at -0.344 ns with 15
slew misses, and the stage stopped because the round had made setup worse
(-0.060 to -0.344 ns). The length limits end the router shorts of
``fp-g-7`` and ``fp-g-9``; they do not give the crowded gap's nets a
shorter way round ``u_fft.u_delay4``.

fp-g-11: the second draw with gap W-W2 beside R3 clear of cells
----------------------------------------------------------------

The same clone and settings with the grade's gap setting as well
(``GAP_CLEAR=u_fft.u_delay2.u_macro:u_fft.u_delay4.u_macro``, base grid,
commit ``4f14cd5``'s stage hashes, which redo the floorplan when that
setting changes; the first try on ``847e896`` reused the old floorplan and
was stopped). Global routing's first route overflowed by 110,931 tracks
(118,602 in ``fp-g-10``) and its repair ended with 11,829 tracks and no
gcell edge short; setup there was -0.912 ns on 2 endpoints. Detailed
routing ended at setup +0.137 ns, hold +0.084 ns, 0 misses and 0
violations; the ECO stage left setup +0.155 ns, hold +0.092 ns (shift
+0.105 ns), 0 misses and 0 violations, and the draw reached the GDS (final
DEF sha256 ``642b949d3c1550b9a537``).

.. image:: fp_g_11_units.png
   :width: 480

This confirms ``fp-g-2``'s cause: with the gap's rows gone, the FFT's tail
stays out of it and the draw closes. It is not release 1.2's floorplan,
which the base keeps (the setting moves the default draw too, so the base
and the respin would need a new sign-off), so the second draw on release
1.2's settings stays without a GDS.
