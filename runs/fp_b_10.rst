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

::

    [WARNING GRT-9012] 14% of the die asks for more than detailed routing can fill, up to 435%
      near (1393.8, 924.6) um. With 29839 tracks over 115% and 14558 gcell edges short of free
      tracks (1.8 tracks a crowded gcell), it is unlikely to close
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow summed over gcells was 68,734. IFFT B stayed in its corner but
lay along C3 and C4 as before. The combiner lost that corner and went to the
free slot of column W2 and to C1 and C2 of column M, 1,000 um from its
output pins, and IFFT A was stretched along C2 and C3 of columns W and W2.
C1 and C2 of column M overflowed by 9,931 and 9,881 tracks.

The change went back out of the scripts.

Not checked: no timing at global route.
