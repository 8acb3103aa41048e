fp-a-6: the locked outline with the straps of the drop budget (attempt A)
=========================================================================

This is the configuration that attempt A leaves: the outline of ``fp-a-1``
(2,720.5 x 2,052 um, start 57.8%), the flow's layer adjustments, 10 um
halos, and ``flow/pdn_trim.tcl`` keeping one pair of met4 straps in each
strip and gap and in the middle of each macro column, and every fourth pair
over the empty slots of row R1: 65 of 831 straps. The middle pairs are new
against ``fp-a-3``, whose drop was higher than the budget's margin should
allow.

Global routing completed. The first route left 4,476 tracks over 115% and 1
gcell edge short, and the repair after it 6,168 tracks and 5 short edges.
The router rated the result as one that may close or stay open, depending
on the technology, and by its count four in five such dies made on sky130
closed.

Overflow over the adjusted capacity after the repair, 8,931 tracks
horizontal and 16,785 vertical:

.. code-block:: text

           west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
    C4        0     62     10      3      1      0      0      0      0
    R4        0      0   2595      3   1541     16      4      2      0
    C3        0   1541      7     17      5    251      8     21      0
    R3        0      0     16      4    340     11   2740    210      0
    C2        5     50     29     11     72   1575    560    593     56
    R2        2      8   1087      9   1908     84   2737     19   3497
    C1      125   3675      4     10      1     13      3      3      0
    R1       12      0      7      1      0      0      0      1      0
    C0       11    139      0      0      1      0      0      0      0

.. image:: fp_a_6_overflow.png

.. image:: fp_a_6_layout.png

Setup at the slow corner: clk_sample -2.477 ns (70 endpoints: 6 in
``u_unpack`` at -2.477 ns, 34 from the estimator's accumulators to its
solver at -1.849 ns, 17 in ``u_ifft_a`` at -0.149 ns), hclk +2.271 ns. Hold:
+0.097 and +0.172 ns. The worst paths run between units that the placer
spread across a macro row, and none of them was repaired past global
routing.

The floorplan check (``make check-floorplan``) reads a start of 57.8% of
1.658 mm\ :sup:`2` and passes all but two region starts: the west strip and
band E start at 60.1% against 60%, because the placer, with no regions to
follow, packs the resampler and the estimator a little tighter there.

Static drop (``make grid-drop``, the flow's power at default activity,
620 mW): 3.09% on VDD and 2.79% on VSS, both nets connected. Against the full
grid (1.14% at 561 mW, ``fp-a-0``) and sign-off's 0.39% there, this scales to
about 1.0% at sign-off's power.

The attempt in figures
----------------------

.. list-table::
   :header-rows: 1

   * - run
     - grid, adjustments
     - nets across R2
     - first route: over 115%, short
     - after repair: over 115%, short
     - setup WNS ns
   * - ``fp-a-0`` first cut
     - full, flow's
     - 1,063
     - 4,043, 0
     - 4,322, 3
     - -3.532
   * - ``outline-1``
     - full, flow's
     - not measured
     - not recorded
     - 6,635, 78, stopped
     - not reached
   * - ``fp-a-4``
     - full, flow's
     - 975
     - 7,242, 399, stopped
     - not reached
     - not reached
   * - ``fp-a-1``
     - gaps, strips, slots, flow's
     - 726
     - 3,018, 5
     - 4,272, 15
     - -1.116
   * - ``fp-a-2`` (other widths)
     - gaps, strips, slots, flow's
     - 1,206
     - 13,015, 837, stopped
     - not reached
     - not reached
   * - ``fp-a-3``
     - gaps, strips, slots, flow's
     - 986
     - 4,755, 0
     - 5,618, 2
     - -1.930
   * - ``fp-a-5``
     - as ``fp-a-3``, measured
     - 986
     - 5,171, 0
     - 6,340, 1
     - -1.274
   * - ``fp-a-6``
     - with column middles, flow's
     - 983
     - 4,476, 1
     - 6,168, 5
     - -2.477
   * - ``fp-a-7`` (``fp-a-6``, seed 2)
     - with column middles, flow's
     - 809
     - 5,831, 8
     - 6,656, 9
     - -2.526
   * - ``fp-a-8``
     - as ``fp-a-6``, measured on met3 and met4
     - 983
     - 4,967, 0
     - 6,243, 1
     - -1.049

Conclusion
----------

Thinning the straps to what the drop budget needs is a real gain at the
locked outline. On the same placement it takes the first global route from
7,242 tracks over 115% and 399 short gcell edges, which stops, to 4,755 and
none (``fp-a-4`` against ``fp-a-3``), and the router counts 9% to 17% more
track capacity on met2 to met4. At the outline of ``fp-a-1`` every placement
with the thinned grid finished global routing with 1 to 15 short edges, and
the best (``fp-a-1``) comes close to the first cut. The margin is thin,
though: after the repair of the global-route stage the runs leave 4,272 to
6,656 tracks over 115%, against 4,322 at the first cut, which routes clean.
The router rated four of these five dies as ones that may close or stay
open, depending on the technology, and ``fp-a-3`` as not likely to close.
``fp-a-8`` lowers the
adjustments of met3 and met4 alone to their measured shares on this
placement, which leaves one short edge and reads -1.049 ns of setup. What decides between them is the placement, not the grid: the
nets that the placer sends across a macro row (726 to 1,206 across R2) move
the figures more than any setting of this attempt. The measured layer
adjustments did not help (``fp-a-5``), and widening one channel and one gap
drew more cells into them (``fp-a-2``).

So the grid of this attempt should be kept under whatever placement the
other attempts settle, and it can't close the outline alone. The best
figure of this attempt is ``fp-a-1``, which fails the floorplan check's pin
band on the east edge and has no middle pairs, so ``fp-a-6`` with the met3
and met4 adjustments of ``fp-a-8`` is the configuration to build on. Detailed routing, the ECO stage and sign-off's
drop check were not run for any of these layouts.
