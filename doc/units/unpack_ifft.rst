Unpack, window and inverse FFT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FFT carries channel a as the real part and channel b as the imaginary
part of one complex signal, so its bins are ``Z = A + jB``. The reorder hands
us each bin ``Z[k]`` of the lower half together with its partner
``Z[N-k]``, and ``unpack`` separates the two channel spectra from the pair and
windows them. Two identical ``ifft32`` instances then turn every 32-bin
segment of each channel into its local spectrum. Both units take one bin a
cycle, never stall and have a fixed latency, so a sweep leaves them as 1,024
consecutive words, just as it came in.

Unpack and window
^^^^^^^^^^^^^^^^^

With ``z = Z[k]`` and ``y = Z[(2048 - k) mod 2048]`` the unpack first forms
four exact sums of ``W + 1`` bits.

.. list-table::
   :header-rows: 1

   * - output
     - sum ``s``
     - can overflow
   * - ``a_re``
     - ``z_re + y_re``
     - no
   * - ``a_im``
     - ``z_im - y_im``
     - yes
   * - ``b_re``
     - ``z_im + y_im``
     - no
   * - ``b_im``
     - ``y_re - z_re``
     - yes

These are twice ``X_a = (Z[k] + conj(Z[N-k]))/2`` and
``X_b = (Z[k] - conj(Z[N-k]))/2j``. Each sum is multiplied by the window
coefficient of its position ``m = k[4:0]`` and rounded once, and the shift by
16 also takes care of the division by two:

``out = (s * c[m] + 2**15) >> 16``

The window is the periodic Hann window ``0.5 - 0.5 cos(2 pi m / 32)``, held as
an unsigned Q15 constant table ``c[m] = round(32768 * w[m])``. It is
symmetric (``c[32 - m] = c[m]``), so the first half gives all of it.

.. list-table::
   :header-rows: 1

   * - ``m``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - ``c[m]``
     - 0
     - 315
     - 1,247
     - 2,761
     - 4,799
     - 7,282
     - 10,114
     - 13,188
     - 16,384
   * - ``m``
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     -
   * - ``c[m]``
     - 19,580
     - 22,654
     - 25,486
     - 27,969
     - 30,007
     - 31,521
     - 32,453
     - 32,768
     -

Note that ``c[0] = 0``, so the first bin of every segment leaves the unpack as
zero, bin 0 included. Only ``c[16]`` equals one and only a difference can
reach ``2**W - 1``. The one overflow is therefore ``a_im`` or ``b_im`` at
``m = 16`` with a full-scale difference, which would round up to
``2**(W-1)``. Those two outputs saturate to ``2**(W-1) - 1``. The sums and the
lower bound cannot overflow, and they have no limit logic.

Each product uses a three-stage multiplier (``scaled_product``). Its first
stage multiplies by the low and the high byte of the coefficient, the second
adds the two products below and above bit 16 apart, and the third adds the
carry and saturates. With the stage that forms the sums in front of it the
latency is 4 cycles from a pair on the inputs to its bin on the ``bin_*``
outputs, which are registers. The sums are formed straight from ``z_*`` and
``y_*``, so the reorder must drive them from registers.

The window position restarts at ``pair_first``. ``bin_valid``, ``bin_first``,
``bin_last`` and ``bin_tag`` are the pair signals delayed by the same 4
cycles. As for the pairs, ``bin_first``, ``bin_last`` and ``bin_tag`` are
meaningful only while ``bin_valid`` is high.

Inverse FFT
^^^^^^^^^^^

Each ``ifft32`` is a radix-2\ :sup:`2` single-path delay feedback pipeline
with five butterfly stages and two twiddle stages. A butterfly takes the word
that waited in its delay line and the word arriving ``span`` cycles later. It
sends ``(a + b)/2`` on at once and puts ``(a - b)/2`` into the delay line,
which sends it on during the next ``span`` cycles. The delay lines hold 31
words of flip-flops in all. The transform is the inverse DFT with the fixed
scale of one half per stage:

``x[n] = (1/32) * sum over m of X[m] * exp(+j 2 pi m n / 32)``

In the table, ``p`` is the position of a word in its segment at the input of
the stage, counted from 0 at the first word of the segment.

.. list-table::
   :header-rows: 1

   * - stage
     - span
     - ``b`` taken as ``j * b`` when
     - input width
     - output width
     - results that saturate
   * - butterfly 1
     - 16
     - never
     - ``W``
     - ``W``
     - differences, upwards
   * - butterfly 2
     - 8
     - ``p[4]``
     - ``W``
     - ``W``
     - differences, upwards
   * - twiddle 32
     -
     -
     - ``W``
     - ``W + 1``
     - none
   * - butterfly 3
     - 4
     - never
     - ``W + 1``
     - ``W``
     - all, both ways
   * - butterfly 4
     - 2
     - ``p[2]``
     - ``W``
     - ``W``
     - differences and the rotated ``a_re - b_im``, upwards
   * - twiddle 8
     -
     -
     - ``W``
     - ``W + 1``
     - none
   * - butterfly 5
     - 1
     - ``p[1]``
     - ``W + 1``
     - ``W``
     - all, both ways

A butterfly output is ``sat((v + 1) >> 1)`` of the exact sum or difference
``v``, saturated to ``W`` bits. Multiplying ``b`` by ``j`` is exact, because it
only swaps the parts and changes which one is subtracted. With ``W``-bit
inputs a result can only overflow upwards, by one LSB, and only where it
subtracts. In butterfly 2 even that cannot happen for the rotated sum
``a_re - b_im``, because its ``b`` is a difference from butterfly 1, which
never reaches ``-2**(W-1)``. The last column lists exactly the cases that can
occur, and only those have limit logic.

Twiddle 32 multiplies the word at position ``p`` by ``exp(+j 2 pi e / 32)``
with ``e = p[2:0] * (p[4] + 2 p[3])``, so ``e`` runs from 0 to 21. The cosine
``C`` and the sine ``S`` are signed Q15 constants of 17 bits,
``round(32768 cos)`` and ``round(32768 sin)``, which include exactly 1 at
``e = 0`` and ``j`` at ``e = 8``. Each output part is one rounded sum of exact
products, ``(x_re C - x_im S + 2**14) >> 15`` and
``(x_re S + x_im C + 2**14) >> 15``. We form them from three real products,
``C (x_re + x_im)``, ``x_re (S - C)`` and ``x_im (S + C)``, which give the same
sums with a quarter fewer partial products. The magnitude stays below
``1.42 * 2**(W-1)``, so the ``W + 1`` bit output needs no saturation. The
stage takes 5 cycles: the operand sum and the table, the byte products, the
sums of each part, the split sum around the rounding point and the carry.

Twiddle 8 multiplies the words with ``p[0]`` and ``p[2]`` set by
``(1 + j)/sqrt(2)``. It forms ``u = x_re - x_im`` and ``v = x_re + x_im`` and
rounds ``(u * 46341 + 2**15) >> 16`` and the same for ``v``, where 46,341 is
``round(65536/sqrt(2))``. Other words pass as a product with 65,536. The rest
of the 8-point twiddle, the factor ``j`` for words with ``p[0]`` and ``p[1]``
set, is applied by butterfly 5. The stage takes 4 cycles.

The words of a segment leave in bit-reversed order, so word ``p`` carries the
natural index ``bitrev5(p)`` and the order is 0, 16, 8, 24, 4 and so on.
Round half up biases every stage by a quarter LSB on average, which leaves a
mean offset of about half an LSB on the outputs. The float reference test of
the model holds the error against an exact inverse FFT to 3 LSB.

Timing and control
^^^^^^^^^^^^^^^^^^

The latency from a bin on ``in_re`` and ``in_im`` to the word in the same
stream position on ``out_re`` and ``out_im`` is 45 cycles. That is the delay
lines (31), a register after each butterfly (5), twiddle 32 (5) and
twiddle 8 (4). A sweep whose ``in_first`` is in cycle ``t`` has its first
output word in cycle ``t + 45`` and its last in cycle ``t + 1068``.
``u_ifft_b`` is built and fed like ``u_ifft_a``, so it stays in step with it,
and the control outputs of ``u_ifft_a`` become the ``spec_*`` stream.

.. list-table::
   :header-rows: 1

   * - output
     - value
   * - ``out_valid``
     - high for the 1,024 words of each sweep
   * - ``out_index``
     - ``bitrev5(p)``, with ``p`` the word count in the segment
   * - ``out_segment``
     - segment number, 0 to 31
   * - ``out_segment_last``
     - ``p = 31``, low while ``out_valid`` is low
   * - ``out_sweep_first``, ``out_sweep_last``
     - first and last of the 1,024 words, low while ``out_valid`` is low
   * - ``out_tag``
     - ``in_tag`` taken with ``in_first``

``out_index``, ``out_segment`` and ``out_tag`` are meaningful only while
``out_valid`` is high.

A position counter steers the stages. It restarts at ``in_first`` and counts
on in every clocked cycle, so that the last segment is pushed out of the delay
lines after the input stops. A restart must not cut into a sweep that is still
in the pipeline. ``in_first`` may therefore come directly after the previous
``in_last``, when the counter is at 0 anyway, or once ``out_valid`` has
fallen, which takes 45 idle cycles. The reorder leaves at least 1,024.
Assertions in ``ifft32`` check this rule and the input framing (whole sweeps,
no gaps, ``in_last`` on a segment boundary). A countdown from ``in_first``
starts the output framing of each sweep, and the output tag is held apart
from the input tag, so back-to-back sweeps are framed correctly.

Clock gating
^^^^^^^^^^^^

Each unit instance has its own ``clock_gate``, with ``scan_en`` as test
enable. The unpack clock runs while ``pair_valid`` or any of its four
pipeline valid bits is high, which includes the edge that clears
``bin_valid``. An ``ifft32`` clock runs while ``in_valid`` or ``out_valid`` is
high. A sweep is 1,024 words long and the latency only 45 cycles, so
``out_valid`` rises before ``in_valid`` falls and the clock covers the whole
tail and the edge that clears ``out_valid``. Neither unit is stopped while it
owes words, and neither keeps state across the idle gap that the next sweep
needs.

Verification
^^^^^^^^^^^^

``make -f tb/units/unpack_ifft.mk`` runs the float reference test of the model
(``model/test_unpack_ifft.py``) and the two unit testbenches for ``W`` = 12,
14 and 16 in the simulator (``WIDTHS`` selects others). The vectors come from
``tb/units/unpack_ifft_vectors.py``, which writes them into ``build/unpack``.
Each bench compares every output word with the model and checks the control
outputs, the latency, the idle clock after the last sweep and, for
``ifft32``, that both instances stay in step.

.. list-table::
   :header-rows: 1

   * - bench
     - sweeps
     - gaps before the sweeps (cycles)
   * - ``unpack_tb``
     - random, full-scale corners, every difference at full scale, small,
       random
     - 5, 1,024, 0, 37, 1,024
   * - ``ifft32_tb``
     - unpacked random bins, random, full-scale corners, one tone per
       segment, random, saturation
     - 5, 1,024, 0, 45, 1,024, 0

Idle cycles carry random values on every input but the valid. The saturation
sweep is found by a short search in the generator so that every case in the
last column of the stage table saturates on both channels. The generator fails
if a case is missed or if a case that the table rules out ever saturates.
