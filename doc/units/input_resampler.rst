Input stage and resampler
~~~~~~~~~~~~~~~~~~~~~~~~~

The input stage registers the west inputs, cuts the sample stream into frames
of 2,048 cycles and decides which frames are valid. The resampler then moves
both channels onto the linear optical-frequency grid, one output pair per
input cycle. Neither unit is clock gated, because the input stage must see
every ``in_sweep_start`` and the resampler history must keep filling between
sweeps.

In this section cycle t is the cycle in which a registered west input is
presented at the input stage outputs. A pin value driven in cycle t - 1 is
therefore seen in cycle t, and no logic stands before the pin registers.

Input stage ports
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - timing and meaning
   * - ``in_sample_a``, ``in_sample_b``
     - 14
     - in
     - detector samples, registered at the pins
   * - ``in_phase``, ``in_delay``
     - 16, 4
     - in
     - fractional and integer delay of the grid point, registered at the pins
   * - ``in_sweep_start``
     - 1
     - in
     - high with the first sample of a sweep, registered at the pins
   * - ``enable``
     - 1
     - in
     - datapath enable, a level already synchronized to ``clk_sample``, used
       in the cycle it is seen
   * - ``sweep_retired``
     - 1
     - in
     - one-cycle pulse from the combiner for each valid sweep that has left
       the block or was dropped whole
   * - ``sample_a``, ``sample_b``, ``phase``, ``delay``
     - 14, 14, 16, 4
     - out
     - pin registers, zero in reset
   * - ``frame_advance``
     - 1
     - out
     - cycle t belongs to a frame, real or flush
   * - ``frame_first``
     - 1
     - out
     - cycle t is the first of a frame
   * - ``frame_tag``
     - 2
     - out
     - ``{seed, valid}`` of the frame, steady through it and held after it
       ends, zero after reset
   * - ``frame_active``
     - 1
     - out
     - the same signal as ``frame_advance``, for the register block
   * - ``stopped``
     - 1
     - out
     - register, high in reset and while the datapath is stopped
   * - ``early_start``
     - 1
     - out
     - register, one-cycle pulse in cycle t + 1 for a sweep start ignored in
       cycle t while enabled

``frame_advance``, ``frame_first``, ``frame_tag`` and ``frame_active`` are
decoded in cycle t from the registered sweep start, the frame state and
``enable``.

Framing
^^^^^^^

A frame starts in cycle t when the registered sweep start is high, ``enable``
is high and no frame is in progress. The frame covers cycles t to t + 2,047,
with ``frame_first`` high in cycle t. A sweep start seen while a frame is in
progress is ignored. If ``enable`` is high in that cycle, ``early_start``
pulses in the next cycle. While ``enable`` is low a sweep start opens no frame
and pulses nothing.

A start in the last cycle of a frame is ignored, and a start in the cycle after
it opens the next frame. Sweep starts exactly 2,048 cycles apart are therefore
framed back to back with no gap. The example below has a start in cycle 0, a
stray start in cycle 500 and two starts in cycles 2,047 and 2,048.

.. list-table::
   :header-rows: 1

   * - cycle
     - registered start
     - ``frame_first``
     - ``frame_advance``
     - ``early_start``
     - ``frame_tag``
   * - 0
     - 1
     - 1
     - 1
     - 0
     - 11 (first valid frame after an enable)
   * - 500
     - 1
     - 0
     - 1
     - 0
     - 11
   * - 501
     - 0
     - 0
     - 1
     - 1
     - 11
   * - 2,047
     - 1
     - 0
     - 1
     - 0
     - 11
   * - 2,048
     - 1
     - 1
     - 1
     - 1 (for cycle 2,047)
     - 01

Tags
^^^^

Every frame started by a sweep start is valid. Its tag also carries ``seed``
when no valid frame has started since the last reset or since the last cycle
in which ``enable`` was low. A disable of a single cycle therefore makes the
next valid frame seed, even when nothing was flushed. Flush frames carry the
tag 00.

Sweeps in flight
^^^^^^^^^^^^^^^^

The input stage counts the valid sweeps in flight. The count N is zero after
reset, goes up by one in the cycle after a valid frame starts and down by one
in the cycle after each ``sweep_retired`` pulse. Both can happen in the same
cycle. The rules below read N as it stands at the start of the cycle, so a
retire pulse in cycle t is first seen by them in cycle t + 1. N has three
bits, and concurrent assertions in the RTL fail a simulation in which a retire
pulse arrives with N at zero and no valid frame starting, or in which N would
pass seven.

Disable and flush
^^^^^^^^^^^^^^^^^

When ``enable`` falls during a frame, the frame completes and stays valid.
When it falls with no frame in progress, the disable takes effect in that same
cycle. From then on, in every cycle in which ``enable`` is low, no frame is in
progress and N is above zero, a flush frame starts. A flush frame is 2,048
cycles long like any other, carries the tag 00 and is never cut short, so flush
frames follow each other back to back while N stays above zero. They push the
last valid sweeps out of the FFT and the reorder, which move only in framed
cycles.

``stopped`` is a register. It is high in cycle t + 1 when ``enable`` is low in
cycle t, no frame continues into cycle t + 1 and N is zero in cycle t + 1. It
is high in reset. It therefore rises in the cycle after the last flush frame
ends once the last valid sweep has retired, and falls in the cycle after
``enable`` is first seen high.

In the example below one valid sweep is in flight when frame C starts in cycle
0, and ``enable`` falls in cycle 1,000.

.. list-table::
   :header-rows: 1

   * - cycle
     - ``enable``
     - N
     - event
     - ``stopped``
   * - 0
     - 1
     - 1
     - frame C starts, tag 01
     - 0
   * - 1,000
     - 0
     - 2
     - frame C continues
     - 0
   * - 1,500
     - 0
     - 2
     - retire pulse for the sweep before C
     - 0
   * - 2,048
     - 0
     - 1
     - flush frame F1 starts, tag 00
     - 0
   * - 4,096
     - 0
     - 1
     - flush frame F2 starts, because N is still 1
     - 0
   * - 5,200
     - 0
     - 1
     - retire pulse for C
     - 0
   * - 6,143
     - 0
     - 0
     - last cycle of F2
     - 0
   * - 6,144
     - 0
     - 0
     - no frame
     - 1

Had the retire pulse for C come in cycle 4,095, the last cycle of F1, N would
read zero in cycle 4,096, no F2 would start and ``stopped`` would rise in
cycle 4,096. A retire pulse in cycle 4,096 itself comes one cycle too late to
stop F2.

When ``enable`` falls in cycle 100 with no frame in progress and N at 1, the
flush frame starts in cycle 100 and covers cycles 100 to 2,147. With N at
zero instead, ``stopped`` rises in cycle 101.

While ``enable`` stays high and sweeps stop arriving, nothing is flushed. The
last two valid sweeps then wait inside the FFT and the reorder until the next
sweep or a disable moves them on.

Note that ``advance`` at the resampler output lags ``frame_advance`` by six
cycles, so the FFT still takes the last six steps of the final flush frame
after ``stopped`` has risen. The register block must not let a twiddle table
write reach the macro within that time after ``stopped`` rises.

Enable after a stop
^^^^^^^^^^^^^^^^^^^

When ``enable`` is first seen high in cycle t, ``stopped`` falls in cycle t + 1
and the next sweep start opens a valid frame with ``seed``. If ``enable`` rises
while a flush frame is in progress, that flush frame still completes with the
tag 00 and no further flush frame starts, whatever N holds. A sweep start seen
inside it is ignored and pulses ``early_start``, because ``enable`` is high.

.. list-table::
   :header-rows: 1

   * - cycle
     - ``enable``
     - event
   * - 0
     - 0
     - flush frame F starts, tag 00
   * - 300
     - 1
     - F continues, ``stopped`` stays low
   * - 900
     - 1
     - sweep start ignored
   * - 901
     - 1
     - ``early_start`` pulses
   * - 2,047
     - 1
     - last cycle of F
   * - 2,100
     - 1
     - sweep start opens a frame with tag 11

Reset
^^^^^

While ``rst_n`` is low every output is zero except ``stopped``, which is high,
and N is zero. ``in_sweep_start`` is ignored in reset because its pin register
is held at zero. The first clock edge after the release registers the pins, so
a sweep start driven in the first cycle after the release opens a frame in the
cycle after that if ``enable`` is high, which it is whenever CONTROL.ENABLE is
set, since the enable's synchronizer in the sample registers has no reset. Any sweep that was in flight before the
reset is forgotten, and the first valid frame after the reset carries
``seed``.

Resampler ports
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - timing and meaning
   * - ``sample_a``, ``sample_b``, ``phase``, ``delay``
     - 14, 14, 16, 4
     - in
     - from the input stage, cycle m
   * - ``frame_advance``, ``frame_first``, ``frame_tag``
     - 1, 1, 2
     - in
     - from the input stage, cycle m
   * - ``advance``, ``first``, ``tag``
     - 1, 1, 2
     - out
     - registers, the frame signals of cycle m in cycle m + 6, zero for six
       cycles after reset
   * - ``re``, ``im``
     - W, W
     - out
     - registers, channel a and channel b resampled for input m, in cycle
       m + 6

``re`` and ``im`` are undefined for the first six cycles after reset, while
``advance`` is still low.

Resampler function
^^^^^^^^^^^^^^^^^^

Output m is each channel interpolated at the position m - delay[m] -
phase[m]/65,536 of the input sample index, and it leaves in cycle m + 6. With
k = m - delay[m] and the fractional delay f = phase[m]/65,536, the four taps
are x[k+1], x[k], x[k-1] and x[k-2], and the point lies between x[k] and
x[k-1]. A delay of zero uses x[m+1], one sample ahead of input m, and the
largest delay of 15 + 65,535/65,536 reaches back to x[m-17]. Each channel keeps a history of 19
samples, which shifts every cycle, framed or not, and is zero after reset. A
sample from before the reset therefore reads as zero.

The interpolator is the cubic Lagrange polynomial through the four taps. It
reproduces polynomials up to the third degree exactly, so its error falls with
the fourth power of the beat frequency, where a Catmull-Rom kernel of the same
size reproduces only quadratics. Its branch values are exact integers over 4
or 12 in units of 2\ :sup:`-14`, every branch sums to exactly 1, and branch 0
is the identity, so a phase of zero passes the delayed samples straight
through.

Branch b (0 to 32) holds the weights for f = b/32. With v = 32 - b and
rounding half up to an integer, the table is:

.. list-table::
   :header-rows: 1

   * - tap
     - weight in units of 2\ :sup:`-14`
     - range
   * - x[k+1]
     - -M\ :sub:`0` with M\ :sub:`0` = (v + 32) v (32 - v) / 12
     - M\ :sub:`0` from 0 to 1,050
   * - x[k]
     - C\ :sub:`1` = (v + 32) v (64 - v) / 4
     - 0 to 16,384
   * - x[k-1]
     - C\ :sub:`2` = (64 - v) (32 - v) (v + 32) / 4
     - 0 to 16,384
   * - x[k-2]
     - -M\ :sub:`3` with M\ :sub:`3` = v (32 - v) (64 - v) / 12
     - M\ :sub:`3` from 0 to 1,050

Branch 16 (f = 1/2), for example, holds M\ :sub:`0` = 1,024, C\ :sub:`1` =
9,216, C\ :sub:`2` = 9,216 and M\ :sub:`3` = 1,024. Branch 32 is branch 0
moved by one tap. The outer weights are never positive, so we keep them as
magnitudes of 11 bits, and the inner weights need 15 bits.

``phase[15:11]`` selects branch b, and ``phase[10:0]`` (p below) interpolates
each weight linearly towards branch b + 1. For each of the four table values T
the weight is

  K = T[b] + floor(((T[b+1] - T[b]) p + 1,024) / 2,048)

This coefficient pipeline is shared by both channels. Its largest deviation
from the exact Lagrange weight over all 65,536 phase words is 2.8 x
10\ :sup:`-4` (``python3 -m model.test_resampler``).

With the taps as 14-bit integers, the sum

  S = x[k] K\ :sub:`1` + x[k-1] K\ :sub:`2` - x[k+1] M\ :sub:`0` - x[k-2] M\ :sub:`3`

has a full scale of 2\ :sup:`27`. The output is floor((S + 2\ :sup:`27-W`) /
2\ :sup:`28-W`), saturated to W bits, so a phase of zero gives the input
shifted left by W - 14 bits for W of 14 and above, and rounded half up for W
of 12 and 13. The sum of the weight magnitudes reaches 1.25 near f = 1/2, so
full-scale data of alternating sign overshoots and saturates.

Accuracy
^^^^^^^^

``python3 -m model.test_resampler`` resamples a chirped tone at 0.9 of full
scale onto the grid with W = 16. The grid delay moves from 1.5 to 14.5 samples
across the 2,048-sample sweep, and the result is compared with the ideal tone
on the grid. The table gives the largest error of that run and the limit that
the test holds.

.. list-table::
   :header-rows: 1

   * - grid frequency, cycles a sample
     - largest error, full scale
     - test limit
   * - 0.02
     - 1.2 x 10\ :sup:`-4`
     - 1.5 x 10\ :sup:`-4`
   * - 0.05
     - 3.1 x 10\ :sup:`-4`
     - 4.0 x 10\ :sup:`-4`
   * - 0.1
     - 3.4 x 10\ :sup:`-3`
     - 4.0 x 10\ :sup:`-3`

Beat frequencies above about a tenth of the sample rate lose accuracy quickly
with four taps, whatever the prototype.

Resampler pipeline
^^^^^^^^^^^^^^^^^^

Input m is at the resampler inputs in cycle m. The table gives the work done
in each cycle. Every product is split so that no adder is wider than 24 bits.
In cycle m + 2 the base enters the weight sum shifted above the 11 fraction
bits, with the rounding half of the step just below it, so a single carry
chain from bit 6 up gives each weight.

Each tap t is registered as its seven radix-4 Booth digits, digit d being
-2 t[2d+1] + t[2d] + t[2d-1] with t[-1] = 0. Digits 0 to 3 add up to t[7:0]
read as a signed byte and digits 4 to 6 to t[13:8] + t[7], so a weight K
gives two short products, of four and of three rows, that add up to K t. The
outer taps enter with the sign of every digit turned, so the sums in cycle
m + 4 only add. The tap -5,000 (``0x2C78``), for example, has the low byte
120 and the upper part -20 + 0 = -20, and 120 - 20 * 256 = -5,000. The
rounding constant of the output goes into the final sum rather than the lower
sum, which keeps the lower sum at four rows. The tap select is reset with the
history, so the digits are known from the first edge after reset.

.. list-table::
   :header-rows: 1

   * - cycle
     - coefficient pipeline
     - each channel
   * - m
     - branch lookup of T[b] and T[b+1] - T[b]
     - sample enters the history
   * - m + 1
     - slope times ``phase[10:6]`` and times ``phase[5:0]``
     -
   * - m + 2
     - one sum of base, rounding half and both products, weights registered
     - four taps picked from the history by ``delay[m]``, registered as Booth
       digits
   * - m + 3
     -
     - each weight times the tap's low byte (digits 0 to 3) and the bits
       above (digits 4 to 6)
   * - m + 4
     -
     - sums of the lower and upper products
   * - m + 5
     -
     - final sum with the rounding constant, scaling and saturation, ``re``
       and ``im`` registered

Verification
^^^^^^^^^^^^

The unit testbenches ``tb/units/input_stage_tb.sv`` and
``tb/units/resampler_tb.sv`` compare the RTL with the model every cycle, from
files that ``tb/units/input_resampler_cases.py`` writes into the build folder.
``make -f tb/units/input_resampler.mk`` builds and runs both in the simulator,
the resampler once for every W from 12 to 16, and runs the float tests.

The input stage cases emulate a downstream that retires each valid sweep
1,100 cycles after the second frame behind it starts. They cover back-to-back
and early starts, a disable in mid-frame and between frames, a disable with
nothing in flight, the last retire pulse in and just after the last cycle of a
flush frame, an enable during a flush frame, one-cycle disables, a reset in
mid-frame with a start in the first cycle after it, and 600,000 cycles of
random enables, starts and resets. The resampler cases drive random
full-scale data with random phase and delay words, each delay with a phase of
zero, the branch edges and the largest delay, alternating full-scale data that
saturates, a slow sweep of the delay over its whole range, random frame
signals and resets between segments.

With the Booth-digit taps and the single weight sum, the resampler bench
passed at every W from 12 to 16 with no mismatching cycle, and the float tests
passed. Five hand-made mutants each failed the bench at W of 14: an outer tap
left positive, a wrong digit code, the one of a negative row left out, the
output rounding constant halved and the weight rounding half left out.
