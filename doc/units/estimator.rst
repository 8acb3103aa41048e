Estimator
~~~~~~~~~

The estimator turns each segment's local spectra into the two Jones weights
and the phase reference that the combiner applies to that segment. While a
segment's 32 words stream in, it sums the segment's powers and cross-power
onto the kept part of their stored averages, which it reads from
``u_state`` during the same segment. The new averages are registered five
cycles after the segment's last word. They are written back, and the column
of the coherency matrix with the larger diagonal is normalized into the
weights. A second normalization turns the inner product of the previous
segment's applied weights with this segment's column into the phase
reference. Every step runs at a fixed cycle after the segment's last word,
so the weights leave 19 cycles and the reference 28 cycles after it. One
pool of four multipliers serves both normalizations and the reference chain.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - 1 each
     - in
     - sample clock, the block's sample-domain reset, test enable of the
       unit's clock gate
   * - ``avg_shift``
     - 4
     - in
     - averaging weight 2\ :sup:`-avg_shift`, taken with the first word of
       each sweep; values above 8 act as 8
   * - ``spec_*``, ``a_re`` to ``b_im``
     - as in the stream table
     - in
     - local spectra from the inverse FFTs; only words of sweeps with
       ``spec_tag[0]`` set are taken
   * - ``weights_*``, ``w_a_re`` to ``w_b_im``
     - as in the stream table
     - out
     - one pulse a segment, 19 cycles after its ``spec_segment_last`` cycle
   * - ``reference_*``, ``ref_re``, ``ref_im``
     - as in the stream table
     - out
     - one pulse a segment, 28 cycles after its ``spec_segment_last`` cycle

``spec_index`` is not used, since sums do not depend on the order of the
words, and ``spec_sweep_last`` is only checked by an assertion. The unit
counts the words of a segment itself and relies on the stream rules: 32
words back to back, ``spec_segment_last`` on the 32nd, and
``spec_sweep_first`` on the first word of segment 0. Assertions in the RTL
hold these rules in every simulation.

Sums and stored averages
^^^^^^^^^^^^^^^^^^^^^^^^

For a segment with words ``a`` and ``b`` the unit forms

``P_aa = sum |a|^2``, ``P_bb = sum |b|^2``, ``C_ab = sum a * conj(b)``

exactly. With ``W``-bit samples a sum needs at most ``2W + 6`` bits. Each
average keeps 8 more fraction bits, so a stored average ``S`` of
``A = <P_aa>``, ``B = <P_bb>``, ``Re C`` or ``Im C`` is a signed integer of
``2W + 14`` bits (46 bits at ``W = 16``) in units of 2\ :sup:`-8` of a sum.
With ``k = avg_shift`` the update is

``S_new = S - round(S / 2**k) + P * 2**(8 - k)``, with ``round(x) = floor(x + 1/2)``

which is exact apart from the one rounding, keeps the average unbiased, and
leaves a dead band of at most 2\ :sup:`k-1` units of ``S`` for a segment
that goes quiet. ``k = 0`` replaces the average with the new sums. A sweep
with the seed tag writes ``P * 2**8`` without reading the memory, so the
memory is never read before it is written. The bench checks that rule on
every read.

The RTL adds the shift into the word's terms. Each quantity has two squares
or products (``a_re^2`` and ``a_im^2`` for ``P_aa``, ``a_re b_re`` and
``a_im b_im`` for ``Re C``, ``a_im b_re`` and ``-a_re b_im`` for ``Im C``).
The first stage forms each of them as a carry-save pair of ``2W + 1`` bits,
with no carry running along the word: the squares from the bit products
``x_i x_j``, the products from radix-4 digits of one operand, and the minus
sign of ``Im C`` by inverting those digits. The second stage adds the two
pairs, and the third shifts the sum left by ``8 - k`` (by 8 in a seed sweep).
The samples are registered twice at the input, once for the squares and once
for the products, so that each bit drives about 20 gates instead of 40. The
kept part ``S - round(S / 2**k)`` is formed as ``S + ~(S >>> k) + ~S[k-1]``
in two halves and added to the running sums at one word of the segment. The
lower half of ``S >>> k`` uses no bit of ``S`` above bit 30, so it is taken
from the low word of ``S`` in the cycle that word arrives, a cycle ahead of
the sum. Each running sum is kept in a lower and an upper half of ``W + 7``
bits, and the upper half follows the lower one a cycle later with the
carries.

.. list-table:: ``u_state`` words, address ``{segment[4:0], quantity[1:0], half}``
   :header-rows: 1

   * - quantity
     - average
     - half 0
     - half 1
   * - 0
     - ``A``
     - bits 31:0
     - bits ``2W+13``:32, sign-extended
   * - 1
     - ``B``
     - bits 31:0
     - bits ``2W+13``:32, sign-extended
   * - 2
     - ``Re C``
     - bits 31:0
     - bits ``2W+13``:32, sign-extended
   * - 3
     - ``Im C``
     - bits 31:0
     - bits ``2W+13``:32, sign-extended

The eight words of a segment are read in this order in cycles 15 to 22 after
the cycle of the segment's first word, and the kept parts join the sums at
the segment's words 15, 17, 19 and 21. The new averages are written in cycles
6 to 13 after its last word. Port 0 therefore reads and writes in separate
cycles whatever the gap between segments or sweeps is, and an assertion
holds that. Port 1 is not used.

Weights
^^^^^^^

With the averages ``A``, ``B`` and ``C``, the weights are the normalized
column with the larger diagonal:

``(A, C) / sqrt(A^2 + |C|^2)`` when ``A >= B``, else ``(conj(C), B) / sqrt(|C|^2 + B^2)``

The conjugate matters. For ``a = 1`` and ``b = 2j`` we get ``C = -2j``,
``A = 1`` and ``B = 4``, so the second form gives ``(2j, 4) / sqrt(20)`` and
the combined ``y = w_a a + w_b b`` has ``|y| = 10 / sqrt(20) = 2.24``. The
column ``(C, B)`` would give ``|y| = 1.34``, because the two channels then
partly cancel. The bench drives this case (scaled by 2\ :sup:`W-4`) and
checks ``|y|`` as well as the bits.

The column is first normalized by one common shift that puts the leading
one of ``max(A, B)`` at bit 15. The diagonal becomes ``D'`` in
[2\ :sup:`15`, 2\ :sup:`16`), and ``Re C`` and ``Im C`` become 17-bit
``C're`` and ``C'im``, truncated by the shift and saturated to -65,536 and
65,535. Saturation is reached only by a stored state with
``|C| > max(A, B)``, which only rounding can make, and the bench loads such
states into the memory to cover it. When ``A = B = 0`` the weights are zero.

The shared normalizer then scales a vector ``v`` of up to three 17-bit
components whose largest magnitude has its leading one at bit 15:

#. ``n2 = sum (v_i^2 >> 12)``, which lies in [2\ :sup:`18`, 2\ :sup:`22`).
#. ``e = 1`` when ``n2 >= 2**20``, and ``m = n2 >> 2e``, so that ``m`` lies
   in [2\ :sup:`18`, 2\ :sup:`20`).
#. ``m`` selects one of 128 segments of a table, 64 for each octave, and
   ``Y = (slope * delta + level * 2**15) >> 16`` interpolates
   ``2**15 / sqrt(m / 2**20)``. For ``m >= 2**19`` the index is
   ``{1, m[18:13]}`` and ``delta = m[12:0]``, else ``{0, m[17:12]}`` and
   ``delta = {m[11:0], 0}``. ``Y`` lies in [2\ :sup:`15`, 2\ :sup:`16`)
   and is within 1.38 LSB of the exact value for every ``m``.
#. Each component becomes ``(v_i * Y + 2**(15 + e)) >> (16 + e)``,
   saturated to plus or minus 32,767.

For the weights ``v = (D', C're, C'im)``, and the results ``(d, c_re, c_im)``
are mapped as ``w_a = d``, ``w_b = c_re + j c_im`` when ``A >= B``, else
``w_a = c_re - j c_im``, ``w_b = d``.

The table's 128 pairs of ``level`` and ``slope`` are listed below. They are
fitted by the model (``model/estimator_table.py`` writes
``rtl/estimator_rsqrt_table.sv``, the model's copy and this table), and the
model test checks that all three are current.

.. table of level and slope, generated by model/estimator_table.py

.. list-table:: level and slope of segment index + column
   :header-rows: 1
   :stub-columns: 1

   * - index
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0
     - 131071, -4047
     - 130060, -3959
     - 129071, -3870
     - 128104, -3784
     - 127158, -3699
     - 126234, -3622
     - 125329, -3545
     - 124443, -3469
   * - 8
     - 123576, -3399
     - 122727, -3331
     - 121895, -3264
     - 121079, -3196
     - 120280, -3135
     - 119497, -3077
     - 118728, -3016
     - 117974, -2958
   * - 16
     - 117235, -2906
     - 116509, -2852
     - 115796, -2798
     - 115097, -2752
     - 114409, -2699
     - 113734, -2652
     - 113071, -2606
     - 112420, -2565
   * - 24
     - 111779, -2519
     - 111149, -2476
     - 110530, -2436
     - 109921, -2396
     - 109322, -2357
     - 108733, -2321
     - 108153, -2284
     - 107582, -2247
   * - 32
     - 107020, -2212
     - 106467, -2178
     - 105923, -2147
     - 105386, -2112
     - 104858, -2081
     - 104338, -2052
     - 103825, -2021
     - 103320, -1993
   * - 40
     - 102822, -1964
     - 102331, -1935
     - 101847, -1905
     - 101370, -1881
     - 100900, -1856
     - 100436, -1830
     - 99979, -1808
     - 99527, -1781
   * - 48
     - 99082, -1759
     - 98643, -1737
     - 98209, -1713
     - 97781, -1690
     - 97359, -1670
     - 96942, -1649
     - 96530, -1626
     - 96124, -1608
   * - 56
     - 95722, -1585
     - 95326, -1567
     - 94934, -1545
     - 94548, -1530
     - 94166, -1512
     - 93788, -1489
     - 93415, -1473
     - 93047, -1458
   * - 64
     - 92682, -2864
     - 91966, -2797
     - 91267, -2735
     - 90583, -2674
     - 89915, -2617
     - 89261, -2560
     - 88621, -2505
     - 87995, -2454
   * - 72
     - 87382, -2405
     - 86781, -2353
     - 86193, -2308
     - 85616, -2259
     - 85051, -2216
     - 84497, -2173
     - 83954, -2134
     - 83421, -2094
   * - 80
     - 82898, -2055
     - 82385, -2019
     - 81881, -1982
     - 81386, -1945
     - 80900, -1910
     - 80423, -1878
     - 79954, -1845
     - 79493, -1812
   * - 88
     - 79040, -1782
     - 78595, -1753
     - 78157, -1723
     - 77726, -1694
     - 77303, -1669
     - 76886, -1641
     - 76476, -1615
     - 76072, -1588
   * - 96
     - 75675, -1564
     - 75284, -1540
     - 74899, -1517
     - 74520, -1496
     - 74146, -1471
     - 73778, -1450
     - 73416, -1431
     - 73059, -1411
   * - 104
     - 72706, -1388
     - 72359, -1365
     - 72017, -1349
     - 71680, -1331
     - 71347, -1310
     - 71019, -1293
     - 70696, -1278
     - 70377, -1262
   * - 112
     - 70062, -1244
     - 69751, -1226
     - 69445, -1213
     - 69142, -1196
     - 68843, -1179
     - 68548, -1164
     - 68257, -1149
     - 67970, -1136
   * - 120
     - 67686, -1121
     - 67406, -1108
     - 67129, -1094
     - 66856, -1083
     - 66586, -1070
     - 66319, -1057
     - 66055, -1043
     - 65794, -1030

.. end of the generated table

Phase reference
^^^^^^^^^^^^^^^

Segment 0 of every sweep gets ``ref_0 = 32767 + 0j``. For a later segment
``s`` the reference lines the applied weights up with those of the segment
before, ``W_(s-1) = ref_(s-1) * w_(s-1)``:

``ref_s = rho / |rho|``, ``rho = W_(s-1),a * conj(col_a) + W_(s-1),b * conj(col_b)``

where ``col`` is the unnormalized column ``(D', C')`` or ``(conj(C'), D')``,
since a positive scale does not move the phase. The unit forms
``W_(s-1)`` right after ``ref_(s-1)`` is known, rounded to 17 bits as
``((ref_re * w_re >> 10) - (ref_im * w_im >> 10) + 16) >> 5`` and likewise
for the imaginary part, so that the chain carries one inner product a
segment. With ``(U, V, Z) = (W_a, W_b, conj(C'))`` when ``A >= B`` and
``(W_b, W_a, C')`` otherwise, ``rho = U * D' + V * Z``, each of the six
products is taken of ``D'``, ``C're`` and ``C'im`` as they stand and
shifted ``>> 12``, and the conjugate's sign is applied to the shifted
product. For ``A >= B`` that gives
``rho_re = (U_re D' >> 12) + (V_re C're >> 12) + (V_im C'im >> 12)`` and
``rho_im = (U_im D' >> 12) + (V_im C're >> 12) - (V_re C'im >> 12)``.
``rho`` is normalized like the
column, by the leading one of its one's complement magnitudes, and passed
through the shared normalizer as ``v = (rho_re', rho_im', 0)``.

When ``rho`` is zero (both parts 0 or -1) the reference keeps its previous
value. That happens when neighbouring columns are orthogonal, for example a
segment with only channel a after one with only channel b, and for a
segment whose powers are both zero, where ``rho`` is forced to zero.

Cycle tables
^^^^^^^^^^^^

Cycles count from the cycle in which ``spec_segment_last`` of segment ``s``
is at the input. Multipliers M0 to M2 take the normalizer's vector
components as one operand, M3 takes scalars. Each of the four has three
register stages. The first recodes the vector component (or M3's first
operand) into radix-4 digits and reduces the rows by full adders to four, the
second adds the lower half of the product and the third the upper half, so
that the operand select in front of the first stage is followed by no carry
chain.

.. list-table:: weights path
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - last word at the inputs
   * - 1 to 3
     - input registers, then the squares and products as carry-save pairs
       (1), the sum of each quantity's two pairs (2) and the shift (3)
   * - 4, 5
     - lower and upper halves of the sums, new averages registered at the end
       of cycle 5
   * - 6
     - branch, common shift and saturation into ``(D', C're, C'im)``; the
       averages' write-back starts (cycles 6 to 13)
   * - 7
     - squares of the column on M0 to M2; the fade-hold level
   * - 10
     - ``n2``
   * - 11
     - ``e``, table segment and delta
   * - 12
     - interpolation on M3
   * - 15
     - column times ``Y`` on M0 to M2
   * - 18
     - rounding, saturation and mapping into the weight registers
   * - 19
     - ``weights_valid``; budget 20, one cycle to spare

.. list-table:: reference path
   :header-rows: 1

   * - cycle
     - step
   * - 6
     - column and branch as above
   * - 8, 9
     - products of ``rho`` on M0 to M2, three a cycle
   * - 11, 12
     - real and imaginary part of ``rho``
   * - 13
     - leading one of ``rho``
   * - 15
     - ``rho`` normalized into the vector
   * - 16
     - squares on M0, M1
   * - 19, 20
     - ``n2``, table segment and delta
   * - 21
     - interpolation on M3
   * - 24
     - vector times ``Y`` on M0, M1
   * - 27
     - rounding into the reference register through ``ref_update``
   * - 28
     - ``reference_valid``; budget 32, four cycles to spare
   * - 28 to 35
     - the eight products of ``W_s = ref_s * w_s`` on M3
   * - 32 to 38
     - the four parts of ``W_s``, needed by segment ``s + 1`` in its cycle 8
       (cycle 40 here)

Segments arrive every 32 cycles. The pool is busy in cycles 7, 8, 9, 15, 16
and 24 (M0 to M2) and 12, 21 and 28 to 35 (M3), which are all different
modulo 32, so consecutive segments never meet on a multiplier. The chain
``ref_(s-1)`` to ``ref_s`` takes exactly 32 cycles, with ``W_(s-1)`` ready
one cycle before it is used. The assertions ``weights_budget`` and
``reference_budget`` fail any simulation in which a segment's pulse comes
later than 20 or 32 cycles after its last word (unless a reset came in
between), and each was seen to fail on a copy of the RTL that was one cycle
late.

Precision
^^^^^^^^^

The model test (``model/test_estimator.py``) compares the model with a
floating-point version of the same algorithm on channels whose polarization
drifts slowly along the segments, in three runs of five sweeps at each
``SAMPLE_WIDTH`` with random averaging weights. It allows 2 LSB on every
weight part, 4 LSB (2\ :sup:`-15` rad each) on the reference's phase step
from one segment to the next, and 32 LSB on the reference itself after 31
steps. It prints its largest differences, which are 1.47, 2.14 and 18.01 LSB
for the committed seeds.
The phase error adds up along the chain because every step is rounded, but
only the step between neighbouring segments matters to the combined output.
Where neighbouring columns are almost orthogonal, ``|rho|`` is small and the
reference's phase follows the noise, in floating point as well.

Clock gate and reset
^^^^^^^^^^^^^^^^^^^^

The unit's clock gate ``u_clock_gate`` is enabled by a word of a valid sweep
at the input, by a word in the input registers, and by every step still
pending after a segment's last word (cycles 2 to 38 in the tables). The
clock therefore runs from the first word of a valid segment until 38 cycles
after the last word of the last one, through the write-back, both outputs
and the applied weights, and stops with every valid pulse low. The gate
never closes while the unit owes an output; the assertion ``gate_quiet``
holds that no valid output is high while the gate is closed. Invalid sweeps
do not open the gate.

``rst_n`` clears the input valid, the word counter, the step register, the
read tracking and the two output valids, and sets the sweep's averaging
weight to 4. Segments in flight are lost, and their outputs never come. The
memory content is never assumed: the first valid sweep after a reset carries
the seed tag and overwrites every average before any is read.

Fade-hold provisions
^^^^^^^^^^^^^^^^^^^^

The fade hold of the respin keeps the previous reference below a fixed floor
of the averaged cross-power. The base revision has the two pieces it needs
side by side in ``u_estimator.u_solver.u_reference``, both kept through
synthesis:

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - meaning
   * - ``ref_re``, ``ref_im``
     - register, 2 x 16
     - the phase reference; loads only when ``ref_update`` is high
   * - ``ref_update``
     - net, the module's input
     - the one enable of the reference register: high in cycle 27 of a
       segment that is segment 0 or has a nonzero ``rho``
   * - ``cross_level``
     - register, 8 bits
     - level of the segment's averaged cross-power, loaded in cycle 7 and
       held until cycle 39, so it belongs to the segment whose
       ``ref_update`` is decided in cycle 27

``cross_level`` is ``{p[5:0], m[1:0]}``, where ``p`` is the position of the
leading one of ``|Re C| OR |Im C|`` (one's complement magnitudes of the
stored averages) and ``m`` the two bits below it, or 0 when no bit is set.
It rises monotonically with the larger part of ``C`` in steps of a quarter
octave, so the fade hold is one compare of ``cross_level`` with a constant
and one AND gate in ``ref_update``. The respin's rule, which exempts segment
0, is given in the section 'Respin: fade hold'.

Verification and size
^^^^^^^^^^^^^^^^^^^^^

The unit bench (``tb/units/estimator_tb.sv``, run by
``tb/units/estimator.mk``) drives cases that ``tb/units/estimator_cases.py``
generates with the model and checks every weight, reference, segment number
and ``cross_level`` against it. Each case has 49 sweeps: a seed sweep, the
averaging weights 0, 1, 4, 8 and 12, an invalid sweep and a sweep tagged
seed but not valid, back-to-back sweeps, a reset in the middle of segment 13
followed by a seed sweep in the first cycle after it, and 34 sweeps at weight
1/2 in which one segment decays into its dead band (``A = B = 0``,
``Re C = -1``). ``avg_shift`` changes on every word except the first of a
sweep. Every sweep holds the conjugate case, a segment without cross-power,
one with channel b only (so ``rho`` is zero), a zero segment, equal channels,
full-scale words and 1-LSB words, and one sweep starts from two preloaded
out-of-bound states. The bench also checks that no output is unknown, that
the latencies stay within budget, and that the unit's clock stops between
sweeps.

.. list-table:: unit bench results, seeds 1 to 3 at each width
   :header-rows: 1

   * - ``SAMPLE_WIDTH``
     - segments checked
     - weights latency
     - reference latency
     - conjugate ``|y|``
   * - 12, 13, 14, 15, 16
     - 1,504 a run, all equal to the model
     - 19
     - 28
     - 2.236

The same cases at ``W = 12`` and ``W = 16`` also pass in the four-state
simulator (seed 1). Every assertion was seen to fail once on a broken copy of
the RTL or the stimulus. Before the datapath was restructured for timing,
every mutant of the RTL that was tried was caught by the bench, apart from
three that are equivalent on reachable values: a logical shift in the ``rho``
window, which only differs for ``|rho| >= 2**21``, zero instead of sign
extension in the unread upper bits of half 1, and loading ``cross_level`` one
cycle later, which the RTL now does. Of nine mutants tried on the
restructured parts at ``W = 14``, seven are caught. The two that survive
change the saturation of ``w_a_im`` for ``A < B``, which no input reaches:
with ``D'`` at least 2\ :sup:`15` and ``|C'|`` at most 65,536, no normalized
cross part exceeds 2/sqrt(5) of full scale, about 29,310.

The squares, the products and the pool multiplier are also checked on their
own by ``tb/units/estimator_arithmetic_tb.sv`` (target
``estimator-arithmetic`` of the same make file): every sample squared, about
200,000 random and corner pairs for the products and their negatives, and
200,000 pool products with extreme operands and addends of both signs. It
passes at every width from 12 to 16 and was seen to fail on a copy with
wrong sign constants.

Synthesized alone with the block's script and settings, the slow corner
library, a 9.09 ns clock, 0.27 ns of uncertainty and 5% derates, the unit
maps to 16,300 to 16,660 cells at ``W = 14`` and 17,870 to 17,950 at
``W = 16`` over five synthesis seeds, with 2,728 and 2,890 flip-flops, and
meets the clock by synthesis' own estimate of the layout in every run. In
the run at ``W = 16`` with seed 0 the squares and products take 4,010 of the
cells, the accumulators (with the sums and shifts of stages 2 and 3) 4,345
and the pool 4,204. The report with ideal clocks, before any repair, shows between
-0.50 and -0.98 ns as the worst slack over those runs. Its late paths are
carry chains (the sums of ``rho``, ``n2``, the accumulators and the kept
parts) that synthesis builds just fast enough for its estimate, and the ideal
figure of such a chain then lies a few tenths of a nanosecond below zero.
