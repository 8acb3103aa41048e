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

Respin: fade hold
-----------------

The block is delivered in two revisions that share every mask below li1. The
base revision is the design described above. The respin is a metal-only
change of the base layout that adds one rule to the estimator, the fade hold,
and reports it in STATUS bit 10 (FADE_HOLD in the interface document). Ports,
latencies, the ID register and every result of a segment that does not fade
are the same in both revisions.

Rule
~~~~

In the respin, segment ``s`` of a valid sweep, for ``s`` from 1 to 31, is held
when its fade-hold level is below the floor of 64:

``hold_s = (cross_level_s < 64)``, which is ``cross_level_s[7:6] == 2'b00``

``cross_level_s`` is the 8-bit level of the estimator section (under
'Fade-hold provisions') of the segment's new averages of ``Re C`` and ``Im C``,
the values that this sweep writes back. Level 64 is a leading one at bit 16,
so a segment is held exactly when both averages lie from -65,536 to 65,535,
in units of 2\ :sup:`-8` of a sum, that is when the one's complement
magnitude of each is below 2\ :sup:`16` units (256 sums). The floor is the
same at every ``SAMPLE_WIDTH``.

With the hold, the reference chain of a sweep becomes

#. ``ref_0 = 32767 + 0j``, whatever the level of segment 0.
#. ``ref_s = ref_(s-1)`` when ``hold_s`` is true, or when ``rho`` of segment
   ``s`` is zero as in the base revision.
#. ``ref_s = rho / |rho|`` otherwise, as in the base revision.

A held reference enters the chain as if it had been computed. It goes out
with ``reference_valid`` in the segment's cycle 28, the combiner applies it to
the segment's words, and the applied weights ``W_s = ref_s * w_s`` that the
next segment's ``rho`` uses are formed from it and from the segment's own
weights. The weights themselves do not depend on the rule, and neither do the
averages, so a fade changes only the references and the combined words of
held segments and of the segments after them.

Segment 0 always takes the start value and is never counted as a fade hold.
Every sweep starts its chain there, so that a distance bin keeps its phase
from one sweep to the next. A held segment 0 would carry the last reference
of the previous sweep into the new one, and after a reset it would hold the
reference register's unknown content, since that register has no reset.

The rule does not look at the seed tag. In a seed sweep the new averages are
the sweep's own sums times 2\ :sup:`8`, and a dark segment is held in that
sweep already. Because segment 0 of every valid sweep, the seed sweep
included, loads the start value, a held segment always repeats a reference of
its own sweep. In later sweeps the level follows the averages. A segment that
goes dark is held only once its average has decayed below the floor: at
AVG_SHIFT 4 an average keeps 15/16 of its value per dark sweep, so a ``Re C``
of 2\ :sup:`20` units with ``Im C`` at 0 takes 43 dark sweeps to get there. A
segment that lights up again is released in the first sweep whose new
average reaches the floor. Invalid sweeps change neither the averages nor the
references.

Every hold by the floor is a fade hold and sets FADE_HOLD, also when ``rho``
of the segment is zero. A segment held only because its ``rho`` is zero,
with a level of 64 or more, sets nothing. The estimator raises the event in
cycle 27 of the segment (the cycle of ``ref_update``), counted from the
segment's last word. ``u_sample_registers`` registers it once, because the
estimator lies about 3 mm from the sticky flop, and the sticky flop is set at
the end of cycle 28, the cycle of ``reference_valid``. The combiner reads the
segment's first word in cycle 40 at the earliest and puts it on the pins in
cycle 46 at the earliest, so the bit is set 11 cycles before that read. A
sweep that is later dropped, or a segment sent as zeros, sets the bit as
well, because the estimator has processed it.

Floor
~~~~~

The quantity is the averaged cross-power because a fade takes the light out
of both channels, and it is ``C``, not the powers, that carries the phase the
chain follows. The floor lies well above what the datapath leaves in a dark
segment and well below a segment that carries a reflector.

* The averaging rounds once per sweep, so a segment that goes dark keeps a
  dead band of up to 2\ :sup:`k-1` units, at most 2\ :sup:`7` at AVG_SHIFT 8,
  which is level 28. A dark segment therefore always ends up held.
* The FFT's butterflies round down and every multiplier rounds, so the local
  spectrum of a dark segment still holds words of about half an LSB per part.
  Even fully correlated between the channels, 32 such words make ``|C|`` of
  16 sums, 2\ :sup:`12` units or level 48, four octaves under the floor. The
  model test ``model/test_fade_hold.py`` runs dark sweeps with white noise of
  up to 64 LSB of the 14-bit inputs through the model and requires every
  segment's level to stay at 52 or below.
* A segment whose 32 words are ``a = b = 2`` in both channels gives
  ``C = 128`` sums, 32,768 units, level 60, and is held. With ``a = b = 3``
  it gives 288 sums, 73,728 units, level 64, and is not. The floor thus
  sits at words of about 2.8 LSB in both channels, where half an LSB of
  rounding already turns a word by some 10 degrees.

Of the floors that the upper bits of the level decide alone (32, 64 and 128),
only 64 lies between the dark residue and such a faint segment, and its
compare reads two bits.

Implementation
~~~~~~~~~~~~~~

The base revision keeps the two pieces that the rule needs, the register
``u_estimator.u_solver.u_reference.cross_level`` and the single enable net
``ref_update`` of the reference register. The respin adds, in
``estimator_reference``:

.. list-table::
   :header-rows: 1

   * - signal
     - function
     - serves
   * - ``faded``
     - ``cross_level[7:6] == 2'b00``
     - hold
   * - enable of ``ref_re``, ``ref_im``
     - ``ref_update && !(faded && !segment_zero)``
     - hold
   * - ``fade_hold``
     - ``after_last[27] && faded && !segment_zero``, a port up to
       ``u_sample_registers``
     - status bit
   * - ``fade_hold_q`` in ``u_sample_registers``
     - ``fade_hold`` one ``clk_sample`` cycle later, a flop without reset
     - status bit
   * - ``sticky_set[2]``
     - ``fade_hold_q``, where the base ties it low
     - status bit

``segment_zero`` and ``after_last[27]`` are the registers that ``ref_update``
is built from, so the new gates take only register outputs and the base's
enable net. On top of the base netlist the respin takes eight cells of the
spare pool's types (run ``respin-rtl-2``): three gates for the hold, and for
the status bit three gates, one spare sample flop for ``fade_hold_q`` and the
tie cell that holds the flop's reset and scan data. The flop needs no reset,
because ``after_last`` is reset and keeps the event low while the sample
domain is in reset. The sticky bit's flop, its synchronizer and its clear path exist in
the base netlist, because synthesis keeps every register as written. The
change is a patch of the RTL in ``eco/``, which sets the top-level parameter
``FADE_HOLD`` to 1. With ``FADE_HOLD`` at 0 the patched RTL is the base
revision. The reference model takes the revision as
``estimator.Estimator(width, revision="respin")``, and ``ofdr_model.Datapath``
and ``ofdr_model.run`` pass the same keyword on. The default is ``"base"``.
After each valid sweep the model's estimator lists in ``fade_holds`` the
segments that the floor held, and ``ofdr_model.SweepResult`` carries that
list, so that a bench can expect FADE_HOLD from it.

125 MHz grade
-------------

The 125 MHz grade is the respin's function (``FADE_HOLD`` set) closed at a
sample clock of 8.0 ns on the same outline, pins, macros and macro grid as
the base, so that it drops into the same place on the chip. Its RTL is the
respin's with the files of ``rtl/g125/`` in place of those of the same name,
so the frozen RTL and its netlist stay as they are. Every result at the
ports is bit-exact with the respin, and every cycle count inside the units
is unchanged, but for the one register below that the ports can see.

Each unit was timed at 8.0 ns on release 1.2's routed base and at placement
before any change (runs ``g125-survey`` and ``g125-place-0``). Every unit
missed by about the 1.09 ns that the period shrinks, with paths 20 to 38
cells deep, so the grade is synthesized for 8.0 ns with a late derate of
1.10, over the layout's 1.05. The paths that still missed at placement were
then mended unit by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - worst at placement, ``g125-place-0``
     - decision
     - change in the grade
   * - reset release
     - recovery into ``u_ifft_a``, -0.947 ns routed (``g125-final-0``)
     - placement
     - the base's synchronizer at the middle of the reset pins with its
       buffer tree; a release flop for each unit, one cycle later, was tried
       and taken out (see below)
   * - IFFTs
     - -1.302 ns, twiddle 32 of ``u_ifft_b``
     - restructure
     - twiddle 32 reads ``S - C`` and ``S + C`` from its table and holds each
       multiplier operand twice; the butterflies hold their controls and
       twiddle 8 its rotate flag once for each part or product they drive
   * - combiner
     - -0.854 ns, spectrum read to dot product
     - restructure
     - dot products in carry-save form, one carry chain in the last stage;
       the output FIFO keeps its credit test as two registered flags
   * - unpack window
     - -0.729 ns, coefficient to product
     - restructure
     - one coefficient register for each of the four products
   * - resampler taps
     - -0.320 ns
     - placement
     - synthesis for 8.0 ns, and the unit's region spills from the west strip
       into channel C2 of column W where its cells outgrow the strip
   * - FFT twiddle multipliers
     - -0.177 ns
     - restructure
     - the twiddle product takes two carry-save levels in its first step, four
       in the second and the final add with saturation in the third
   * - FFT butterflies and delays, SRAM reads
     - pass
     - none
     - synthesis for 8.0 ns alone
   * - estimator
     - +0.065 ns (-0.788 ns on the routed base)
     - restructure within the budgets
     - see 'Estimator at 8.0 ns' below
   * - crossings and AHB
     - the delivered counter's enable, -0.546 ns (``g125-place-3``)
     - pipeline stage
     - ``u_sample_registers`` registers the delivered and dropped events
       once before they count

Ports
~~~~~

One change reaches the ports. SWEEPS_DELIVERED and SWEEPS_DROPPED count an
event one ``clk_sample`` cycle after it. A counter read returns the count at
some instant between its address phase and its completion in every
revision, so the change is not seen by software.

A release flop for each unit, one cycle after the synchronizer, took the
reset's recovery paths off the die-wide release net, but it made the sample
domain leave reset on the third ``clk_sample`` edge after ``rst_sample_n``
rises. The locked bench releases the reset for two rising edges during
bring-up and asserts it again, so that flops behind closed clock gates see
a falling edge of their reset. With the release flops that edge never came,
and at sign-off's first seed the FFT's delay controls stayed unreset (the
wrapper's assertion ``no_write_under_read`` failed in every run at 8.0 ns).
The grade therefore keeps the base's two-edge release.

The latencies from the input ports to the output stream, the estimator's
cycles and the throughput are those of the respin. The reference model
works sweep by sweep and holds no reset or counter timing, so it needs no
change for the grade, and the locked benches of the respin run on the
grade's RTL unchanged.

Budgets
~~~~~~~

The estimator's chain cannot spread, since the weights must leave within 20
cycles of a segment's last bin and the phase reference within the 32-cycle
segment period. The grade moves work between the stages of the powers, the
branch in cycle 6 and the pool multipliers, and keeps every step in its
cycle. The weights still leave in cycle 19 and the reference in cycle 28,
as the tables below give cycle by cycle.

.. include:: units/estimator_g125.rst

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
