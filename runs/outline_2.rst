outline-2: 58% with wider gaps
==============================

``outline-1`` overflowed more vertically (19,476 tracks) than horizontally
(15,324), and much of the vertical overflow lay in the gaps between macro
columns, which carry the read addresses and the delay-line buses round the
macro ends. This run moved room from the channels to the gaps at the same
starting utilization:

.. list-table::
   :header-rows: 1

   * - 
     - ``outline-1``
     - ``outline-2``
   * - die um
     - 2,720.5 x 2,052
     - 2,753 x 2,030.5 (1.36:1)
   * - row pitch um, channels C1 to C3 um
     - 503.7, 87.16
     - 496.8 (72 x 6.9), 80.26
   * - gaps between columns um
     - 60
     - 70
   * - west strip, east strip um
     - 92, 82.20
     - 92, 84.86

The outline was laid out for 57.9%; the flow stopped at global routing before
the floorplan check ran, so the figure is the design value, not a
measurement. Timing met after the clock tree (clk_sample +0.339 ns).

Result
------

Global routing was far worse than in ``outline-1``. It left 13,739 tracks
over 115% and 2,523 gcell edges short of free tracks (1.3 tracks per crowded
gcell), and demand passed what detailed routing can fill on 9% of the die,
with a peak of 242% near (2166.6, 910.8) um. The 1,437 nets that must cross
the edge of the area from (0.0, 952.2) to (1580.1, 2030.5) um found only
1,095 tracks across it at these settings. The router rated the die as not
likely to close and stopped with ``GRT-0116``.

The lower channels cost more than the wider gaps gave: the nets between the
FFT in the west and the rest cross the macro rows only through the channels,
and the area above C1 in the west half could not take them.

Not checked: no layout past global routing, no floorplan check.
