fp-c-3 and fp-c-4: gap and strip widths of the fp-c-2 grid
===========================================================

Both runs keep the slots of ``fp-c-2`` and move room across the die where its
overflow map asked for it. Neither helped, and both were taken back
(commits ``756c6c7`` and ``2059f6c``, reverted in ``4fe41cb`` and
``9ee8239``).

.. list-table::
   :header-rows: 1

   * -
     - ``fp-c-2``
     - ``fp-c-3``
     - ``fp-c-4``
   * - west strip, gaps W-W2 / W2-E2 / E2-E, east strip um
     - 94, 60 / 60 / 60, 59.96
     - 94, 60 / 60 / 90, 29.96
     - 124, 60 / 60 / 60, 29.96
   * - reason
     -
     - 2,350 tracks of vertical overflow in the gap beside the banks, 63 in
       the east strip
     - 3,300 tracks of horizontal overflow in the channels of column W and
       the west strip, 63 in the east strip
   * - start utilization
     - 57.4%
     - 57.5% of 1.666 mm\ :sup:`2`
     - 57.4% of 1.672 mm\ :sup:`2`
   * - tracks over the adjusted capacity, first route / end
     - 11,251 / 11,198
     - 16,202 / 16,208
     - 15,162 / 14,055
   * - share of the die above 100%, tightest gcell
     - 2.5%, 134%
     - 3.2%, 127%
     - 2.6%, 138%
   * - gcell edges short of free tracks at the end
     - 0
     - 0
     - 0
   * - setup WNS at global routing ns
     - -0.174, recovery -0.971
     - +0.236
     - -2.371 (combiner, 67 endpoints)
   * - hold WNS ns
     - 0.073
     - 0.035
     - 0.061

Overflow by region at the end of global routing, ``fp-c-3`` then ``fp-c-4``:

.. code-block:: text

           west      W  gW-W2     W2 gW2-E2     E2  gE2-E      E   east
    C4        0     37     29    150      0      0      6    102      0
    R4        1      1     86    353    731     20   1619      0     19
    C3       35    862      6   1400     37     28    298   4600      3
    R3       29      0      2     12     26      1     31      0      3
    C2       79   2537      1     10      5      0      0    332      6
    R2      126      0      1      1      3      1      0      0      2
    C1       62    953      0      0      0      2     14    769      0
    R1        0      0      0      0      0      2      3      0      0
    overflow 15436 tracks on 6081 congested gcells

           west      W  gW-W2     W2 gW2-E2     E2  gE2-E      E   east
    C4        0    319     12      8      6     11     15     44      0
    R4        0      0     94    189   1074     74   2257      0     20
    C3        5   1263     81    750      1    169    316   1968     10
    R3        3     28   2644     25      0     21     96      0      0
    C2        4     73     10     46     20      2     13    104      0
    R2       15      0      0      4      9      0    430      0      0
    C1       22    190      1      0      0      1      2    344      0
    R1        0      0     24      0      2      1    131      0      0
    overflow 12951 tracks on 5515 congested gcells

In ``fp-c-3`` the gap beside the banks eased at rows R1 and R2 as meant, but
IFFT B took the free slot of E2 and the combiner moved into channel C3 of the
banks' column, whose own wiring then gave 4,600 tracks there, all horizontal
(238 of the 314 nets that the route guides take across C3 under the
banks are the combiner's own).
In ``fp-c-4`` the channels of column W eased (C1 533 to 190, C2 1,361 to 73),
but again IFFT B and the estimator shared the E2 slot, the combiner went up
into C3 and C4, and the gap beside rows R3 and R4 overflowed instead. Its
setup misses are the combiner's own products, stretched along C3.

So a change of 30 um anywhere moved the big units between the two free slots,
and that swing (3,000 to 5,000 tracks) is larger than what the width itself
gained. The widths of ``fp-c-2`` stay.

Not checked: no detailed routing. The placements of both runs are kept in the
build folder only.
