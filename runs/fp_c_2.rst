fp-c-2: the free slots corner to corner, one in each half of the grid
=====================================================================

``fp-c-1`` left the lower half of the grid almost free of overflow and the
upper half full: rows R3 and R4 had no free slot, and the combiner spread along
channel C3. This run moves spectrum A from row R3 to row R2 of column E2, so
the free slot of E2 moves to row R3. Everything else is as in ``fp-c-1``
(commit ``5a3487d``; outline, widths and pitch are derived in
`fp_c_1.rst <fp_c_1.rst>`__).

.. list-table::
   :header-rows: 1

   * - row
     - W (32x512)
     - W2 (32x256)
     - E2 (32x256)
     - E (32x512)
   * - R4
     - ``u_fft.u_twiddle``, FS
     - ``u_fft.u_delay3``, N
     - ``u_segment_buffer.u_spectrum_b``, FS
     - ``u_reorder.u_bank3``, FS
   * - R3
     - ``u_fft.u_delay2``, N
     - ``u_fft.u_delay4``, N
     - free
     - ``u_reorder.u_bank2``, FS
   * - R2
     - ``u_fft.u_delay1_upper``, N
     - free
     - ``u_segment_buffer.u_spectrum_a``, N
     - ``u_reorder.u_bank1``, N
   * - R1
     - ``u_fft.u_delay1_lower``, N
     - ``u_fft.u_delay5``, N
     - ``u_estimator.u_state``, FS
     - ``u_reorder.u_bank0``, N

The two free slots now touch at a corner across the gap between W2 and E2,
and every inner channel has a free slot beside it. Spectrum A reads into C2 and
spectrum B into C3, so the free slot of E2 (479.78 x 651.3 um between their
halos) lies between the two read faces and is the combiner's place. The
W2 slot (479.78 x 672 um) takes the FFT tail with the fourth twiddle
multiplier, and the estimator stands between it and the combiner.

Result
------

The first route left 11,251 tracks over the adjusted capacity on 8,027 gcell
edges, all with free tracks, 2.5% of the die above 100% and 134% at the
tightest gcell, near (1,394, 1,946) um, in the gap between W2 and E2 beside row
R4. After repair and antenna diodes it ended at 11,198 tracks on 7,921 edges
(``tools/logs/fp_c_global_route.txt``).

.. list-table::
   :header-rows: 1

   * -
     - ``fp-c-0``, first cut
     - ``fp-c-1``
     - ``fp-c-2``
   * - die um
     - 2,750 x 2,115
     - 2,700 x 2,068
     - 2,700 x 2,068
   * - start utilization (``make check-floorplan``)
     - 50.9%
     - 57.6% of 1.669 mm\ :sup:`2`
     - 57.4% of 1.672 mm\ :sup:`2`
   * - tracks over the adjusted capacity, first route / end
     - 30,765 / 30,304 (region sum)
     - 19,130 / 20,599
     - 11,251 / 11,198
   * - share of the die above 100%, tightest gcell
     - 5.9%, 146%
     - 4.2%, 136%
     - 2.5%, 134%
   * - gcell edges short of free tracks at the end
     - 3
     - 0
     - 0
   * - total wire length m
     - 7.43
     - 6.63
     - 6.57
   * - setup WNS after the clock tree, slow corner ns
     - not kept
     - not kept
     - +0.322
   * - setup WNS at global routing, slow corner ns
     - -3.532
     - -1.489
     - -0.174 (clk_sample), -0.971 (recovery)
   * - hold WNS at global routing, fast corner ns
     - 0.040
     - 0.103
     - 0.073

A second run of the same commit gave the same placement, byte for byte, and
the same figures.

Overflow left after global routing, in tracks, by region
(`fp_c_2_congestion.png <fp_c_2_congestion.png>`__, drawn by
``flow/overflow_regions.py``: orange to red by overflow per gcell, dark red
above 150% of capacity):

.. code-block:: text

           west      W  gW-W2     W2 gW2-E2     E2  gE2-E      E   east
    C4        0    283     36    270      3     58      0     14      0
    R4        0     12    210    295    413      8    807      0     48
    C3       92    936     70   1257     24      0     51    666     15
    R3        9      0      6     33     40      2     12      0      0
    C2       87   1361      0     64     99     25     15    329      0
    R2      101      0      0     15     37     13   1090      0      0
    C1       85    533      0      2      3     21    121    538      0
    R1        4      0      0      0      0      9    443      0      0
    overflow 10665 tracks on 5649 congested gcells

Of the 10,665 tracks, 7,294 are horizontal (channels) and 3,371 vertical
(gaps and strips), against 12,793 and 17,511 in ``fp-c-0``: the gaps gained
most, since every inner channel now has a free slot beside it through which
wires pass between the macro rows.

The placement (`fp_c_2_units.png <fp_c_2_units.png>`__, drawn by
``flow/unit_map.py``; combiner purple, estimator red, FFT green, resampler
blue, IFFT A yellow, IFFT B olive, reorder and unpack orange) has the combiner
in its slot (its real and imaginary halves 132 um rms from their centre, against
270 um in the first cut), the FFT tail in the W2 slot and the estimator's power
products beside both.

What limits it
--------------

Counting the nets of the global route's guides that cross the hottest places
shows that most of the remaining overflow is the own wiring of units that
spread along a channel or a gap, not traffic between units:

.. list-table::
   :header-rows: 1

   * - place
     - nets across
     - mostly
   * - C3 under W2
     - 271
     - estimator solver (107) and the combiner's weight queue (67), each its own
   * - C2 under W
     - 136
     - fourth twiddle multiplier and its table
   * - C3 under W
     - 165
     - first twiddle multiplier and the twiddle table's read data
   * - gap E2 to E beside R4
     - 181
     - output FIFO (72), bank 3's write bus
   * - gap E2 to E beside R1
     - 140
     - IFFT A (81), bank 0's write bus

The banks' shared write bus still has to reach channels C0, C1, C3 and C4 of
column E, so the gap beside the banks carries it over the whole height.

Note added after the run: C0 is the first cut's name for the channel below
row R1. This grid has no C0, because row R1 stands on the core's south edge.
The write face of bank 0 looks at the die edge, and the router takes its
wires round the macro's south face, partly in the margin outside the core
(the floorplan document, Macro grid). The banded floorplan of release 1.1
(``fp-d-7``) puts a band of three rows between that face and the core's edge.

Timing: the clock tree stage met setup by 0.322 ns and hold by 0.165 ns. At
global routing two register paths inside the weight queue miss by 0.174 ns,
and the recovery check of ``u_reset_sync.stage2`` into ``u_ifft_b`` misses by
0.971 ns: the reset synchronizer stands in the south-west corner beside the
``scan_mode`` pin, and its net crosses the die to IFFT B through a chain of
33 repair buffers. That is a matter of the reset tree, not of the
floorplan, and was not pursued here.

How steady it is
----------------

The placer decides which unit takes which free slot. With the same floorplan
and two other placement draws (``fp-c-5``, ``fp-c-8``) global routing read
16,247 and 12,630 tracks at the first route: in the first of them the estimator
took the combiner's slot. Moving 30 um of strip or gap (``fp-c-3``,
``fp-c-4``) had a like effect. Every one of these runs stayed well under the
first cut, which routes today. See
`fp_c_3.rst <fp_c_3.rst>`__ and `fp_c_5.rst <fp_c_5.rst>`__.

Floorplan check: ``make check-floorplan`` on this run's placement passed but
for the east pin band, which expected the pins in C2 beside the plan's
column E. Commit ``42bcb92`` lets the band be whichever channel of column E
holds the middle of the output bus; with it the check passes all 189 items on
this floorplan, placed again by make with the default draw (a placement
identical to this run's, byte for byte). Its region table still carries the
plan's names (``gap W2 to M and band M`` and so on) for what are here the
columns E2 and E.

The spare pool's check (``flow/check_spares.tcl``, which ``make spares`` runs
on the routed database) run on the same placed database counts 109 groups and
1,203 cells, 1.54% of the cell area, and no site farther than 131.6 um from a
group, within its limits of 1.3% to 1.8% and 150 um.

Not checked: no detailed routing and no sign-off; the spare pool's figures are
at placement, before the buffers of the later stages. The floorplan document
was not updated for this grid.

The three attempts at the locked outline
----------------------------------------

The outline runs had shown that the plan's grid, shrunk evenly to the area
limit, does not route. Three attempts then looked for a layout at a locked
outline of about 5.58 mm\ :sup:`2`, each judged at global routing. The
router reports the tracks over 115% of what detailed routing can fill only
where more than about 5% of the die is above 100%, and the overflow over the
adjusted capacity is summed by region from its last congestion report.
Attempt A is summed up in the record of ``fp-a-6``, and attempt B
(``fp-b-1`` to ``fp-b-18``) has records of its own and is not in the table.

.. list-table::
   :header-rows: 1

   * - run
     - outline and grid
     - overflow over the adjusted capacity at the end, tracks
     - tracks over 115%, gcell edges short, at the end
     - share of the die above 100%, tightest gcell
     - setup WNS at global routing ns
   * - ``fp-a-0`` (first cut)
     - 2,750 x 2,115, plan's grid, full supply grid
     - 30,304
     - 4,322, 3
     - 6%, 145%
     - -3.532
   * - ``fp-a-1``
     - 2,720.5 x 2,052, plan's grid, straps in gaps, strips and slots
     - 20,379
     - 4,272, 15
     - 6%, 152%
     - -1.116
   * - ``fp-a-6``
     - as ``fp-a-1``, with a strap pair in each column's middle
     - 25,716
     - 6,168, 5
     - not recorded
     - -2.477
   * - ``fp-a-8``
     - as ``fp-a-6``, met3 and met4 adjustments 0.10 and 0.05
     - 20,937 (other capacity)
     - 6,243, 1
     - not recorded
     - -1.049
   * - ``fp-c-2``
     - 2,700 x 2,068, attempt C's grid, full supply grid
     - 10,665
     - below the router's warning, 0
     - 2.5%, 134%
     - -0.174, recovery -0.971
   * - ``fp-c-5``, ``fp-c-8``
     - as ``fp-c-2``, placement seeds 2 and 3
     - 16,177, 11,825
     - below the router's warning, 2 and 0
     - 3.7%, 168%; 2.1%, 139%
     - -1.305, recovery -2.139; -0.929, recovery -0.780
   * - ``int-1``
     - as ``fp-c-2``, on the flow of commit ``52d27fb``
     - 12,751 (router's total)
     - below the router's warning, 0
     - 2.6%, 138%
     - +0.198

The fp-c records were made on a flow branched at commit ``edacc76``, without
the per-corner wire values, the slew and load margins and the extraction of
the flow that ``int-1`` ran, so their timing is not comparable with that of
``int-1``.

Attempt C needs neither a thinned supply grid nor changed layer adjustments.
It was taken because every one of its runs kept well under the first cut,
which routes clean, and because ``int-1`` took this grid through detailed
routing, the ECO stage and the antenna stage with 0 router violations. No
run of attempt A went past global routing. The weak points of C are the
share that the placement draw decides (which unit takes which free slot) and
the reset recovery path, which missed at global routing in all three draws
of this floorplan (``fp-c-2``, ``fp-c-5``, ``fp-c-8``).

