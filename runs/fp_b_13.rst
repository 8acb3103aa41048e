fp-b-13 and fp-b-14: IFFT B held to the free slot of column W2
===============================================================

The draws of this floorplan failed where the placer left both IFFTs without
a compact place (``fp-b-9`` and ``fp-b-12``: stretched along the channels,
they missed timing at global route and the repair of the stage filled the
gaps with buffers), and passed where one IFFT took the east part of the free
slot of column W2 (``fp-b-7``, ``fp-b-8``, ``fp-b-11``). These runs give
IFFT B a region there: the free slot of row R1 in column W2 east of 45% of
its width, with the gap W2 to M beside it (0.170 mm\ :sup:`2` outside macros
and halos, 56.5% at the start); the FFT's last stages keep the rest of the
slot without a region. Scripts of ``fp-b-9`` (east pins inside C2) with that
region; ``fp-b-13`` with the default placement seed, ``fp-b-14`` with seed 2.

Result
------

Both passed global routing, and the router rated both dies as likely to
close. After the repair ``fp-b-13`` had 0.5 tracks per crowded gcell, with
demand above what detailed routing can fill on 7% of the die and a peak of
163% near (110.4, 1062.6) um, and ``fp-b-14`` had 0.4 tracks per crowded
gcell.

.. list-table::
   :header-rows: 1

   * - 
     - ``fp-b-9``
     - ``fp-b-11``
     - ``fp-b-13``
     - ``fp-b-14``
   * - IFFT B region, seed
     - no, 1
     - no, 2
     - yes, 1
     - yes, 2
   * - overflow summed, first round
     - 25,745
     - 21,613
     - 28,419
     - 21,898
   * - buffers of the repair at global route
     - 3,061
     - 1,779
     - 1,860
     - 2,258
   * - tracks over 115% after repair, edges short
     - 6,038, 583 (failed)
     - 2,364, 1
     - 4,389, 4
     - 2,641, 5
   * - overflow summed after repair
     - 31,382
     - 22,035
     - 31,951
     - 23,916
   * - setup / hold WNS at global route, ns
     - not reported
     - -2.165 / -0.260
     - -2.660 / +0.036
     - -1.410 / +0.069
   * - cell area after global route, mm\ :sup:`2`
     - not reported
     - 1.137
     - 1.145
     - 1.141

Overflow by region of ``fp-b-14`` after repair, in tracks:

.. code-block:: text

         west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
  C4        0    149      7    299      0      0      0     49      0
  R4        4      0   1187     10   1339     19    821   1031    408
  C3        1   1218     28     36      0   1976    179   3234    159
  R3        1      0    253     81    822     35   2171     16     18
  C2       65   1506      0    168    189   1389     51     66      1
  R2      957      0     39      0    384     10   1107      0    337
  C1       98   1581      0      3     15    364      1      0      0
  R1        2      0      0      0      0      0      0      0      0
  C0        0      0      0      0      0      0      0      0      0

.. figure:: fp_b_14.png

   Cells by unit after global routing of ``fp-b-14``, coloured as in
   ``fp-b-7``: IFFT B (red) in its region in the free slot of column W2, the
   FFT's last stages (green) beside it, the estimator (purple) in the free
   slot of column E, IFFT A (orange) along C3 and C4, the combiner (pink) in
   the north-east and the east strip.

.. figure:: fp_b_14_congestion.png

   Overflowed gcells of ``fp-b-14`` after repair.

The region makes the routing of this floorplan hold over both draws, at an
overflow between that of ``fp-b-7`` and the first cut's (4,322 tracks over
115%, 32,988 summed). The worst region is now C3 of column E (3,234 tracks),
where IFFT A, stretched along C3 and C4, writes spectrum A and the combiner
fetches spectrum B. Timing at global route is worse than in ``fp-b-7``: the
misses are local paths that the placement drew long, the weight queue's
multiplier in ``fp-b-13`` (-2.660 ns, 92 endpoints, with the combiner spread
from C1 of column M to the east strip) and the table of the stage-5 twiddle
multiplier in ``fp-b-14`` (-1.410 ns, 5 endpoints). The first cut read
-1.391 ns at the same stage in ``route-5`` and closed in its ECO stage.

Not checked: no detailed routing and no sign-off check. The floorplan check
on the placement of ``fp-b-11`` (same floorplan without the IFFT B region)
passed the pin bands and the start utilization (57.8%) and failed the plan's
region densities (west strip 61.9%, columns W and W2 61.7%, against 60%).
