fp-b-16 to fp-b-18: both IFFTs held, three placement seeds
==========================================================

``fp-b-15`` failed because IFFT A, left free, was drawn across the data flow.
Commit ``88dcf60`` gives IFFT A a region along channels C3 and C4 from the
gap W to W2 to column M (0.193 mm\ :sup:`2` outside macros and halos, 50.0%
at the start), between the FFT's third stage and the write face of spectrum
A in C3 of column E, which is where the placer drew it in the passing runs
``fp-b-8`` and ``fp-b-14``. The estimator and IFFT B keep their regions, and
the east pins stand inside C2. We ran it with the default placement seed
(``fp-b-16``), seed 3 (``fp-b-17``, the draw that failed in ``fp-b-15``) and
seed 2 (``fp-b-18``).

::

    region estimator: 18270 cells, 0.193 mm2 of cells over 0.368 mm2 outside macros and halos, 52.5%
    region ifft_b: 8996 cells, 0.096 mm2 of cells over 0.170 mm2 outside macros and halos, 56.5%
    region ifft_a: 8963 cells, 0.096 mm2 of cells over 0.193 mm2 outside macros and halos, 50.0%

Result
------

All three passed global routing, and the router rated each die as likely to
close in every round.

.. list-table::
   :header-rows: 1

   * - 
     - first cut (``route-5``)
     - ``fp-b-16`` (seed 1)
     - ``fp-b-17`` (seed 3)
     - ``fp-b-18`` (seed 2)
   * - die um
     - 2,750 x 2,115
     - 2,720.5 x 2,052
     - 2,720.5 x 2,052
     - 2,720.5 x 2,052
   * - tracks over 115%, first round
     - 4,043
     - 1,604
     - 1,156
     - 926
   * - tracks over 115% after repair, edges short
     - 4,322, 3
     - 1,968, 4
     - 1,783, 1
     - 1,718, 1
   * - overflow summed over gcells, first round
     - not measured
     - 25,839
     - 21,645
     - 19,395
   * - overflow summed over gcells, after repair
     - 32,988
     - 24,915
     - 22,656
     - 21,223
   * - buffers of the repair at global route
     - not counted
     - 1,815
     - 2,259
     - 1,449
   * - setup WNS at the slow corner, global route, ns
     - -1.391
     - -1.813 (84 endpoints)
     - -0.314 (2 endpoints)
     - -1.446 (25 endpoints)
   * - hold WNS at the fast corner, ns
     - +0.068
     - +0.063
     - +0.100
     - +0.067
   * - cell area after global route, mm\ :sup:`2`
     - 1.154
     - 1.142
     - 1.136
     - 1.140

Overflow by region of ``fp-b-17`` after repair, in tracks:

.. code-block:: text

         west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
  C4        0    181      1     74     22     90      0      1      0
  R4        2      0    175      5    497     28    710    384     73
  C3       10   2616    105     15      0    404     54   1375     48
  R3      243      0   1754    101    606     14   2716      9     13
  C2       56   2197    112    208     94    875     39     31      0
  R2     1179      0   1082      6    510     26   1146      0    440
  C1       66   1328      0      4     28    854      0      0      0
  R1        8      0      0      0      0      0      2      0      0
  C0        0      0      0      0      0      0      0      0      0

.. figure:: fp_b_17.png

   Cells by unit after global routing of ``fp-b-17``, coloured as in
   ``fp-b-7``: resamplers (blue) in the west strip and C1 of column W, the
   FFT (green) up column W and in the west part of the free slot of column
   W2, IFFT B (red) in the rest of that slot, the unpack stage (olive) and
   reorder control in C2, IFFT A (orange) along C3 and C4, the combiner
   (pink) in the north-east, the estimator (purple) in the free slot of
   column E.

.. figure:: fp_b_17_congestion.png

   Overflowed gcells of ``fp-b-17`` after repair.

What limits it
--------------

The worst regions repeat over the three draws: C2 and C3 of column W (1,300
to 2,600 tracks, the resamplers and the stage-1 and stage-2 delay buses), the
gap M to E beside row R3 (2,486 to 2,716: the segment buffer, the reorder
control and the weight queue), the gap W to W2 at rows R2 and R3, and the
west strip beside row R2 under the sample pins. The setup misses at global
route are the same path in all three: from the FFT's stage 4 into the
product of the stage-5 twiddle multiplier (-1.813, -0.314, -1.446 ns).
IFFT A's region takes C3 under column W2, where that multiplier stood in
``fp-b-7`` (-0.082 ns on clk_sample there), so it now lies further from
stage 4.

Not checked: no detailed routing and no sign-off check on any of the three.
The floorplan check on the placement of ``fp-b-18`` passed 190 items, among
them the start utilization (57.8% of 1.658 mm\ :sup:`2`) and the pin bands,
and failed two: the plan's region densities of the west strip (65.9%) and of
columns W and W2 with their gap (60.2%), against 60%. The resamplers and both
IFFTs stand there, so the plan's region table would have to follow this
floorplan before that rule can hold.
