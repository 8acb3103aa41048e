fp-b-6: regions for the resamplers, the FFT's last stages and the estimator
============================================================================

As ``fp-b-5`` without the combiner's region, so that the top level keeps
more room (66% at the start of global placement instead of 73%).

Result
------

Global routing failed with 18,631 tracks over 115% and 9,648 gcell edges
short of free tracks (1.6 tracks per crowded gcell). Demand passed what
detailed routing can fill on 10% of the die and peaked at 469% near
(855.6, 565.8) um. The router rated the die as not likely to close and
stopped with ``GRT-0116``.

The overflow summed over gcells was 47,243, vertical 30,766 of it. The
resamplers filled their region from 208 to 1,810 um up the west strip,
although the sample pins stand at 290 to 790 um, and the IFFTs went where the
placer had room: IFFT A along C3 and C4 from column W2 to column E (673 to
1,984 um across), IFFT B along C1 and C2 of column M. Their nets again led
(IFFT B 15,487, IFFT A 13,701), with the reorder control (17,189) and the
stage-5 twiddle multiplier (13,330).

Both runs show the same thing: a region gives a unit short wires only if it
is a compact area, and at this outline only the two free slots of row R1 are
compact. Each unit that a region pushes out of a slot is stretched along
channels 67 um high instead. We keep the estimator's region alone.

Not checked: no timing at global route.
