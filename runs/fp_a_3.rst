fp-a-3: the straps as derived, at the outline of fp-a-1
=======================================================

The outline of ``fp-a-1`` with two fixes: ``flow/pdn_trim.tcl`` keeps the
slot straps only over the empty slots of row R1 (30 of 831 straps kept) and
removes a met5 piece in channel C0 that the trim left without a strap below
it, and the east pins are centred on channel C2 beside column E
(``channel_c2`` = 1,019.9 um). The layer adjustments are the flow's.

Global routing completed. The first route left 4,755 tracks over 115% and no
gcell edge short, and the repair after it 5,618 tracks and 2 short edges.
The router rated the result as not likely to close.

Overflow over the adjusted capacity after the repair, 9,112 tracks
horizontal and 16,309 vertical:

.. code-block:: text

           west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
    C4        0    118      3      0      1      0      0      0      0
    R4        0      0   2114      1   1908     89      0     12      0
    C3        0   1815     16      3      7     95     18     81      0
    R3        1      0    144      2    402     19   2403    294      0
    C2       11     70     29     10    129   1520    378    694     80
    R2        4      0    782      5   1843     84   2652     12   3697
    C1      154   3398      5     18      1     96      6     11      5
    R1        7      0      3      1      0      0      3      1      0
    C0        7    159      0      0      0      0      0      0      0

.. image:: fp_a_3_overflow.png

.. image:: fp_a_3_layout.png

Setup at the slow corner: clk_sample -1.930 ns (60 endpoints, 53 from the
estimator's accumulators to its solver, 4 in ``u_ifft_b`` at -1.531 ns),
hclk +2.624 ns. Hold: +0.101 and +0.050 ns.

Static drop
-----------

``flow/grid_drop.tcl`` checks that every supply shape is connected and
computes the static drop with sources at the met5 strap ends, as sign-off
feeds the block, and with the flow's own power at its default activity.

.. list-table::
   :header-rows: 1

   * - run, grid
     - power mW
     - VDD drop
     - VSS drop
     - scaled to sign-off
   * - ``fp-a-0``, full grid, first cut
     - 561
     - 1.14%
     - 1.06%
     - 0.39% (``signoff-2``)
   * - ``fp-a-3``, straps in gaps and strips
     - 583
     - 4.95%
     - 4.25%
     - 1.6%

The last column scales by the drop per mW against that of the full grid and
by sign-off's 0.39% on it. Both nets are connected. The worst drop lies in
channel C0 under column M (x = 1,880 um), where the estimator's multipliers
draw two to three times the average current along rails 720 um between the
gap straps, and the gap straps near the middle of the die already sit 30 mV
low. The
budget of 3% holds, but by less than we want, so ``fp-a-6`` adds a pair of
straps in the middle of each column.

What limits routing: the gaps past R2 to R4 (gM-E past R2 and R3, gW-W2 and
gW2-M past R4), the east strip past R2 and channel C1 under column W. This
run differs from ``fp-a-1`` more than the trim explains: the placement puts
986 nets across row R2 against 726 there. Detailed routing was not run.
