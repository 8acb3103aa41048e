fp-c-5 to fp-c-8: other placement draws, and a region for the combiner
======================================================================

``fp-c-3`` and ``fp-c-4`` showed that small changes let the placer hand the two
free slots of the ``fp-c-2`` grid to other units. These runs measure how much
of ``fp-c-2``'s result is the grid and how much the draw. ``fp-c-5`` is the
floorplan of ``fp-c-2`` placed with ``GLOBAL_PLACEMENT_ARGS="-random_seed 2"``
on make's command line (the default is 1), and ``fp-c-8`` the same with seed 3.
``fp-c-6`` and ``fp-c-7`` add a placement region that holds the combiner, but
for its output FIFO, to the free slot of E2 (539.78 x 631.3 um between the
middles of the gaps and the halos of the two spectra; commit ``3a35e96``,
reverted in ``c9790a9``), with seeds 1 and 2.

.. list-table::
   :header-rows: 1

   * -
     - ``fp-c-2``
     - ``fp-c-5``
     - ``fp-c-8``
     - ``fp-c-6``
     - ``fp-c-7``
   * - combiner region, seed
     - none, 1
     - none, 2
     - none, 3
     - slot of E2, 1
     - slot of E2, 2
   * - tracks over the adjusted capacity, first route
     - 11,251
     - 16,247
     - 12,630
     - 11,998
     - 14,196
   * - region sum at the end
     - 10,665
     - 16,177
     - 11,825
     - 10,614
     - 13,233
   * - share of the die above 100%, tightest gcell
     - 2.5%, 134%
     - 3.7%, 168%
     - 2.1%, 139%
     - 2.5%, 126%
     - 3.0%, 142%
   * - gcell edges short of free tracks at the end
     - 0
     - 2
     - 0
     - 9
     - 12
   * - setup WNS at global routing ns
     - -0.174, recovery -0.971
     - -1.305 (FFT stage 4 to the second twiddle multiplier), recovery -2.139
     - -0.929 (FFT input to the stage-1 delay), recovery -0.780
     - -1.359 (inside IFFT B)
     - +0.108
   * - hold WNS ns
     - 0.073
     - 0.101
     - 0.100
     - 0.090
     - -0.070 (64 endpoints)

Without the region, the third draw left the combiner in its slot, as the first
did, with the overflow spread much as in ``fp-c-2`` (C2 under W 2,910, the gap
beside the banks 805 to 1,320). The second draw put the estimator into the
combiner's slot and the combiner into C3 under W2 and E2 and the gap between
them, and the output FIFO landed about 1,000 um from the east pins; the
worst place moved to the gap between W and W2 beside row R3 (168% at
(855.6, 1283.4) um). With the region the combiner fills its slot and no other
unit shows there (`fp_c_6_units.png <fp_c_6_units.png>`__, drawn by
``flow/unit_map.py``), so the slot's spare room is lost to the rest (the placer
had to raise its density target), and the end of global routing left more gcell
edges short of free tracks. Over the two draws the region gained 2,050 tracks
of the first route in one and lost 750 in the other, with more short edges in
both, so it is not kept.

What the five runs say about the grid: at the locked outline it stays between
10,600 and 16,200 tracks of overflow and 2.1% to 3.7% of the die above 100%,
against 30,304 tracks and 5.9% for the first cut (``fp-c-0``), which routes
clean today. Which big unit lands in which free slot decides where in that
range a run falls. A main-line build with the default seed reproduces
``fp-c-2`` exactly.

Not checked: no detailed routing; three draws are a small sample. The region
was tried for the combiner alone; regions for the estimator, the IFFTs and the
FFT tail were not tried.
