outline-1: the outline at 58% starting utilization, first try
===============================================================

The specification fixes the outline by a starting utilization of 58%. The
first cut (2,750 x 2,115 um) starts at 50.9%, so about 0.23 mm\ :sup:`2` of
placeable area had to go. This run took it evenly from both directions and
kept the macro grid, the 60 um gaps and the 6.9 um rule for the top edges:

.. list-table::
   :header-rows: 1

   * - 
     - first cut
     - ``outline-1``
   * - die um
     - 2,750 x 2,115 (1.30:1)
     - 2,720.5 x 2,052 (1.33:1)
   * - row pitch um
     - 524.4 (76 x 6.9)
     - 503.7 (73 x 6.9)
   * - channels C1 to C3 under a 32x512 macro um
     - 107.86
     - 87.16
   * - west strip, east strip um
     - 100, 103.64
     - 92, 82.20
   * - ``PLACE_DENSITY``
     - 0.60
     - 0.63
   * - start utilization (floorplan check)
     - 50.9% of 1.887 mm\ :sup:`2`
     - 57.8% of 1.658 mm\ :sup:`2`

The RTL, constraints and scripts were those of commit ``a1eb693`` with the
outline changed in ``flow/config.mk``, ``flow/macro_placement.tcl`` and
``flow/pins.tcl``. The placer's density had to rise with the utilization,
since global placement counts 59.3% with the taps.

Result
------

Placement and the clock tree were fine: the floorplan check passed except
two regions (west strip 61.4%, band E 60.9% against 60%) and the east pins
(fixed in the scripts before the next run), and timing met after the tree
(clk_sample +0.414 ns, hold +0.166 ns). Global routing did not close, and
the flow stopped at the routing after the repair of the global-route stage.
It left 6,635 tracks over 115% and 78 gcell edges short of free tracks (0.8
tracks per crowded gcell), and demand passed what detailed routing can fill
on 7% of the die, with a peak of 172% near (1393.8, 897.0) um. The 1,172
nets that must cross the edge of the area from (2070.0, 869.4) to
(2720.5, 2052.0) um found only 926 tracks across it at these settings. The
router rated the die as not likely to close and stopped with ``GRT-0232``
(routing congestion too high).

The same scripts on the first cut (a separate run of commit ``a1eb693`` to
global routing) give 4,164 tracks over 115% and no gcell edge short of
tracks, which the router rated as likely to close. Detailed
routing of that layout ended with no violation in ``route-4``.

The overflow left after global routing, in tracks, by region of the macro
grid (columns W, W2, M and E, the gaps between them, the west and east
strips; rows R1 to R4 and channels C0 to C4):

.. code-block:: text

           west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
    C4        0    355     10     11      3      1      2      1      0
    R4        0      0   2693     21   2290    102      0      7      0
    C3        0   2880     14     31     16    484     17     51      0
    R3        0      0     27     29    617     20   2839    398      5
    C2        4    213     47     66    142   2684    482   1474    125
    R2       42      4   1346     14   2080     99   2478     13   4362
    C1      242   4952     33     43     13    466      6      9      6
    R1       22      5     11     57      0      0      3      2      0
    C0       18    310      0      3      0      0      0      0      0

Horizontal overflow was 15,324 tracks and vertical 19,476. Three kinds of
place stand out. The gaps between columns carry the read addresses round
the east ends of the macros and the delay-line buses, and lost nothing in
width, but more cells now stand in them. The channels are 20 um lower, and
the worst spot (C1 under column W) holds the multipliers of the first
twiddle stage beside the west pins. The east strip beside spectrum A is
packed with the estimator's power products, and with the narrower strip and
channels the north-east corner can't take the 1,172 nets that enter it.

Placement settings did not lower the demand. Global placement alone of the
same floorplan, judged by ``check_routability``, gave 23,267 tracks over 115%
at a density of 0.63, 25,734 at 0.72, and 26,400 with a lower routability
target (``-routability_target_rc_metric 0.85``,
``-routability_inflation_ratio_coef 3``). That probe gave 21,823 on the
first cut as well, so it does not tell the outlines apart; it only shows
that these settings don't help.

Not checked: the layout did not reach detailed routing, so there are no
sign-off figures for this outline.

Next: ``outline-2`` moves routing room from the channels to the gaps.
