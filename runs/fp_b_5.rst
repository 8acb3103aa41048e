fp-b-5: regions for the resamplers, the FFT's last stages, the estimator and the combiner
=========================================================================================

``fp-b-4`` held the estimator alone, and the placer then chose its own places
for the rest: the resamplers and IFFT B in the free slot of column W2, the
FFT's stages 6 to 11 with their twiddle multipliers in the west strip, and
the combiner spread over C3 and C4 of column M. This run (scripts of
``fp-b-4`` with more regions) put the resamplers and the FFT's last stages
where the plan has them and gave the combiner the corner east of column M
from C2 up, beside the read faces of both spectrum memories and the east
pins::

    region resampler: 8940 cells, 0.101 mm2 of cells over 0.190 mm2 outside macros and halos, 52.8%
    region fft_tail: 11487 cells, 0.157 mm2 of cells over 0.314 mm2 outside macros and halos, 50.0%
    region estimator: 18270 cells, 0.193 mm2 of cells over 0.376 mm2 outside macros and halos, 51.5%
    region combiner: 10285 cells, 0.118 mm2 of cells over 0.231 mm2 outside macros and halos, 50.9%

Result
------

The four regions took 1.11 mm\ :sup:`2` at about 51%, which left the other
units 73% of the rest (``GPL-0019`` in the top level; the placer raised its
target density to 0.74). Global routing failed with 11,204 tracks over 115%
and 2,127 gcell edges short of free tracks (0.9 tracks per crowded gcell).
Demand passed what detailed routing can fill on 10% of the die and peaked at
310% near (1393.8, 565.8) um. The router rated the die as not likely to
close and stopped with ``GRT-0116``.

The overflow summed over gcells was 45,703 (``fp-b-4``: 33,198 in its first
round). The two IFFTs, now without a compact place, were stretched along the
channels of columns W2 and M, and their own nets led the count (IFFT B 19,855
and IFFT A 14,961 net and gcell pairs), ahead of the reorder control
(19,006) and the stage-5 twiddle multiplier (14,078).

Not checked: no timing at global route.
