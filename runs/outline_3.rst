outline-3: 58% with the channels of the first cut
=================================================

``outline-2`` showed that the channels between the rows can't give up
height. This run kept them at 107.86 um as in the first cut, and the gaps at
60 um, and took the area from the edges: the macros of row R1 stand on the
core's south edge (channel C0 goes, its rows were only 14.8 um), channel C4
drops from 57.6 to 32.6 um, and the west and east strips from 100 and 103.64
to 75 and 75.28 um. The scan pins below the two macros of R1 moved to the
nearest free places along the south edge, and the spare pool skips the
vanished C0.

.. list-table::
   :header-rows: 1

   * - 
     - first cut
     - ``outline-3``
   * - die um
     - 2,750 x 2,115
     - 2,696.3 x 2,068.2 (1.30:1)
   * - first top edge, row pitch um
     - 463.1, 524.4
     - 442.4 (64 x 6.9 + 0.8), 524.4
   * - C0, C4 um
     - 24.80, 58.10
     - none, 32.56
   * - west strip, east strip um
     - 100, 103.64
     - 75, 75.28
   * - start utilization (floorplan check)
     - 50.9%
     - 57.7% of 1.661 mm\ :sup:`2`

Result
------

Placement ran, band E started at 61.8% (over the 60% region limit), and
timing met after the clock tree (clk_sample +0.298 ns). Global routing failed
again, worse than ``outline-1``. It left 12,454 tracks over 115% and 2,039
gcell edges short of free tracks (1.1 tracks per crowded gcell), and demand
passed what detailed routing can fill on 10% of the die, with a peak of 172%
near (1297.2, 924.6) um. The 2,015 nets that must cross the edge of the area
from (0.0, 648.6) to (2587.5, 1173.0) um found only 1,543 tracks across it
at these settings. The router rated the die as not likely to close and
stopped with ``GRT-0116``.

Overflow by region, in tracks:

.. code-block:: text

           west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
    C4        0    510     25    112      3      9      0      0      0
    R4        0     20    287    263    296      7    216    599     87
    C3       18   1746    119   1326    127   2325     29   2728    152
    R3      227    220   3628    488   4249    168   2611    585     57
    C2       49   1335    140    474    158   6801    377   2173     68
    R2      662    201   3558    373   3450    294   3769    319     50
    C1      254   2036     24     18     92   1616      49     17      0
    R1       25      0      0      0      5      0      3      2      0

Without the strips, the nets that go north and south past row R2 have only
the three gaps, and the logic pushed out of the strips and C4 crowds the
channels, so both directions overflow.

Not checked: no layout past global routing.

Conclusion of the three runs
----------------------------

With the macro grid of the plan (14 macros, 10 um halos, signals on met1 to
met4 and none over the macros), no outline at 58% routed. The even shrink of
``outline-1`` came closest (6,635 tracks over 115%, 78 gcell edges short);
taking the area from the channels (``outline-2``) or from the strips and
edges (``outline-3``) was worse. The first cut at 50.9% routes (4,164 tracks
over 115%, no short edge) and stays the outline. The miss stands in
signoff/pending as ``start_utilization``.

The first cut and the outline runs side by side
-----------------------------------------------

The worst regions are the four largest entries of each run's overflow map
over the adjusted capacity, named by row or channel and by column, gap or
strip as in the maps (``fp-a-0`` for the first cut).

.. list-table::
   :header-rows: 1

   * - run
     - die um
     - start
     - tracks over 115%
     - gcell edges short
     - overflow H / V tracks
     - worst regions
   * - ``fp-a-0`` (first cut)
     - 2,750 x 2,115
     - 50.9%
     - 4,322
     - 3
     - 12,793 / 17,511
     - C3/M, R2/gM-E, C2/W, R3/gW2-M
   * - ``outline-1`` (even shrink)
     - 2,720.5 x 2,052
     - 57.8%
     - 6,635
     - 78
     - 15,324 / 19,476
     - C1/W, R2/east, C3/W, R3/gM-E
   * - ``outline-2`` (lower channels, wider gaps)
     - 2,753 x 2,030.5
     - 57.9% (design)
     - 13,739
     - 2,523
     - not recorded
     - not recorded (no map)
   * - ``outline-3`` (channels kept, edges taken)
     - 2,696.3 x 2,068.2
     - 57.7%
     - 12,454
     - 2,039
     - not recorded
     - C2/M, R3/gW2-M, R2/gM-E, R3/gW-W2

``outline-1`` shrank the channels by 20.7 um and kept the gaps, so its
overflow grew most in the channels (C1 and C3 under W) and in the east strip
past R2, where the estimator's products crowd a strip 21 um narrower. The
other two took room from one direction to give the other and lost in both.
