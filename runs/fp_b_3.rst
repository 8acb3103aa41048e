fp-b-3: every unit in a region by columns
=========================================

``fp-b-2`` showed units spread over several columns. This run gave every
unit a region for global placement (``flow/unit_regions.tcl``, hooked before
the first global placement and removed again after it in
``flow/post_global_place.tcl``, so that repair and clock buffers stand beside
their loads). The regions followed the data flow in columns: the resamplers
in the west strip and the west half of C1 in column W, the FFT and the
register blocks in columns W and W2 with the west 43% of the free slot of
W2, the reorder, unpack, segment buffer and IFFT B in the rest of that slot,
the gap W2 to M and column M, and the estimator, IFFT A and the combiner east
of column M. The plan's own region table could not be used as it stands: at
this outline its east strip and gap M to E would start at 88% with IFFT B
and the combiner as synthesized.

The placer closes a region to every cell of no region, buffers of ports and
of timing-driven placement among them, and a first try with
regions over the whole core stopped with ``GPL-0301`` (149% in the top
level). This run therefore left a 5 um ring along the core edge free for the
port buffers and ran global placement without timing (``GPL_TIMING_DRIVEN``
0). The commit was not kept; the regions are listed in the log.

::

    region west: 8940 cells, 0.101 mm2 of cells over 0.179 mm2 outside macros and halos, 56.0%
    region fft: 22787 cells, 0.284 mm2 of cells over 0.454 mm2 outside macros and halos, 62.6%
    region middle: 14552 cells, 0.155 mm2 of cells over 0.409 mm2 outside macros and halos, 37.9%
    region east: 37518 cells, 0.407 mm2 of cells over 0.591 mm2 outside macros and halos, 69.0%

Result
------

Global routing failed with 36,314 tracks over 115% and 18,434 gcell edges
short of free tracks (2.3 tracks per crowded gcell). Demand passed what
detailed routing can fill on 13% of the die and peaked at 435% near
(1393.8, 1104.0) um. The router rated the die as not likely to close and
stopped with ``GRT-0116``.

The overflow summed over gcells rose from 36,420 (``fp-b-2``) to 67,674. The
regions of columns are made of channels 67 um high and gaps 40 um wide, so a
large unit held in one is stretched along them, and its own nets cross the
rows more than before: IFFT B's nets alone counted 22,537 net and gcell
pairs, the reorder's 23,234. Without timing in global placement, repair then
inserted 8,577 buffers after placement, against 1,300 in ``fp-b-2``. The east
region at 69% overflowed in column E (5,346 tracks in C2, 4,826 in C3).

Regions help only where they give a unit a compact area. The next run holds
one unit, in one of the two free slots.

Not checked: no timing at global route.
