FFT and reorder
~~~~~~~~~~~~~~~

``fft2048`` transforms each frame of 2,048 resampled samples ``x = a + j b``
into 2,048 bins with a radix-2\ :sup:`2` single-path delay feedback pipeline,
decimation in frequency, input in natural order. Eleven butterfly stages
with delay lines of 1,024, 512, ..., 2 and 1 words halve every result, so the
unit computes

``Z[k] = (1/2048) * sum over n of x[n] * exp(-j 2 pi n k / 2048)``

up to rounding. A twiddle multiplier follows stages 2, 4, 6, 8 and 10. The
bins leave in bit-reversed order: output position ``t`` carries
``Z[bitrev11(t)]``. ``reorder`` writes them into four memory banks and
releases ``Z[k]`` together with its partner ``Z[(2048 - k) mod 2048]`` for
k = 0 to 1,023, which is all that ``unpack`` needs.

Both units run on their own ``clock_gate`` with ``advance`` as enable and
``scan_en`` as test enable, and the memories of each unit take the gated
clock on both ports (the twiddle table only on port 1). A step of either unit
is therefore the edge at the end of a cycle with ``advance`` high, and between
frames nothing moves. Below, a step count or a frame position always counts
steps, never cycles.

Ports
^^^^^

``fft2048`` takes the resampler stream of the stream tables and drives the
stream below, all from registers. ``reorder`` takes the same ``clk``,
``rst_n``, ``scan_en`` and ``advance`` as the FFT, the stream below as
``fft_valid``, ``fft_first``, ``fft_tag``, ``fft_re`` and ``fft_im``, and
drives the pair stream of the stream tables from registers.

.. list-table:: FFT to reorder
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``out_first``
     - 1
     - output position 0 of a frame
   * - ``out_valid``
     - 1
     - the output frame belongs to a frame that entered after the last
       reset; steady through the output frame
   * - ``out_tag``
     - 2
     - tag of that frame, steady through the output frame
   * - ``out_re``, ``out_im``
     - W, W
     - ``Z[bitrev11(t)]`` at output position ``t``

The twiddle table port (``hclk``, ``tw_read``, ``tw_write``, ``tw_addr``,
``tw_wdata``, ``tw_rdata``) is port 0 of ``u_fft.u_twiddle`` as it stands,
with ``tw_rdata`` the wrapper's ``rdata0``, valid two ``hclk`` cycles after
``tw_read``.

Arithmetic
^^^^^^^^^^

A butterfly adds and subtracts two ``W``-bit words exactly and keeps the top
``W`` bits of each ``W + 1`` bit result, which halves it and rounds towards
minus infinity. We chose this floor over rounding half up because a one-bit
shift has the same bias either way, a quarter of an LSB, and the floor of a
sum or difference of two ``W``-bit words never leaves ``W`` bits, so the
butterflies need no saturation. The second stage of each pair multiplies the
word that arrives in the second half of its block by ``-j`` first. That only
swaps the parts and changes which one is subtracted, so it is exact as well.

A twiddle multiplier forms each output part as one sum of two exact products
with a 17-bit twiddle ``(c, s)`` in units of 2\ :sup:`-15`, rounds half up and
saturates:

``re = sat((x_re c - x_im s + 2**14) >> 15)``, ``im = sat((x_re s + x_im c + 2**14) >> 15)``

with ``sat`` clipping to ``-2**(W-1)`` and ``2**(W-1) - 1``. A sample whose
parts are both near full scale has a magnitude near 1.41 of full scale, and
a twiddle near 45 degrees turns that into one part, so both parts of every
multiplier can clip in both directions, and all four do in the unit bench.

The model in ``model/fft.py`` carries out the same integer operations stage by
stage on whole frames. ``python3 -m unittest model.test_fft`` compares it with
``numpy.fft.fft(x) / 2048`` on 24 random sweeps for each W of 12, 14 and 16,
with both parts within 0.7 of full scale so that nothing clips, and on a
tone. It holds the limits below. The table gives the figures of its random
sweeps, in output LSB.

.. list-table::
   :header-rows: 1

   * - figure
     - W = 12
     - W = 14
     - W = 16
     - test limit
   * - largest error of a part
     - 3.55
     - 3.42
     - 3.58
     - 5.0
   * - rms error of a bin
     - 1.02
     - 1.01
     - 1.01
     - 1.1
   * - mean error of a part
     - -0.50
     - -0.50
     - -0.50
     - -0.5 plus or minus 0.1

The mean of minus half an LSB comes from the floored halvings. The test also
holds every twiddle of the five multipliers within half an LSB of the ideal
value, which pins every table word. For the transform itself, one table word
with bit 12 of its real part flipped breaks the limits, and so does a table
with the two parts of every word swapped. A flip of bit 8 in one word stayed
within them in a trial on the same sweeps, so the error limits catch gross
faults only, and the bit-exact unit bench catches the rest.

Stages and twiddles
^^^^^^^^^^^^^^^^^^^

Each stage has a position counter that holds the frame position of the word
at its input. In the first half of each block of twice its delay (position bit
``d``, where the delay is 2\ :sup:`d`) a stage writes the arriving word into
its delay line and sends on the word that leaves it. In the second half it
sends on the halved sum of the two and writes back their halved difference.
The second stage of a pair turns the arriving word by ``-j`` where position
bit ``d + 1`` is set as well.

The turn is made one register early, so that no select sits in front of a
butterfly adder. The words that a stage turns are delay words of the stage
before, which sends them in the first half of its own block where the
position bit below its own delay bit is set. That stage sends each of them
as ``(im, ~re)``, which is ``-j x`` less ``j``, and the turning stage adds
the missing one as a carry into its imaginary sum and takes it from its
imaginary difference:

``sum_im = delay_im + x_im + c``, ``difference_im = delay_im - x_im - c``

with ``c`` = position bit ``d + 1``. For example, stage 2 turns the words at
its positions 1,536 to 2,047 of a frame. They leave stage 1 one step earlier
at its positions 512 to 1,023, where stage 1 sends the delay words. A word
``x = 100 - j 7`` leaves stage 1 as ``(-7, -101)``, and stage 2 forms
``delay_im - 101 + 1 = delay_im - 100``, which is the imaginary part of
``delay - j x``. Stages 1, 3, 5, 7 and 9 turn for the stage after them, and
stage 10 turns for the ``W_8`` multiplier (below). The adders of a stage
therefore take their operands straight from registers: the input register or
the register of the unit before, and a delay line, which ends in a register
in every case (``rdata1`` of a macro, the selected word of stage 1, or the
last flip-flop of the line).

.. list-table::
   :header-rows: 1

   * - unit
     - delay
     - ``-j`` turn
     - delay line
     - lag
   * - stage 1
     - 1,024
     - no
     - ``u_delay1_lower``, ``u_delay1_upper``
     - 1
   * - stage 2
     - 512
     - yes
     - ``u_delay2``
     - 1,026
   * - twiddle ``W_2048``
     -
     -
     - table ``u_twiddle``
     - 1,539
   * - stage 3
     - 256
     - no
     - ``u_delay3``
     - 1,542
   * - stage 4
     - 128
     - yes
     - ``u_delay4``, words 0 to 127
     - 1,799
   * - twiddle ``W_512``
     -
     -
     - constants
     - 1,928
   * - stage 5
     - 64
     - no
     - ``u_delay5``, words 0 to 63
     - 1,931
   * - stage 6
     - 32
     - yes
     - flip-flops
     - 1,996
   * - twiddle ``W_128``
     -
     -
     - constants
     - 2,029
   * - stages 7 and 8
     - 16, 8
     - no, yes
     - flip-flops
     - 2,032, 2,049
   * - twiddle ``W_32``
     -
     -
     - constants
     - 2,058
   * - stages 9 and 10
     - 4, 2
     - no, yes
     - flip-flops
     - 2,061, 2,066
   * - twiddle ``W_8``
     -
     -
     - constants
     - 2,069
   * - stage 11
     - 1
     - no
     - flip-flops
     - 2,072
   * - output registers
     -
     -
     -
     - 2,074

The lag is the number of steps from the FFT input to the register that feeds
the unit: the input register, one output register per stage, the delay of
each stage and three steps per twiddle multiplier. The output registers lag
by 2,074 steps, so the pipeline latency beyond the frame is ``p = 26``: bin
position ``t`` of a frame leaves in step ``2048 + 26 + t`` counted from the
frame's first step.

The multiplier behind the pair that works on blocks of ``N`` words (2,048,
512, 128, 32 and 8) takes position ``s = k1 N/2 + k2 N/4 + n3`` of each block
to ``W_N ** e`` with ``e = n3 (k1 + 2 k2)``. Its quarter table holds
``T[m] = W_N ** (N/4 + m)`` for m = 0 to N/4 - 1, the quarter of the circle
in which both parts are at most zero, so -1 is exact and +1 is never needed.
With ``e = (N/4) q + m`` the twiddle is ``(-j) ** (q - 1)`` times ``T[m]``,
and a turn by ``-j`` maps ``(c, s)`` to ``(s, -c)``. A turned part can reach
2\ :sup:`15` (``-(-1)``), one more than a table word holds, so twiddles have 17
bits. The ``W_N`` tables in logic are entries ``m * 2048 / N`` of the default
``W_2048`` table, so all multipliers round their twiddles alike.

The general multiplier is ``fft_twiddle_multiplier`` with
``complex_multiplier`` inside. The twiddle is read four steps ahead of its
sample: the exponent is formed in the first step, the table read is issued in
the second, its data arrives in the fourth and the turned twiddle is
registered there. The multiplier then takes three steps.

.. list-table::
   :header-rows: 1

   * - step
     - registers
     - work
   * - twiddle
     - ``one``, ``two``, ``negative``, 8 bits each for each of the four real
       products
     - Booth digits of the turned parts
   * - 1
     - a sum word and a carry word for each digit group of each output part
     - rows of ``x`` or ``2 x``, inverted for a negative digit, reduced by
       full adders only
   * - 2
     - ``high`` (``W + 2`` bits) and ``carry`` (3 bits) of each output part
     - the six words added below and above bit 15 of the product
   * - 3
     - ``y_re``, ``y_im``
     - carry added and saturation

The twiddle register holds each part as the eight radix-4 Booth digits of its
table word. Digit k of a word v is ``-2 v[2k+1] + v[2k] + v[2k-1]`` with
``v[-1] = 0``, a value from -2 to 2, and the digits weighted by 4\ :sup:`k`
add up to v. For example the word -32,768 has the digit -2 at k = 7 and zeros
below it. A turn that negates a part only flips the sign bits of its digits,
so the 17th bit never has to be formed and the twiddle step has no carry. The
four real products ``x_re c``, ``x_im (-s)``, ``x_re s`` and ``x_im c`` each
get their own copy of the digits, so that a digit register drives one row of
``W + 1`` bits. A zero digit may carry either sign.

In the first step every digit selects ``x`` or ``2 x`` and inverts it when the
digit is negative, and the sign bit is added back as a correction bit at the
row's weight. The digits 0 to 2, 3 to 5, and 6 and 7 form the low, middle and
top groups, so the product is ``low + 64 middle + 4096 top``. Each row enters
with its sign bit inverted, which adds 2\ :sup:`W` to it and keeps every word
positive, so no sign has to be extended. One constant,
``2**14 - 21845 * 2**(W+1)`` modulo ``2**(W+17)``, takes back the sixteen
offsets (21,845 is ``1 + 4 + ... + 4**7``) and adds the rounding half. It is
a multiple of 4,096 and enters the tree of the top group. Each group is
reduced to a sum word and a carry word by four levels of full adders, with no
carry chain, because this is the step in which every sample bit drives 32 row
bits.

The second step adds the bits below bit 15 of the six words of an output part
for the carry into bit 15, 0 to 5, and the bits above it modulo
2\ :sup:`W+2`. The third adds the carry to the bits below the output's sign
beside the test of the bits above them, which needs only the carry out of the
low bits, and saturates.

The ``W_8`` multiplier (``fft_multiplier_eighth``) has only ``e`` from 0 to 3,
``e = k1 + 2 k2`` where ``n3`` is 1. Since ``W_8 ** 2 = -j``, stage 10 sends
the words with ``n3 k2 = 1`` turned as ``(im, ~re)``, in the same way as the
turns inside a pair, and the multiplier is left with ``W_8 ** k1`` and the
missing one ``c``. Taking ``u`` for the word that it receives, the scaled
words (``k1 = 1``) are

``re = (11585 t_re + 2**13) >> 14`` with ``t_re = u_re + u_im + c``

``im = (11585 t_im + 2**13) >> 14`` with ``t_im = u_im - u_re + c``

which is the general formula for the twiddle 23,170 (1 - j) / 32,768 of the
table (``T[1] = (-23170, -23170)`` turned), since 23,170 = 2 x 11,585. The
other words pass unscaled as ``(u_re, u_im + c)``. Both results saturate.

.. list-table::
   :header-rows: 1

   * - step
     - registers
     - work
   * - 1
     - a sum word and a carry word of ``W + 15`` bits for each output part
     - rows of ``11585 (a + b)`` and the offset reduced by five levels of
       full adders, or the unscaled word and its carry
   * - 2
     - ``high`` (``W + 1`` bits) and ``carry`` (1 bit) of each output part
     - the two words added below and above bit 14
   * - 3
     - ``y_re``, ``y_im``
     - carry added and saturation

11,585 is ``2**13 + 2**11 + 2**10 + 2**8 + 2**6 + 1``, so each output part
has twelve rows, six of ``a`` and six of ``b``: ``(u_re, u_im)`` for the real
part and ``(u_im, ~u_re)`` for the imaginary part. As in the general
multiplier, each operand enters with its sign bit inverted. The offset
``2**13 + 11585 (n - 2**W)`` modulo ``2**(W+15)`` takes back the offsets of
the rows and adds the rounding half and 11,585 for each of the ``n`` carries
of ``t``, which is ``c`` for the real part and ``c + 1`` for the imaginary
part. An unscaled word enters step 2 as the pair ``2**14 u`` and
``2**13 + 2**14 c``. Step 3 is the one of the general multiplier with a carry
of one bit. The unit bench below holds the results to the general formula,
including the clip of ``-x_re`` at ``x_re = -2**(W-1)``.

Twiddle table
^^^^^^^^^^^^^

Software loads the 512 words of the ``W_2048`` quarter table through the
register block while the datapath is stopped. Word ``m`` holds
``W_2048 ** (512 + m) = -sin(2 pi m/2048) - j cos(2 pi m/2048)`` with both
parts in Q1.15, rounded half up (``floor(32768 v + 1/2)``), the real part in
bits 15:0 and the imaginary part in bits 31:16. ``model.fft.twiddle_table()``
gives the words. Every scaled value lies at least 5.8 x 10\ :sup:`-4` LSB away
from a rounding boundary, so any libm rounds them alike.

.. list-table::
   :header-rows: 1

   * - word
     - twiddle
     - value
   * - 0
     - ``W ** 512 = -j``
     - ``0x8000_0000``
   * - 1
     - ``W ** 513``
     - ``0x8000_FF9B``
   * - 256
     - ``W ** 768``
     - ``0xA57E_A57E``
   * - 511
     - ``W ** 1023``
     - ``0xFF9B_8000``

The later tables are ``fft_twiddle_rom``, which ``python3 -m model.fft rom``
writes and which has the same two-step read latency as the macro. Any 512
words are a legal table: the model takes the table as an argument, and the
bench also runs with random words.

Memory schedule
^^^^^^^^^^^^^^^

Each delay memory is written and read in every step. The write address counts
from 0 after reset through the delay and the read address runs 3 ahead of it,
so a word fed in step n is written in step n + 1, read in step n + D - 2 and
used from the wrapper's ``rdata1`` register in step n + D. Port 0 is never at
the address of port 1. Stage 1 keeps addresses 0 to 511 in
``u_delay1_lower`` and 512 to 1,023 in ``u_delay1_upper``, so each half is
written for 512 steps and then rests for 512. The word of the bank that was
read is selected into a register of its own, so that the butterfly adders
start from a flop, and the reads of stage 1 therefore run 4 ahead: read in
step n + D - 3, in ``rdata1`` in step n + D - 1 and in the selected register
in step n + D. Stages 4 and 5 use the low 128 and 64 words of their macros.

The twiddle table is read in every step on port 1, at word ``m`` of the
exponent of the sample that reaches the multiplier three steps later. Port 0
belongs to the register block.

.. list-table::
   :header-rows: 1

   * - memory
     - port 0
     - port 1
   * - ``u_fft.u_delay1_lower``, ``u_delay1_upper``
     - write in 512 of every 1,024 steps
     - read in 512 of every 1,024 steps, 4 ahead
   * - ``u_fft.u_delay2`` to ``u_delay5``
     - write in every step
     - read in every step, 3 ahead
   * - ``u_fft.u_twiddle``
     - register block on ``hclk``
     - read in every step
   * - ``u_reorder.u_bank0``, ``u_bank1``
     - bins 0 to 1,023, a write every other step
     - 1,024 reads a sweep
   * - ``u_reorder.u_bank2``, ``u_bank3``
     - bins 1,024 to 2,047, a write every other step
     - 1,023 reads a sweep

Reorder
^^^^^^^

Output position ``t = 2u + h`` (``h`` is 0 or 1) carries bin
``bitrev11(t)``, which lies in the lower half (bins 0 to 1,023) for even ``t``
and in the upper half for odd ``t``, so the writes alternate between the
halves. The lower half is a space
of 1,024 locations in banks 0 and 1 and the upper half one in banks 2 and 3,
each with bit 9 of the location as the bank and bits 8:0 as the word. Bin
``b`` of the lower half and bin ``1024 + b`` of the upper half live at

.. list-table::
   :header-rows: 1

   * - sweep parity
     - lower half, bin b
     - upper half, bin 1,024 + b
   * - 0
     - ``b``
     - ``b``
   * - 1
     - ``bitrev10(b)``
     - ``~bitrev10(b)``

and the parity changes with every sweep. The reorder counts steps ``r`` from
the step in which it writes position 0 of a sweep, one step after the FFT
output, because its input is registered. It writes position ``t`` in step
``t``, reads bin k of the lower half in step 2,047 + k for k = 0 to 1,023, and
reads bin 2,048 - k of the upper half in the same step for k = 1 to 1,023.
Bin 1,024 is never read, and bin 0 is its own partner, taken from the lower
read.

The next sweep writes each half in place. Lower write ``u`` of the next sweep
comes in step 2,048 + 2u and goes to the location that read ``u`` emptied in
step 2,047 + u, and upper write ``u`` comes in step 2,049 + 2u and goes to the
location of the upper read in step 2,048 + u. A write therefore trails the
read of its location by u + 1 steps, and the read in the same step is at
position 2u + 1 of the read order, never u, so port 0 never writes the word
that port 1 reads. Written out, the lower map of the next sweep is the old map
taken at ``bitrev10(b)`` and the upper map the old one at
``~bitrev10(b)``, which gives the table above after one sweep and the identity
after two.

The example starts at the last write of a sweep of parity 0 and gives, for
the steps ``r`` of the next sweep (parity 1), the write and both reads as
bin and location. A row holds at most one write and one read of the same
half, and their locations always differ.

.. list-table::
   :header-rows: 1

   * - ``r``
     - write, parity 1
     - lower read, parity 0
     - upper read, parity 0
   * - 2,047 (old sweep)
     - bin 2,047 at upper 1,023 (parity 0)
     - bin 0 at 0
     -
   * - 0
     - bin 0 at lower 0
     - bin 1 at 1
     - bin 2,047 at 1,023
   * - 1
     - bin 1,024 at upper 1,023
     - bin 2 at 2
     - bin 2,046 at 1,022
   * - 2
     - bin 512 at lower 1
     - bin 3 at 3
     - bin 2,045 at 1,021
   * - 3
     - bin 1,536 at upper 1,022
     - bin 4 at 4
     - bin 2,044 at 1,020
   * - 4
     - bin 256 at lower 2
     - bin 5 at 5
     - bin 2,043 at 1,019
   * - 1,021
     - bin 1,534 at upper 513
     - bin 1,022 at 1,022
     - bin 1,026 at 2
   * - 1,022
     - bin 1,022 at lower 511
     - bin 1,023 at 1,023
     - bin 1,025 at 1
   * - 1,023
     - bin 2,046 at upper 512
     -
     -

One sweep later the sweep of parity 1 is read while one of parity 0 is
written:

.. list-table::
   :header-rows: 1

   * - ``r``
     - write, parity 0
     - lower read, parity 1
     - upper read, parity 1
   * - 2,047 (old sweep)
     - bin 2,047 at upper 0 (parity 1)
     - bin 0 at 0
     -
   * - 0
     - bin 0 at lower 0
     - bin 1 at 512
     - bin 2,047 at 0
   * - 1
     - bin 1,024 at upper 0
     - bin 2 at 256
     - bin 2,046 at 512
   * - 2
     - bin 512 at lower 512
     - bin 3 at 768
     - bin 2,045 at 256
   * - 3
     - bin 1,536 at upper 512
     - bin 4 at 128
     - bin 2,044 at 768

The write at ``r = 1`` lands on upper location 0, which the upper read left in
step 0, and the write at ``r = 2`` on lower location 512, which the lower read
left in step 0.

A read issued in step ``r`` is in the bank's ``rdata1`` register in step
``r + 2``, and the pair registers take it at the end of that step, so pair k
is on the outputs in the cycle of step 2,050 + k. The reorder issues reads
only for sweeps that came with ``fft_valid`` and writes only those sweeps.

Pair timing
^^^^^^^^^^^

The FFT output of a frame starts ``p`` steps into the next frame, so pair k of
frame f is on the outputs during position ``p + 3 + k`` of frame f + 2, and
the edge that clears ``pair_valid`` ends position ``p + 1,026``. With ``p`` =
26 the pairs fill positions 29 to 1,052. The stream is 1,024 consecutive
cycles inside one frame, and so never meets a gap, when

``2 <= p <= 1021``

The upper bound keeps the clearing edge in the frame. The lower bound comes
from the tags: the FFT moves a frame's tag to its output register at the start
of its output frame, one step before output position 0, and it must already
hold the tag that it took at the next frame's ``first``. An assertion in
``fft2048`` holds the bound. Between the pair streams of two frames lie at
least 1,024 idle cycles.

Frames, tags and gaps
^^^^^^^^^^^^^^^^^^^^^

The FFT takes ``tag`` with ``first`` and holds two tags, that of the frame at
its input and that of the frame before, whose bins leave next. Its output
frame carries the tag of the frame before, and ``out_valid`` is high when that
frame entered after the last reset. The
reorder takes both with ``out_first`` and passes them to the pairs when it
starts to read the sweep. Flush frames are frames like any other here: their
bins and pairs come out with the tag 00.

Frames must be contiguous in steps: every ``first`` comes exactly 2,048 steps
after the one before. The FFT counters never look at ``first``, because the
frame position is the step count since the reset, and the reorder restarts
its counters with every ``out_first``. A gap between frames stops
both units, so a frame's bins can leave on both sides of a gap and the last
``p`` bins of a frame, and its pairs, wait for the next frame.

A reset of the sample domain clears the counters, the tags and the valid
flags at once. Sweeps in flight are lost: the output frame that begins in the
first frame after the reset has ``out_valid`` low, and the reorder neither
writes nor reads it. The first frame after the reset comes out as after power
up. The memories keep their words, and the twiddle table, which only
software writes, stays loaded. A fabric reset alone does not touch either
unit.

Verification
^^^^^^^^^^^^

``tb/units/fft_tb.sv`` drives both units together, with the kit's macro and
clock gate models, from the files that ``tb/units/fft_cases.py`` writes into
the build folder, and checks bit for bit every FFT output that the reorder
takes (bin 1,024 included, which no pair carries) against
``model.fft.fft2048`` and every pair against ``model.fft.reorder_pairs``. It loads the table over
port 0 and reads it back, then sends 14 frames: random full-scale data, four
clipped tones that together saturate both parts of every multiplier in both
directions (the generator fails if one is missed), random full-scale corner
values, impulses, small values, a reset in mid-frame followed by a frame in
the first cycle after it, and flush frames. Gaps of 50, 37, 1, 3 and 2,500
idle cycles separate some of the frames. Twelve output frames begin, two of
them cut by the reset or the end of the run, and ten sweeps of pairs come out. The
bench also fails on a pair in a cycle without ``advance``, on a stream that is
not 1,024 cycles in a row, on ``out_first`` off frame position 26 or
``pair_first`` off position 29, on an unknown control output, on a bank
write in the output frame that begins after a reset, and on any number of
bank reads other than 1,024 and 1,023 for each half a sweep, and the wrapper
assertion is on throughout.

``tb/units/fft_multiplier_tb.sv`` drives ``fft_twiddle_multiplier`` alone, for
32-point blocks, with a new sample and a new table word in every step, and
checks 39,996 products bit for bit against ``model.fft.complex_product`` of
the sample and the word turned by ``model.fft.rotated_twiddle``, from the
vectors that ``tb/units/fft_multiplier_cases.py`` writes. A third of the
sample and table parts are drawn from the two ends of their range, the
values next to them, and -1, 0 and 1, and the generator fails unless both
output parts clip in both directions. The
bench was seen to fail on six faults put into a copy of the RTL: a wrong
offset constant, a wrong carry-out test and a wrong saturation bound in step
3, a wrong sign for one product, a wrong ``two`` decode and a missing
correction bit.

``tb/units/fft_eighth_tb.sv`` drives ``fft_multiplier_eighth`` alone with a
new word in every step and checks 40,000 products bit for bit against
``model.fft.complex_product`` of the sample and the ``W_8`` twiddle of its
position, from the vectors of ``tb/units/fft_eighth_cases.py``. The words at
the positions with ``n3 k2 = 1`` are the samples turned as ``(im, ~re)``, as
stage 10 sends them. Half of the parts are drawn from the ends of the range,
the values next to them, and -1, 0 and 1, and the generator fails unless
both parts clip in both directions for ``e`` = 1 and 3 and the imaginary part
clips from above for ``e`` = 2. At W = 14 the bench was seen to fail on
seven faults put into a copy of the RTL: a missing carry in the offset of a
turned word, a missing carry of an unscaled turned word, a wrong shift of one
row, a wrong sign bit of an inverted operand, a wrong carry-out test in step
3, a scale that ignores ``k1``, and the split of step 2 one bit low. The unit
bench, also at W = 14, was seen to fail on five faults in the butterflies and
the stage 1 memory: a missing carry in the imaginary sum, the wrong carry in
the imaginary difference, a turned word sent without its inversion, the turn
in the wrong quarter, and stage 1 reads only 3 steps ahead of the writes.

``make -f tb/units/fft.mk`` runs the float tests, checks that
``rtl/fft_twiddle_rom.sv`` matches the model, runs the multiplier and ``W_8``
benches for every W from 12 to 16, and runs the unit bench in the simulator
for every W from 12 to 16 with the default table and for W of 16 with a
random table.
