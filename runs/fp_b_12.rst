fp-b-12: spectrum B mirrored, read from C3
==========================================

In the passing draws of this floorplan the worst region was the gap M to E
beside row R3 (2,755 to 3,141 tracks), where the segment buffer's nets and
the read data of spectrum B (read face in C4) come down to the combiner in C2.
This run (scripts of ``fp-b-9``) mirrored spectrum B, so that it is read from
C3, one row nearer the combiner, and written from C4.

Result
------

::

    [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 160%
      near (1393.8, 565.8) um. With 5289 tracks over 115% and 4 gcell edges short of free
      tracks (0.5 tracks a crowded gcell), most such dies close.
    ...
    [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 200%
      near (2139.0, 1076.4) um. With 7724 tracks over 115% and 1047 gcell edges short of free
      tracks (0.7 tracks a crowded gcell), it is unlikely to close
    [ERROR GRT-0232] Routing congestion too high.

The overflow summed over gcells was 39,898 in the first round (``fp-b-9``:
25,745) and 40,530 after the repair of the design rules. This time the
placer gave the free slot of column W2 to the FFT's last stages alone and
stretched both IFFTs: IFFT B along the west strip and C3 of column W, IFFT A
along C3 and C4. With both stretched, the timing repair of the stage added
4,586 buffers. The gap M to E beside R3 still overflowed (4,272 tracks), so
the mirrored macro did not relieve it in this draw; the change went back out.

Not checked: one draw only, no timing report (the stage stopped).
