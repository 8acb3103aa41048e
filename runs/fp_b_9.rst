fp-b-9: the east pins moved into channel C2 beside column E
===========================================================

In ``fp-b-7`` the east pins were centred on C2 as it stands under a 32x512
macro (1,010.4 um), but column E holds 32x256 macros, which stand 19.04 um
lower, so C2 beside column E runs from 966.8 to 1,073.0 um and the two lowest
pins fell below it. ``flow/pins.tcl`` now centres them on C2 beside column E
(1,019.9 um), 9.5 um higher; nothing else changed.

Result
------

Global routing failed after the timing repair of its stage. The first round
left 3,061 tracks over 115% and 7 gcell edges short of free tracks (0.5
tracks per crowded gcell), with demand above what detailed routing can fill
on 6% of the die and a peak of 165% near (110.4, 552.0) um, and the router
rated the die as likely to close. After the repair it left 6,038 tracks and
583 short edges (0.8 tracks per crowded gcell), with 7% of the die above and
a peak of 200% near (1393.8, 1145.4) um. The router then rated the die as
not likely to close and stopped with ``GRT-0232`` (routing congestion too
high).

.. list-table::
   :header-rows: 1

   * - 
     - ``fp-b-7``
     - ``fp-b-9``
   * - overflow summed over gcells, first round
     - 22,223
     - 25,745
   * - buffers of the timing repair at global route
     - 102
     - 3,061
   * - overflow summed over gcells, after repair
     - 21,970
     - 31,382

The first round came out 16% worse than ``fp-b-7``. The placement had
changed throughout, as in ``fp-b-8``: IFFT B in the free slot of column W2,
IFFT A stretched along C3 and C4. Here the stretched IFFT A missed timing
at global route, and the repair of the stage inserted 3,061 buffers (with
13,643 cells resized) against 102 in ``fp-b-7``, which filled the gap W2 to M
and C3 of column E. Overflow by region after repair, in tracks:

.. code-block:: text

         west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
  C4        0     16      0      0      0      5     26    177      0
  R4        2      0    844     91      1      0    234    750      1
  C3       77    733     75    448     51   1252    179   2828      7
  R3       56      8   1336     49   3264    197   4253    159     59
  C2      198   2171      1    162     98   4392     34    262      0
  R2      783     24    280      2    827     28    482      3      2
  C1      219   1685      2      0      0   1612     10      2      0
  R1       82      0      0      0      0      0      0      0      0
  C0        5    181      0      0     73    583      0      0      0

So the margin of this floorplan is thin: a pin shift of 9.5 um turned a pass
into a failure by way of the placer's draw and the repair after it.

Not checked: no timing report at global route (the stage stopped).
