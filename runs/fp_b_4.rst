fp-b-4: the estimator in the free slot of column E, below its state macro
=========================================================================

The largest unit that the placer spread in ``fp-b-2`` is the estimator
(0.193 mm\ :sup:`2` of cells, 18,270 cells), and its own nets made the
largest share of the overflow. Its state macro is the only macro it works
with, through port 0 (read-modify-write; port 1 is unused). This run moves
the state macro from row R4 to row R2 of column E in N, so that its port-0
face looks down into the free slot of row R1, and holds the estimator to that
slot with the gap M to E beside it and the east strip up to C2
(0.368 mm\ :sup:`2` outside macros and halos, 52.5% at the start). The two
spectrum memories move up: spectrum A to R3 mirrored (FS) and spectrum B to
R4 in N, so that both are written from C3. Every other unit is free, and
global placement is timing-driven again. The region holds for global
placement only, as in ``fp-b-3``.

.. list-table::
   :header-rows: 1

   * - column E
     - plan, ``fp-b-2``
     - ``fp-b-4``
   * - R4
     - estimator state, N
     - spectrum B, N (written from C3, read from C4)
   * - R3
     - spectrum B, FS
     - spectrum A, FS (read from C2, written from C3)
   * - R2
     - spectrum A, N
     - estimator state, N (port 0 faces C1 and the slot)
   * - R1
     - free (estimator logic)
     - free, the estimator's region

Result
------

Global routing passed its first round at the level of the first cut, and the
stage ended without an error. Its timing repair then added buffers, and the
last round of the stage counted more. In the first round demand passed what
detailed routing can fill on 7% of the die, with a peak of 159% near
(1393.8, 883.2) um and 0.5 tracks per crowded gcell, and the router rated
the die as likely to close. In the last round it was 8% of the die, with a
peak of 164% near (1393.8, 814.2) um and 0.7 tracks per crowded gcell, and
the router rated the die as not likely to close.

.. list-table::
   :header-rows: 1

   * - 
     - ``fp-b-2``
     - ``fp-b-4``
   * - tracks over 115%, first round
     - 11,202 (3,782 edges short)
     - 4,344 (none short)
   * - tracks over 115%, after repair
     - stopped
     - 6,089 (81 edges short)
   * - overflow summed over gcells, after repair
     - 36,420 (first round)
     - 37,341
   * - setup WNS at the slow corner, global route
     - not reached
     - -0.840 ns (clk_sample, 62 endpoints)
   * - hold WNS at the fast corner
     - not reached
     - +0.112 ns

The estimator's own nets dropped out of the overflowed gcells. What is left
after repair, by units (net and gcell pairs): the reorder control 20,662, the
combiner (weight queue, real and imaginary products and its own top) about
35,000, IFFT A 7,719 and the FFT's twiddle multiplier of stage 5 7,564. The
combiner now stood in C3 and C4 of column M and its weight queue over three
rows of column M; IFFT A stood in column E from C2 up. The worst gcell was in
C1 of column W (5,386 tracks), where the sample ports reach the input stage
and the FFT's first stage meets both stage-1 delays.

Overflow by region after repair, in tracks:

.. code-block:: text

         west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
  C4        0    593      0     19      4    794     93    271      0
  R4        0      0    402      3   1286     83   2748    468      0
  C3        7    550     20     26    133   5674    483   1598      0
  R3       18      0   1251     88   2259    120    707     30    337
  C2        8    782     99     69    396   3213      0     34      2
  R2        6      0   1656     12   2909    150     76      5      0
  C1      142   5386      2     11      9   2124      1      4      0
  R1       16      5      5      4      0      0      5      1      0
  C0        0      0      0      0      3    141      0      0      0

The setup misses at global route were inside the FFT's stage-5 twiddle
multiplier (-0.840 ns), the combiner (-0.672 ns), the unpack stage and from
the segment buffer into the combiner.

Not checked: this run's commit was not kept apart; its scripts equal commit
``30ef6c7`` with the stage-1 upper delay in N.
