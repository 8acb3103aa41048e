fp-a-4: the outline of fp-a-3 with the full grid, for comparison
================================================================

To tell the effect of the straps from that of the placement, this run
repeats ``fp-a-3`` with the full grid of the first cut (``POST_PDN_TCL``
left out). Its placement puts as many nets across each row and column as
that of ``fp-a-3`` (975 across R2 against 986, 833 across column W2 against
860), so the runs differ in the grid alone. It stands in for ``outline-1``
with today's scripts, and its map is close to that of ``outline-1``.

Global routing failed. Demand passed what detailed routing can fill on 6% of
the die, with a peak of 158% near (1393.8, 800.4) um and 1.0 tracks per
crowded gcell, and the 900 nets that must cross the edge of the area from
(1400.7, 869.4) to (2608.2, 1366.2) um found only 675 tracks across it at
these settings. The router rated the die as not likely to close and stopped
with ``GRT-0116``.

.. list-table::
   :header-rows: 1

   * - first global route
     - ``fp-a-4``, full grid
     - ``fp-a-3``, straps from the budget
   * - tracks over 115%, gcell edges short
     - 7,242, 399
     - 4,755, 0
   * - overflow H / V tracks
     - 13,427 / 20,141
     - 8,810 / 15,582
   * - router's resource met2 / met3 / met4
     - 354,228 / 352,574 / 334,894
     - 387,474 / 396,854 / 390,602

The router sees 9% more met2, 13% more met3 and 17% more met4 with the
trimmed grid, and met1 the same. Overflow by region after the first route:

.. code-block:: text

           west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
    C4        0    352     14     13      6      1      0      3      0
    R4        0      0   2738     17   2368    104      0      9      0
    C3        1   2831      8     30     21    484     15     58      0
    R3        0      0     29     13    708     19   2894    292      1
    C2        6    188     31     57    112   1904    417   1197    120
    R2       24      8   1122     14   1766     89   3480     14   4472
    C1      211   4747     21     35      6    192      4     19      3
    R1       13      0      7      2      0      0      3      0      0
    C0       12    243      0      0      0      0      0      0      0

.. image:: fp_a_4_overflow.png

.. image:: fp_a_4_layout.png

Nothing after global routing was run.
