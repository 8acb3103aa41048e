fp-b-15: IFFT B held, a third placement seed
============================================

The scripts of ``fp-b-13`` and ``fp-b-14`` (IFFT B in the free slot of column
W2, east pins inside C2) with ``GLOBAL_PLACEMENT_ARGS="-random_seed 3"``, a
third draw to see whether that region is enough.

Result
------

Global routing failed in its first round with 12,332 tracks over 115% and
2,282 gcell edges short of free tracks (1.1 tracks per crowded gcell), and
the most crowded place lay near (1393.8, 579.6) um. The router rated the die
as not likely to close and stopped with ``GRT-0116``.

The overflow summed over gcells was 45,207, vertical 29,128 of it. IFFT B
stood in its region, but IFFT A was drawn along C1 and C2 across columns W2
and M, and the unpack stage moved up to C3, so that the data from the reorder
banks to the unpack stage and on to IFFT A crossed rows R2 and R3 in the gaps
(gap W to W2 at R2 4,370 tracks, gap W2 to M at R2 4,154). By units: the
reorder control 22,084, IFFT A 19,571 plus 7,511 to the top level, and the
stage-5 and stage-8 twiddle multipliers 11,816 and 8,550.

With one IFFT held, the other can still land across the data flow. The next
runs hold both.

Not checked: no timing at global route.
