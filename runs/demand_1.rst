demand-1: wire demand of channel C4 on the adopted grid
=======================================================

``flow/wire_demand.py`` measured the wire demand of the placement of
``route-7`` (release 1.0, placed DEF sha256 ``ab84ece8cfee9a0f``), with the
routed DEF of the same layout (final DEF sha256 ``2117f41dbd1f9c6a``), the
layer table of its global route and the router's adjustments of
``flow/global_route_setup.tcl``. No stage of the flow was run.
``flow/overflow_map.py`` gave the overflow of the same global route by
region.

Cause and fix
-------------

The script's tables in the floorplan document were for the first cut's grid,
with columns W, W2, M and E and a channel C0, so C4 of the adopted grid, the
thinnest channel at 29.84 um (19.84 um of rows), had not been measured. The
script now names the columns W, W2, E2 and E, finds the core from the DEF's
rows, and ends C4 at the core's north edge. Below row R1 there is only the
south edge, a sliver of core inside the halos, and the margins outside the
core are passages of their own. It also counts the vertical wires across
each channel, the room and the terminals of each channel, and, from a routed
DEF, the nets past each cut and in the margins.

Results
-------

.. list-table::
   :header-rows: 1

   * - C4 past the middle of column W
     - met1
     - met3
     - both
   * - tracks across the cut
     - 88
     - 44
     - 132
   * - after the supply shapes
     - 73
     - 29
     - 102
   * - after the router's adjustments
     - 36.5
     - 24.7
     - 61
   * - bits that must pass, from the placement
     -
     -
     - 137
   * - routed nets inside the core
     - 49
     - 35
     - 86 (2 more on met2)
   * - routed nets in the north margin
     - 45
     - 25
     - 70

The 137 bits give 2.2 bits per usable track, against 1.03 past W2, 0.72 past
E2 and 0.83 past E in C4, and at most 1.18 in C1 to C3 (C3 past E). Of the
156 routed nets past W's middle, 70 run in the 22.56 um margin above the
core, and the global route leaves 325 tracks over the adjusted capacity in
C4 and 584 in the margin over column W. Those 909 tracks over 52.4 um of
height are about as dense as the worst of C1 to C3, C3 over column E with
1,901 over 107.86 um. C4 holds 3,440 nets with a terminal in it
(10,471 cell pins, 188 pins of R4's north faces, 87 north ports), 526 of
which leave the channel. Its cells fill 0.70 of its 52,698 um\ :sup:`2` of
rows, against 0.66 to 0.68 in C1 to C3. So C4 has the room for its cells and
lacks the tracks for the wires of its west end, and the layout closes there
only by routing in the north margin. In the routed DEF 567 nets have wire
above y = 2,045.44 um (87 with a port) and 118 below y = 21.76 um (34 with a
port), against 638 and 117 in ``int-1``.

Not checked
-----------

The bits are the script's lower bound, and the routed counts take the nets
after the clock tree and repair, whose buffers split some nets. The tracks
after the supply shapes count only those free along the whole column, so
the router finds more met3 locally (35 nets on 29 such tracks). The overflow
uses the congestion report that ``make wire-demand`` reads. The 67 um that C4
would need to carry the bits past W inside the core is a linear estimate,
and no layout with a wider C4 was built. ``make wire-demand`` itself was not
run, because its prerequisite would build the flow in this checkout; the
script was run by hand on the release build's files.
