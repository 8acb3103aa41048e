fp-b-7: the locked outline through global routing below the first cut's overflow
=================================================================================

This is attempt B at its best draw. Commit ``30ef6c7`` holds the scripts:
the outline of ``outline-1`` (2,720.5 x 2,052 um, 5,582,466 um\ :sup:`2`,
1.33:1), the plan's macro grid with column E reordered as in ``fp-b-4``
(free slot, estimator state in N, spectrum A in FS, spectrum B in N from
south to north), the upper stage-1 delay mirrored (FS) so that both stage-1
read faces meet in C1, and the estimator held to the free slot of column E
for global placement. Power grid, halos, gap mouths, layer adjustments and
the other placement settings are those of the first cut, with
``PLACE_DENSITY`` 0.63. ``make grt`` ran with four threads.

The floorplan check (``flow/check_floorplan.tcl`` on this outline, run on the
placement of ``fp-b-8``, which has the same floorplan) counts a start of
57.8% of 1.658 mm\ :sup:`2`, within 57% to 58%.

Global routing
--------------

The stage ended without an error. Its first round left 2,031 tracks over
115% and no gcell edge short of free tracks (0.3 tracks per crowded gcell),
with demand above what detailed routing can fill on 6% of the die and a peak
of 135% near (179.4, 496.8) um. The round after the timing repair left 2,352
tracks and again no short edge (0.4 tracks per crowded gcell), with 5% of
the die above and a peak of 146% near (110.4, 552.0) um. The router rated
the die as likely to close after both rounds.

.. list-table::
   :header-rows: 1

   * - 
     - first cut (``route-5``)
     - ``outline-1``
     - ``fp-b-4``
     - ``fp-b-7``
   * - die um
     - 2,750 x 2,115
     - 2,720.5 x 2,052
     - 2,720.5 x 2,052
     - 2,720.5 x 2,052
   * - tracks over 115%, after repair
     - 4,322
     - 6,635
     - 6,089
     - 2,352
   * - gcell edges short of tracks
     - 3
     - 78
     - 81
     - 0
   * - overflow summed over gcells, after repair
     - 32,988
     - not measured
     - 37,341
     - 21,970
   * - setup WNS at the slow corner, global route, ns
     - -1.391
     - not reached
     - -0.840
     - -0.193 (clk_sample data -0.082)
   * - hold WNS at the fast corner, ns
     - +0.068
     - not reached
     - +0.112
     - +0.071

The first cut's figures are from its own global route in ``route-5``, with
the same scripts on the larger die; ``outline-1``'s from its record.

Overflow by region after repair, in tracks (``flow/congestion_regions.py``):

.. code-block:: text

         west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
  C4        0     25      6    269      7      3      0     17      0
  R4        0      0   1210     15   1575     54    155    162    303
  C3        2    711     72     53      9   2306    130    566     36
  R3        1      0   1043      0    221      0   2783      0     10
  C2      121   1927      2      5     78   1279     30      8      0
  R2     1193     19    595      0   1098     28   1128      0    198
  C1       61   2324      0      0      4    118      2      0      0
  R1        4      0      0      0      0      0      0      3      0
  C0        1      0      0      0      0      0      0      0      0

Horizontal 10,284 and vertical 11,686. The same measure on the first cut is
32,988, with 3,041 tracks in the east strip beside row R2 and 3,269 in the gap
M to E at R2, where the estimator's power products stood.

.. figure:: fp_b_7.png

   Cells by unit after global routing: resamplers blue, FFT green, reorder
   brown, unpack olive, IFFT A orange, IFFT B red, segment buffer cyan,
   estimator purple, combiner pink, register blocks black; macros grey.

.. figure:: fp_b_7_congestion.png

   Overflowed gcells after repair, pale for one track over and dark red for
   ten or more.

The placer put the resamplers in the west strip and C1 of column W beside the
sample pins, the FFT's last stages and IFFT A in the free slot of column W2,
IFFT B along C3 and C4 in the north, the combiner in the north-east from C2 up
and the estimator in its region.

What limits it
--------------

By units (net and gcell pairs through the overflowed gcells): the reorder
control 13,825, the resamplers 12,574 plus 4,621 to the top level, IFFT B
8,940 (stretched along C3 and C4), the clock nets 7,942 and the stage-5
twiddle multiplier 5,808. The worst places are the gap M to E at R3 (2,783
tracks: segment buffer, reorder, weight queue and IFFT B to the estimator),
C1 and C2 of column W (2,324 and 1,927: the resamplers and the stage-1
delays' buses) and C3 of column M (2,306: IFFT B and the weight queue).

The setup misses at global route are 18 reset-recovery ends in the
estimator's solver (-0.193 ns, from the sample reset synchronizer across the
die) and ten in IFFT A; the data misses are 0.08 ns or less (spectrum A into
the combiner, inside IFFT B, inside a resampler).

Not checked
-----------

The run is one draw of the placer. With a second seed of global placement
(``fp-b-8``) the same floorplan passed as well, but with the east pins
moved by 9.5 um into channel C2 (``fp-b-9``) global routing failed after its
repair. The layout did not go to detailed routing, and no sign-off check ran
on it. In this floorplan two east pins (``out_ready``, ``out_valid``) lie 2.7
and 0 um below channel C2 beside column E, which the floorplan check fails.
The floorplan check also fails the plan's region densities in the west strip
(60.0%) and in the bands of columns W and W2 (61.6% against 60%), because
the resamplers and IFFT A stand there; the plan's region table would have to
follow this floorplan.
