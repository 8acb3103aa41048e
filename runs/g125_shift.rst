g125-shift-1, g125-shift-2, g125-tap-1 and g125-tap-2: the grade's last misses
==============================================================================

Both runs build the grade at 8 threads in the work tree's own root
(``make g125-final THREADS=8``); ``g125-shift-1`` from synthesis on commit
``847e896`` (the grade's settings of ``g125-gap-3``), ``g125-shift-2`` from
the ECO stage on commit ``f12eaa7``. Each was read with ``make
g125-final-timing`` and with sign-off's slack and electrical checks alone
(``signoff run signoff/ofdr_combiner_g125.toml --only slack,electrical``,
an output folder of its own).

g125-shift-1: the layout of g125-gap-3 again
---------------------------------------------

The build repeated ``g125-gap-3``: the ECO stage ended at setup +0.091 ns,
hold +0.079 ns (func), 0 misses and 0 router violations, and its shift-mode
step read hold -0.002 ns before and +0.032 ns after 375 hold buffers.
Sign-off's slack check failed on one endpoint, which ``make
g125-final-timing`` read alike (-0.023 ns, shift ff)::

   FAIL  slack        47 of 48 items passed, 119 s
         fail hold/shift/ff_n40C_1v95: -0.02308 ns (at least 0),
         u_sample_registers.sticky[2]$_DFF_PP0_/Q to u_registers.u_sticky_sync.stage1[2]$_DFF_P_/D;
         1 of 53899 endpoints miss, by 0.02308 ns in all
   PASS  electrical   19 of 19 items passed, 121 s
   figures: period_ns=8 setup_slack_ns=0.21577 hold_slack_ns=-0.02308

Cause
-----

In shift mode the tester drives both clock pins in phase, so the SDC times
``clk_sample`` and ``hclk`` together, and a path from a sample register
into the fabric's synchronizer is an ordinary hold path between two trees
that share no buffer. The launch flop's clock arrives from ``clk_sample``'s
tree and the capture flop's from ``hclk``'s, about 1.5 and 1.8 ns after the
pins, so each tree's whole arrival counts. The same path timed in the ECO
stage's own session (both corners loaded, the stage's extraction with the
kit's min rules at ff) read +0.032 ns; sign-off, one corner a session on
its own extraction, read the capture tree 110 ps later (1.794 against
1.684 ns) and the launch tree 51 ps later (1.521 against 1.469 ns), 59 ps
less hold. Paths inside one clock share the upper tree, so the difference
mostly cancels there; between the two clocks it does not.

Fix
---

``ECO_SHIFT_CROSSING_MARGIN`` (``flow/eco_shift.tcl``) adds a margin to the
hold uncertainty between ``clk_sample`` and ``hclk`` in the shift-mode ECO
step's view only; sign-off reads the SDC's 0.05 ns. The default is 0, which
adds nothing, so the base's layout is unchanged; the grade takes 0.06 ns,
the 59 ps found above.

g125-shift-2: the grade with the margin
----------------------------------------

The ECO stage's func part repeated ``g125-shift-1`` (setup +0.091 ns, hold
+0.079 ns, 0 misses, 0 router violations). The shift-mode step, with a hold
uncertainty of 0.110 ns between the clocks, read -0.062 ns before and
+0.061 ns after 393 hold buffers (4 slew misses, then 0), all placed with no
displacement. ``make g125-final-timing``::

   func ss_100C_1v60 setup -0.082 hold 0.429
   func ff_n40C_1v95 setup 2.423 hold 0.088
   shift ss_100C_1v60 setup 16.437 hold 0.429
   shift ff_n40C_1v95 setup 18.346 hold 0.053

(func ss setup -0.082 ns is ``scan_en`` into a clock gate's test enable,
which sign-off's func mode holds constant.) Sign-off's slack and electrical
checks::

   PASS  electrical   19 of 19 items passed, 121 s
   PASS  slack        48 of 48 items passed, 122 s
   figures: period_ns=8 setup_slack_ns=0.21577 hold_slack_ns=0.052449

Sign-off's other layout checks on the same layout (``--only
crossings,placement,macros,grid,routing,antenna,power,ir,clocks,sdc,constrained,exceptions,size,structure,corners,parasitics,levels,goals,frozen``)
passed but for one::

   FAIL  placement    3 of 4 items passed, 51 s
         fail taps: 18.86 um (at most 15), from spare_086_sample_1 at (1382.76, 10.88) to a tap; 1 cells are too far
   PASS  power        4 of 4 items passed, 322 s
   PASS  ir           2 of 2 items passed, 385 s
   PASS  clocks       16 of 16 items passed, 291 s
   figures: ... power_mw=257.19 ...

(goals could not be judged, since the bench was not run; power 257.19 mW,
clock network 30.92 mW, static drop 0.50%.)

Cause of the tap miss
---------------------

The south band's rows under row R1 (``flow/band_rows.tcl``) take their taps
on the pattern of the tap step's first taps in the same row. Where a band
piece meets a row piece of the tap step, the two patterns need not line up:
row 10.88 um has taps at 1361.14 um (tap step) and 1414.04 um (band), 52.9
um apart, and the row over it has one at 1374.94 um. Legalizing put the
spare flop ``spare_086_sample_1`` at 1382.76 um, 18.86 um from the nearest
tap along its upper well (to its far edge, from the tap in the row above).
The base has the same gaps, but no cell of its layout reaches that far.

g125-tap-1: taps at the junctions from the floorplan on
--------------------------------------------------------

``BAND_TAP_JUNCTIONS=1`` puts a tap at the middle site of each gap of more
than a step and a site where the band meets the tap step (15 taps on the
grade). The taps moved the placement: global routing then read +0.074 ns
(10,468 tracks of overflow, 488 gcell edges short), detailed routing
+0.229 ns with hold -0.037 ns and 53 slew misses. The ECO stage's slew
repair re-placed 10 buffers with their neighbours (one moved 183.6 um by
legalizing), and stopped first on a net that a later step of the same
repair had removed (mended in ``5f523a7``); run again, it ended at setup
-0.262 ns with 7 slew misses and stopped, since the round had made setup
worse. The setting stays in the flow, off.

g125-tap-2: taps in the ECO stage
---------------------------------

``ECO_TAP_GAPS=1`` (``flow/eco_taps.tcl``, commit ``67e56c5``) runs after
the shift-mode step on the ECO database: it finds each cell that reaches
farther than 14 um from a tap along either of its wells, the tap's own row
and the row that shares that well, and puts a tap on the free site from
which it reaches the cell best. A tap has no signal pin and its only metal
is the met1 rails, so no wire changes; the fill is laid again. The grade's
layout was the one of ``g125-shift-2`` again (global routing -0.024 ns,
detailed routing +0.008 ns, ECO stage +0.091 ns and hold +0.079 ns, shift
+0.061 ns), and the step added 14 taps: 13 in row 10.88 um beside spare
cells, clock buffers and a rebuffer, and for ``spare_086_sample_1`` one in
each row that shares its wells (18.86 um along the upper well, the figure
that sign-off gave, and 17.48 along the lower). On the base's layout, where
the step is off, the same rule finds 10 cells in row 10.88 um between 14.26
and 18.4 um, which sign-off's check passes; the step's rule is the stricter
in those rows. Sign-off's checks on the result::

   PASS  grid         7 of 7 items passed, 42 s
   PASS  placement    4 of 4 items passed, 46 s
   PASS  antenna      1 of 1 items passed, 114 s
   PASS  electrical   19 of 19 items passed, 149 s
   PASS  slack        48 of 48 items passed, 149 s
   PASS  routing      6 of 6 items passed, 444 s
   figures: ... period_ns=8 setup_slack_ns=0.21577 hold_slack_ns=0.052449

The whole sign-off of this layout is the release run's.

g125-clk-1: clock figures of the grade's final layout
------------------------------------------------------

``make g125-clock-figures-layout`` on ``g125-tap-2``'s final database, with
the activity of sign-off's power check on that layout (``signoff run
signoff/ofdr_combiner_g125.toml --only power``: PASS, 257.19 mW), at 125 MHz
(the grade's func SDC), one timing session a corner::

   layout  corner        clock       sinks             pins  min_ns mean_ns  max_ns skew_ns
   g125    ss_100C_1v60  clk_sample  registers+macros 17799   4.257   4.399   4.737   0.480
   g125    ss_100C_1v60  clk_sample  port_registers     114   4.280   4.484   4.644   0.364
   g125    ss_100C_1v60  hclk        registers+macros   289   4.370   4.581   4.736   0.366
   g125    ss_100C_1v60  hclk        port_registers      97   4.454   4.654   4.735   0.281
   g125    ff_n40C_1v95  clk_sample  registers+macros 17799   1.550   1.646   1.779   0.229
   g125    ff_n40C_1v95  clk_sample  port_registers     114   1.564   1.664   1.718   0.154
   g125    ff_n40C_1v95  hclk        registers+macros   289   1.623   1.715   1.751   0.128
   g125    ff_n40C_1v95  hclk        port_registers      97   1.694   1.733   1.747   0.053

   corner        clock        cells  tree_mw  wire_mw
   ss_100C_1v60  clk_sample    1537   28.679   10.650
   ss_100C_1v60  hclk           149    2.241    1.201
   ss_100C_1v60  design                30.920            block 257.185
   ff_n40C_1v95  clk_sample    1537   40.017   12.953
   ff_n40C_1v95  hclk           149    2.960    1.493
   ff_n40C_1v95  design                42.977            block 311.513

Against release 1.2's base at 110 MHz (``make clock-figures`` on
``fp-f-9``): ``clk_sample``'s skew 0.480 ns at ss and 0.229 at ff (0.488 and
0.203), ``hclk``'s 0.366 and 0.128 (0.443 and 0.191); the clock network
30.92 mW and the block 257.19 mW at ss (27.20 and 230.07 at 110 MHz); the
clock network's power rose by 1.137, the ratio of the clocks being 1.136. The largest difference in cell count between two registers'
clock paths is 5 on ``clk_sample`` and 0 on ``hclk``.
