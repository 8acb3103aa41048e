OFDR combiner specification
===========================

The combiner takes the two detector channels of a swept-laser OFDR front end,
puts each sweep on a linear optical-frequency grid, transforms it to the
distance domain and combines the two polarization channels segment by segment
into one complex output stream. It is one flat sky130hd block,
``ofdr_combiner``, with 14 SRAM macros. The datapath runs on the 110 MHz sample
clock ``clk_sample``; the register block runs on the asynchronous 50 MHz AHB
fabric clock ``hclk``. What software and the neighbouring blocks see is
specified in the interface document; this document says how the block works
inside, to the level that the reference model, the RTL, the testbench and the
flow are built from.

Parameters and number formats
-----------------------------

``SAMPLE_WIDTH`` (``W`` below) is the width of every internal FFT and
spectrum sample, 16 as planned, and legal from 12 to 16. Throughput does not
depend on it.

Every sample is a two's complement fraction. A ``W``-bit field ``v`` stands
for ``v / 2**(W-1)``, so full scale is the range from -1 to just below 1. A
complex sample is a pair of such fields. In a 32-bit memory word the real
part sits in bits 15:0 and the imaginary part in bits 31:16, each sign-extended
to 16 bits when ``W`` is below 16.

Unless a unit's section says otherwise, we round by adding half an LSB of the
result and shifting right arithmetically (round half up), and we saturate to
the result's range wherever the section says a result can overflow. The
model uses the same integer operations, so RTL and model agree bit for bit.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - unit (instance)
     - function
     - clock
   * - ``input_stage`` (``u_input``)
     - registers the west inputs, frames sweeps, tags them valid or invalid,
       frames flush sweeps while stopping
     - free
   * - ``resampler`` (``u_resampler``)
     - four-tap polyphase interpolation of both channels onto the grid
     - free
   * - ``fft2048`` (``u_fft``)
     - 2,048-point radix-2\ :sup:`2` single-path delay feedback FFT of
       ``a + j b``, with the twiddle table
     - gated by the frame advance
   * - ``reorder`` (``u_reorder``)
     - bit-reversed to natural order, releases ``Z[k]`` and ``Z[N-k]``
       together
     - gated by the frame advance
   * - ``unpack`` (``u_unpack``)
     - separates the channels, Hann window per 32-bin segment
     - own activity gate
   * - ``ifft32`` (``u_ifft_a``, ``u_ifft_b``)
     - 32-point inverse FFT per segment and channel
     - own activity gate
   * - ``segment_buffer`` (``u_segment_buffer``)
     - holds each channel's local spectra until the segment's weights are known
     - own activity gate
   * - ``estimator`` (``u_estimator``)
     - segment powers and cross-power, averages over sweeps, Jones weights,
       phase reference chain
     - own activity gate
   * - ``combiner`` (``u_combiner``)
     - weights, aligns and sums the spectra, weight queue, output FIFO,
       valid/ready
     - free for the FIFO and the ``out_*`` registers
   * - ``ahb_registers`` (``u_registers``)
     - AHB-Lite slave, registers, twiddle table access, crossings
     - ``hclk``, with a sample-side part on ``clk_sample``

Sweeps and frames
~~~~~~~~~~~~~~~~~

A sweep is framed as the 2,048 cycles that start with the sample registered
together with ``in_sweep_start``. A sweep start that arrives while a frame is
in progress is ignored and counted as an early start. The FFT and the reorder
advance only in framed cycles. A sweep's results therefore leave the reorder
during the frame after next, and a stream of sweeps keeps the whole pipeline
moving at one sample pair per cycle.

Every frame carries a tag of two bits, ``valid`` and ``seed``. A frame is valid
when it was framed while the datapath was enabled, with the sample domain out
of reset. The first valid frame after a reset or an enable carries ``seed``,
which makes the estimator seed its averages with that sweep's powers instead
of reading stored state. Invalid frames never raise ``out_valid`` and never
change the estimator state.

When software disables the datapath, the frame in progress completes and is
still valid. The input stage then frames flush frames, back to back and
invalid, until every valid sweep has left the block or been dropped, and then
reports STOPPED. While the datapath is enabled and sweeps stop arriving, the
last two sweeps wait inside the FFT and the reorder until the next sweep or a
disable pushes them out.

Stream interfaces
~~~~~~~~~~~~~~~~~

All streams below are on ``clk_sample`` and carry one item per cycle in which
their valid (or advance) signal is high. ``tag`` is ``{seed, valid}``.

.. list-table:: input stage to resampler
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``sample_a``, ``sample_b``
     - 14
     - registered port samples, every cycle, zero after reset
   * - ``phase``, ``delay``
     - 16, 4
     - registered ``in_phase`` and ``in_delay``, every cycle, zero after reset
   * - ``frame_advance``
     - 1
     - this cycle's sample belongs to a frame (real or flush)
   * - ``frame_first``
     - 1
     - first sample of a frame
   * - ``frame_tag``
     - 2
     - the frame's tag, steady through the frame

.. list-table:: resampler to FFT
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``advance``
     - 1
     - register output; the FFT and the reorder take one step at the end of
       every cycle in which it is high
   * - ``first``, ``tag``
     - 1, 2
     - as in the frame, delayed with the data
   * - ``re``, ``im``
     - W, W
     - resampled channel a as real part, channel b as imaginary part

.. list-table:: reorder to unpack (``Z[k]`` with its partner)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``pair_valid``
     - 1
     - high for exactly 1,024 consecutive cycles a sweep
   * - ``pair_first``, ``pair_last``
     - 1, 1
     - k = 0 and k = 1,023
   * - ``pair_tag``
     - 2
     - the sweep's tag
   * - ``z_re``, ``z_im``
     - W, W
     - ``Z[k]``, k ascending
   * - ``y_re``, ``y_im``
     - W, W
     - ``Z[(2048 - k) mod 2048]``, so bin 0 is its own partner

.. list-table:: unpack to the inverse FFTs
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``bin_valid``, ``bin_first``, ``bin_last``, ``bin_tag``
     - 1, 1, 1, 2
     - as for the pairs
   * - ``a_re``, ``a_im``, ``b_re``, ``b_im``
     - W each
     - windowed channel spectra ``X_a[k]`` and ``X_b[k]``, k ascending;
       segment ``s = k[9:5]``, position ``m = k[4:0]``

.. list-table:: inverse FFTs to the segment buffer and the estimator
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``spec_valid``
     - 1
     - high for 1,024 consecutive cycles a sweep, 32 a segment, segments
       back to back
   * - ``spec_index``
     - 5
     - natural index of this word in its segment's local spectrum
   * - ``spec_segment``
     - 5
     - segment number
   * - ``spec_segment_last``
     - 1
     - last word of a segment in output order
   * - ``spec_sweep_first``, ``spec_sweep_last``
     - 1, 1
     - first and last word of a sweep
   * - ``spec_tag``
     - 2
     - the sweep's tag
   * - ``a_re``, ``a_im``, ``b_re``, ``b_im``
     - W each
     - local spectra of channels a and b

.. list-table:: estimator to combiner
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``weights_valid``, ``weights_segment``
     - 1, 5
     - one pulse a segment of a valid sweep, at most 20 cycles after the
       ``spec_segment_last`` cycle of that segment
   * - ``w_a_re``, ``w_a_im``, ``w_b_re``, ``w_b_im``
     - 16 each
     - normalized Jones weights, fractions of 2\ :sup:`15`, saturated to
       plus or minus 32,767
   * - ``reference_valid``, ``reference_segment``
     - 1, 5
     - one pulse a segment of a valid sweep, at most 32 cycles after the
       ``spec_segment_last`` cycle of that segment
   * - ``ref_re``, ``ref_im``
     - 16 each
     - unit phase reference, same format

The combiner forms ``y = ref * (w_a * a + w_b * b)`` for each word and sends
a sweep's 1,024 words in order of segment and natural index.

Units
-----

.. include:: units/input_resampler.rst
.. include:: units/fft_reorder.rst
.. include:: units/unpack_ifft.rst
.. include:: units/estimator.rst
.. include:: units/combiner.rst
.. include:: units/registers.rst

Memories
--------

All 14 memories are the kit's two-port macros (port 0 read or write, port 1
read) behind the wrappers ``sram_512x32`` and ``sram_256x32``. A wrapper
registers each port's read data in the cycle after the read, with no logic
ahead of the flop, because the macro's data arrives after the falling edge.
A read issued in cycle n is therefore in the wrapper's ``rdata`` register from
cycle n + 2 on, and stays there until the next read of that port.

.. list-table::
   :header-rows: 1

   * - instance
     - wrapper
     - port 0
     - port 1
   * - ``u_fft.u_delay1_lower``, ``u_fft.u_delay1_upper``
     - 512x32
     - stage 1 delay write
     - stage 1 delay read
   * - ``u_fft.u_delay2``
     - 512x32
     - stage 2 delay write
     - stage 2 delay read
   * - ``u_fft.u_delay3``, ``u_fft.u_delay4``, ``u_fft.u_delay5``
     - 256x32
     - stage 3 to 5 delay write
     - stage 3 to 5 delay read
   * - ``u_fft.u_twiddle``
     - 512x32
     - AHB load and read-back on ``hclk``
     - FFT read
   * - ``u_reorder.u_bank0`` to ``u_bank3``
     - 512x32
     - write
     - read
   * - ``u_segment_buffer.u_spectrum_a``, ``u_spectrum_b``
     - 256x32
     - write from the inverse FFT
     - read by the combiner
   * - ``u_estimator.u_state``
     - 256x32
     - read-modify-write of the averages
     - unused

Port 0 never writes the address that port 1 reads in the same cycle. An
assertion in each wrapper holds that rule in every simulation.

.. include:: units/floorplan.rst
