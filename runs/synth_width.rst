Synthesis counts and the choice of SAMPLE_WIDTH
===============================================

The requirements estimate the block at about 85,000 cells and let the internal
sample width ``SAMPLE_WIDTH`` go from 12 to 16 to come near it. We counted the
cells of the whole RTL at each candidate width with the project's synthesis
script (slow corner, 9.09 ns, registers kept), macros not counted.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - W = 14
     - W = 15
     - W = 16
   * - ``synth-first``
     - all units as first integrated (commit ``ddd33a7``)
     - 82,223
     - 88,722
     - 93,813
   * - ``synth-width-2``
     - after the timing restructure of the FFT, estimator, resampler and
       combiner (commit ``59ae065``)
     - 75,411
     - 79,450
     - 84,331

The first count made 14 the nearest width, and the block ran at 14 for the
first placements. The timing work then replaced the plain multipliers of the
FFT, the estimator, the resampler and the combiner by Booth and carry-save
structures, which cost fewer cells, so the count at 16 fell to 84,331 and 16
became the nearest width. The top default is 16 from commit ``c788b96`` on.
The spare pool (about 1.5% of the cell area) comes on top of these counts
once it is placed.

Cells by unit in ``synth-width-2`` at W = 16:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - planned cells
   * - ``u_fft``
     - 22,370
     - 5,025
     - 31,000 (with the reorder)
   * - ``u_estimator``
     - 18,111
     - 2,882
     - 17,000
   * - ``u_combiner`` and ``u_segment_buffer``
     - 10,730
     - 2,011
     - 9,000
   * - ``u_resampler``
     - 8,806
     - 1,507
     - 7,000
   * - ``u_ifft_a`` and ``u_ifft_b``
     - 17,866
     - 3,594
     - 10,000
   * - ``u_unpack``
     - 4,613
     - 415
     - 5,000
   * - ``u_reorder``
     - 801
     - 270
     -
   * - ``u_registers`` and ``u_sample_registers``
     - 724
     - 246
     - 3,000
   * - ``u_input``, reset synchronizer and top
     - 296
     - 70
     - 1,000
   * - total
     - 84,317
     - 16,020
     - 85,000

The inverse FFTs hold their 31-word delay lines in flip-flops and three
17-bit products each, which is why they come out well above the plan, while
the FFT comes out below it.
