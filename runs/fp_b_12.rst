fp-b-12: spectrum B mirrored, read from C3
==========================================

In the passing draws of this floorplan the worst region was the gap M to E
beside row R3 (2,755 to 3,141 tracks), where the segment buffer's nets and
the read data of spectrum B (read face in C4) come down to the combiner in C2.
This run (scripts of ``fp-b-9``) mirrored spectrum B, so that it is read from
C3, one row nearer the combiner, and written from C4.

Result
------

Global routing failed. The first round left 5,289 tracks over 115% and 4
gcell edges short of free tracks (0.5 tracks per crowded gcell), with a peak
of 160% of what detailed routing can fill near (1393.8, 565.8) um, and the
router rated the die as likely to close. After the repair it left 7,724
tracks and 1,047 short edges (0.7 tracks per crowded gcell), with a peak of
200% near (2139.0, 1076.4) um. Demand passed what detailed routing can fill
on 9% of the die in both. The router then rated the die as not likely to
close and stopped with ``GRT-0232`` (routing congestion too high).

The overflow summed over gcells was 39,898 in the first round (``fp-b-9``:
25,745) and 40,530 after the repair of the design rules. This time the
placer gave the free slot of column W2 to the FFT's last stages alone and
stretched both IFFTs: IFFT B along the west strip and C3 of column W, IFFT A
along C3 and C4. With both stretched, the timing repair of the stage added
4,586 buffers. The gap M to E beside R3 still overflowed (4,272 tracks), so
the mirrored macro did not relieve it in this draw; the change went back out.

Not checked: one draw only, no timing report (the stage stopped).
