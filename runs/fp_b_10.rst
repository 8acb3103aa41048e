fp-b-10: IFFT B held to the north-east corner
=============================================

In ``fp-b-8`` and ``fp-b-9`` one IFFT took the free slot of column W2 and the
other was stretched along C3 and C4, and in ``fp-b-9`` the stretched one
caused the repair that failed global routing. This run (scripts of
``fp-b-9``) gave IFFT B a region in the north-east corner, from C3 up and
east of column W2 (0.209 mm\ :sup:`2`, 45.9% at the start), and mirrored
spectrum B, so that it is written from C4 inside that corner and read from
C3 nearer the combiner.

Result
------

Global routing failed with 29,839 tracks over 115% and 14,558 gcell edges
short of free tracks (1.8 tracks per crowded gcell). Demand passed what
detailed routing can fill on 14% of the die and peaked at 435% near
(1393.8, 924.6) um. The router rated the die as not likely to close and
stopped with ``GRT-0116``.

The overflow summed over gcells was 68,734. IFFT B stayed in its corner but
lay along C3 and C4 as before. The combiner lost that corner and went to the
free slot of column W2 and to C1 and C2 of column M, 1,000 um from its
output pins, and IFFT A was stretched along C2 and C3 of columns W and W2.
C1 and C2 of column M overflowed by 9,931 and 9,881 tracks.

The change went back out of the scripts.

Not checked: no timing at global route.
