fp-a-0: the first cut to global routing, for the wire demand
============================================================

This run builds the first cut (2,750 x 2,115 um, start 50.9%) with the
scripts of commit ``edacc76``, which are those of ``route-5``, to global
routing (``make grt THREADS=4`` in the fp-a worktree, synthesis copied from
the same commit). It gives the placement that the wire-demand tables of the
floorplan document are measured on, and an overflow map made the same way as
those of the attempts at the locked outline.

After the repair of its stage, global routing left 4,322 tracks over 115%
and 3 gcell edges short of free tracks (0.6 tracks per crowded gcell).
Demand passed what detailed routing can fill on 6% of the die and peaked at
145% near (1393.8, 952.2) um. The router rated the die as likely to close.

The first global route read 4,043 tracks over 115% and no short edge, and
the repair after it added the rest. Overflow over the adjusted capacity
by region (``flow/overflow_map.py``), 12,793 tracks horizontal and 17,511
vertical:

.. code-block:: text

           west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
    C4        0     11      0      2      0    206     17    301      0
    R4        0      0    980    151   1536     89   1779    132      6
    C3        0    147     34     26    197   3407    117    377      2
    R3        7      0   1061    366   2795    153     41    133      3
    C2      155   2853     36    933    133   1288    140    839    263
    R2      818     23    918     90    992     52   2998    102   2409
    C1        7    359      0      0     18    749      5     30     15
    R1        0      0      0      0      1      0      0      0      0
    C0        2      0      0      0      0      0      0      0      0

In the overflow picture a macro is grey, and a gcell goes from yellow to red
with its overflow (red at 12 tracks and more).

.. image:: fp_a_0_overflow.png

.. image:: fp_a_0_layout.png

Timing at global routing, slow corner for setup and fast for hold:

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS ns
     - setup TNS ns
     - hold WNS ns
   * - clk_sample
     - -3.532 (18 endpoints)
     - -5.079
     - +0.040
   * - hclk
     - +1.908
     - 0
     - +0.156

The worst path runs inside ``u_combiner.u_weight_queue`` (operand register to
product register) and the next ones are 0.3 ns and less. This run was not
taken further, so whether detailed routing and the ECO stage recover it was
not checked here.
