Floorplan
---------

The block is laid out on a die of 2,700 x 2,068 um (5.58 mm\ :sup:`2`,
1.31:1), long along the data flow, which enters on the west edge and leaves on
the east edge. The 14 SRAM macros (3.42 mm\ :sup:`2`) stand in a grid of four
columns and four rows with two free slots, one in each half of the die. The
logic fills the free slots, the channels between the rows, the strips along
the west and east edges and the gaps between the columns. The scripts in
``flow/`` build the floorplan by query, from the macros' masters and instance
names and the ports' names. The pins are placed before the macros, so
``flow/pins.tcl`` takes the channel centres and the openings of the south
edge from ``flow/memory_grid.tcl``, the row tops, column edges and halo that
the macro placement also reads. ``flow/check_floorplan.tcl`` holds every
placed database to the rules of this section. Coordinates are in um from the
die origin at the south-west corner.

Release 1.2 builds the layout with the flow's defaults: the banded floorplan
with the band's rows kept (``FLOORPLAN = banded``, ``BAND_ROWS = kept``), the
big units placed by script (``UNIT_PLACEMENT = script``), soft blockages
45 um deep at the gap mouths (``GAP_MOUTH_DEPTH = 45``), the balanced clock
structure (``CLOCK_STRUCTURE = balanced``) and a buffer tree for the sample
reset. Its sign-off run is ``signoff-10``.

This grid is attempt C at the locked outline (runs ``fp-c-1`` to ``fp-c-8``),
built through detailed routing as ``int-1``. It was taken because every
placement draw of it stayed well under the overflow of the first cut, which
routes clean, and ``int-1`` routed it with no violation. The three attempts at
the locked outline are compared in the record of run ``fp-c-2`` (the free
slots corner to corner, one in each half of the grid).

Outline
~~~~~~~

The core keeps a margin of 20 um on the west, east and north sides, rounded
to the site grid of 0.46 x 2.72 um (20.04 to 22.56 um). On the south side the
banded floorplan brings it down to two rows, 5.44 um, for the band of rows in
front of row R1 (see South band), and release 1.0's edge floorplan
(``FLOORPLAN = edge``) kept 20 um there too. The core runs from x = 20.24 to
2,679.96 and from y = 5.44 (21.76 in the edge floorplan) to 2,045.44 um,
which makes it 2,659.72 x 2,040.00 um (5.426 mm\ :sup:`2`, 5.382 in the edge
floorplan). The table and the utilization below are those of the edge
floorplan. The band is under a soft blockage and adds almost no placeable
area (a sliver between the band and the taller halos), so the banded
floorplan starts at 57.3% of 1.676 mm\ :sup:`2` (``fp-d-7``).

.. list-table::
   :header-rows: 1

   * - area
     - mm\ :sup:`2`
   * - die
     - 5.584
   * - core
     - 5.382
   * - eight 32x512 macros (683.10 x 416.54 um)
     - 2.276
   * - six 32x256 macros (479.78 x 397.50 um)
     - 1.144
   * - macros with their 10 um halos, inside the core
     - 3.692
   * - soft blockages at the gap mouths (16 of 40 x 30 um)
     - 0.019
   * - placeable: core outside macros, halos and blockages
     - 1.672

The halos of row R1 reach 5.9 um (32x512) and 7.6 um (32x256) below the core
edge, so the macros with their halos inside the core take 0.016 mm\ :sup:`2`
less than the 3.707 mm\ :sup:`2` of the whole halos.

Utilization is counted as the synthesized cells after scan replacement,
without tap cells, plus the spare pool at 1.5% of their area, over the
placeable area. The outline at RTL freeze follows from 58%. The plan's 85,000
cells at 12.5 um\ :sup:`2` a cell would fill 64% of the placeable area, but
the synthesized cells are smaller. The floorplan database of ``int-1`` holds
84,332 logic cells, which take 0.960 mm\ :sup:`2` with the spare allowance,
and ``flow/check_floorplan.tcl`` reads a start of 57.4% of 1.672
mm\ :sup:`2` on its placement, inside the check's window of 57% to 58%. The
die is 5,583,600 um\ :sup:`2` against the limit of 5,585,000.

Macro grid
~~~~~~~~~~

The macros stand in four columns (W, W2, E2 and E from the west) and four rows
(R1 to R4 from the south). The data flows up column W and down column W2
through the FFT, whose tail stage sits in the free slot of W2. The reorder
banks stand in column E, and the two spectrum memories in column E2 with the
combiner in the free slot between them.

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
     - free: combiner
     - ``u_reorder.u_bank2``, FS
   * - R2
     - ``u_fft.u_delay1_upper``, N
     - free: FFT tail, estimator
     - ``u_segment_buffer.u_spectrum_a``, N
     - ``u_reorder.u_bank1``, N
   * - R1
     - ``u_fft.u_delay1_lower``, N
     - ``u_fft.u_delay5``, N
     - ``u_estimator.u_state``, FS
     - ``u_reorder.u_bank0``, N

The units named in the free slots are held there by their placement regions
(see Unit places). The two free slots touch at a corner across the gap
between W2 and E2, so every inner channel has a free slot beside it, through
which wires pass between the macro rows. The slot of W2 is 479.78 x
672.00 um between the macros and the slot of E2 479.78 x 651.30 um.

A macro is placed only as N or FS (R0 or MX in the database), never rotated,
because its data pins are met4 shapes meant for vertical access. In N, port
0's write data and mask lie on the south face and port 1's read data on the
north face. The orientations turn the faces as follows:

- Spectrum A (N) reads into C2 and spectrum B (FS) into C3, so both read
  faces look into the combiner's slot.
- The estimator state (FS) turns its only live port, port 0, north into C1,
  beside the free slot of W2.
- The twiddle table (FS) turns its AHB load and read-back north into C4,
  where the register block is, and reads south into C3.
- The reorder banks read into C1 (bank 0), C2 (banks 1 and 2) and C3
  (bank 3). Their shared write bus comes from FFT stage 11 and runs up the
  gap beside column E.

The write faces of row R1 (``u_fft.u_delay1_lower``, ``u_fft.u_delay5`` and
``u_reorder.u_bank0``, about 40 bits each) look at the south die edge, with
the south band in front of them. The router takes their wires round the
macros' south faces on met1 to met4, partly in the margin outside the core,
and above C4 it does the same in the north margin (117 nets below the core
and 638 above it in ``int-1``, pin nets included, and 118 and 567 in
``route-7``, see Wire demand). The chip's own routing must therefore keep
out of the block's margin on the south and north edges.

The top edge of every macro lies 0.8 um above a multiple of 6.9 um, as the
design review asks (finding R15): columns of these macros with their top
edges a few um higher above that grid are known to overflow in routing. The
rows are 524.4 um apart (76 x 6.9 um).

.. list-table::
   :header-rows: 1

   * - row
     - top edge of the 32x512 macros um
     - top edge of the 32x256 macros um
   * - R4
     - 2,015.6 (292 x 6.9 + 0.8)
     - 2,015.6
   * - R3
     - 1,491.2 (216 x 6.9 + 0.8)
     - 1,491.2
   * - R2
     - 966.8 (140 x 6.9 + 0.8)
     - 966.8
   * - R1
     - 442.4 (64 x 6.9 + 0.8)
     - 421.7 (61 x 6.9 + 0.8)

In rows R2 to R4 the 32x256 macros, 19.04 um shorter than the 32x512 ones,
are aligned by their top edges, so the channel below them is 19.04 um
taller. In row R1 they stand 20.7 um (3 x 6.9 um) lower, so that both types
stand inside their halos on the edge floorplan's core edge: the 32x512 macros
4.10 um and the 32x256 macros 2.44 um above it. The columns start at
x = 114.24 (W), 857.34 (W2), 1,397.12 (E2) and 1,936.90 um (E), from a 94 um
west strip and 60 um between columns. ``flow/check_floorplan.tcl`` passed the
top edges of all 14 macros on the placement of ``int-1``.

Every macro has a 10 um halo. The macro placer of the flow also soft-blocks
the macros and some strips beside them, the west strip beside
``u_fft.u_delay1_lower`` among them, where the resampler belongs, so
``flow/channel_blockages.tcl`` removes those blockages and keeps the halos.

Channel widths
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - channel
     - where
     - width um
     - rows outside the halos um
   * - C1, C2, C3
     - between rows, under a 32x512 macro
     - 107.86
     - 87.86
   * - C3 in column W2
     - between delay lines 4 and 3, under a 32x256 macro
     - 126.90
     - 106.90
   * - C1 in column E2
     - between the estimator state and spectrum A
     - 147.60
     - 127.60
   * - C4
     - R4 to the north edge of the core
     - 29.84
     - 19.84
   * - west strip
     - west edge of the core to column W
     - 94.00
     - 84.00
   * - gaps W-W2, W2-E2, E2-E
     - between columns
     - 60.00
     - 40.00
   * - east strip
     - column E to the east edge of the core
     - 59.96
     - 49.96

The channels beside a free slot (C1 and C2 of W2, C2 and C3 of E2) are part
of it. The widths follow from the locked outline and the macro sizes
(``fp-c-1``):

- Across, the macros take 2 x 683.10 + 2 x 479.78 = 2,325.76 um of the
  core's 2,659.72 um. The three gaps stay at 60 um, as the kit's notes advise
  between SRAMs, which leaves 153.96 um for the strips. The west strip gets
  94 um, whose 84 um of rows hold 0.17 mm\ :sup:`2`, about what the resampler
  needs at 58%. The east strip keeps 59.96 um for the banks' read address
  pins on their east faces and the output pins.
- Up, the four rows of 32x512 macros take 4 x 416.54 = 1,666.16 um. The row
  pitch stays at the first cut's 524.4 um, so C1 to C3 keep 107.86 um. The
  first cut's wire demand stands near one bit per usable track both past
  the rows and past the columns (``fp-a-0``), so neither the channels nor
  the gaps can give room to the other, and ``outline-2`` showed that the
  channels can't give up height. Row R1 stands on the edge floorplan's core
  edge, and C4 takes what is left:
  4.10 + 1,666.16 + 3 x 107.86 + 29.84 = 2,023.68 um. Its 19.84 um of rows
  hold the register block (about 9,000 um\ :sup:`2` of cells), which spreads
  along C4 over columns W and W2.

``fp-c-3`` and ``fp-c-4`` moved 30 um into the gap beside the banks or into
the west strip, and each lost more to a swing of the big units between the
free slots than the width gained, so the widths above stay. C4 is the
thinnest channel. Its rows hold cells as densely as the other channels, but
over column W it is short of tracks (see Wire demand).

The first cut, its wire demand and its overflow are recorded in run
``fp-a-0`` (the first cut to global routing, for the wire demand). The
outline runs, which shrank the first cut to the area limit and failed global
routing, are recorded in runs ``outline-1`` to ``outline-3``, and the last of
them (58% with the channels of the first cut) sets them side by side.

The gaps between macros that stand side by side carry one 32-bit bus per
delay line round the macro ends, with a register at each end. To keep room
for those wires where they turn out of a gap into a channel,
``flow/channel_blockages.tcl`` puts a soft blockage over the ends of each gap
(40 um wide between the halos, 16 in all on this grid). The blockages are
``GAP_MOUTH_DEPTH`` deep, which is 45 um (30 um in releases 1.0 and 1.1 and
in the area table above). The global placer keeps cells out of them, and repair may still put buffers
there. At 30 um the second placement draw stopped in global routing on
congestion at the south mouth of gap W-W2 beside R3 (``fp-d-8``), where it
had let in the FFT's twiddle ROM (``mouth-1``), and at 45 um it routes
(``fp-e-6``). At 60 um it routed too, but the start density of columns W and
W2 with their gap and slot rose to 60.2%, over the floorplan's 60%.

South band
~~~~~~~~~~

With the core's south edge at 21.76 um, as in the edge floorplan, the write
faces of row R1 stand 2.44 to 4.10 um above it, inside their halos, so no
cell can stand in front of them. The repair and antenna cells of those pins
then land outside the macro's span (147 um away for
``u_fft.u_delay5/din0[2]`` in ``clk-12``).

The banded floorplan brings the core's south edge down to 5.44 um, two site
rows above the die edge, and leaves every macro where it was. The halos of row
R1 end at y = 14.20 um (32x256) and 15.86 um (32x512), so three whole rows, y
= 5.44 to 13.60 um, stand between the core edge and the halos, across the
whole core. That is what fits: a fourth row would leave a single row's height
(2.72 um) between the core and the die edge, where the south pins and their
wires stand, and moving row R1 up would take a 6.9 um step from C1.

The flow's tap step drops every row piece of an area under about 14 um tall,
and the band is 8.16 um, which leaves band rows only in the strips and gaps.
``BAND_ROWS = kept`` (``flow/band_rows.tcl``, after the tap step) therefore
puts back the 12 row pieces under the macros of row R1, with 350 taps on the
pattern of the pieces beside them: 27.6 um apart in a row, offset by 13.8 um
from row to row, and 13.8 um apart in the bottom row. The floorplan check
measures the band's height between the core edge and the halos, not its
rows. Release 1.1's layout, which lacked those rows, and the antenna miss it
led to are recorded in run ``signoff-9`` (make signoff with the balanced
clock option, stopped at the antenna stage).

Three rows are more than a write face needs. The kit's LEF puts on the south
face of each macro in N the write data ``din0`` (32 bits), the mask
``wmask0`` (4), ``clk0``, one or two ``addr0`` bits and a few ``addr1`` bits,
about 42 pins, of which the delay lines and the reorder banks connect about
40. In the worst case each gets a diode and a repair buffer:

.. list-table::
   :header-rows: 1

   * - item
     - row length um
   * - a ``diode_2`` (2 sites) at each of 40 pins
     - 37
   * - a ``buf_2`` (8 sites) on each of 40 nets
     - 147
   * - both, against one row under a 32x256 macro (480 um)
     - 38%

One row would hold them. The other two leave room where the pins bunch, and
for the tap cells, the via stacks under the met4 straps and the spare groups
of the band (see Spare pool). The top row of the band lies 10.6 um below a
32x256 face and 12.3 um below a 32x512 face. A soft blockage over the band
(``flow/channel_blockages.tcl``) keeps the logic out at global placement, so
that the band stays free for the cells that repair, the tree builder and the
antenna stage put there, as the halos stay free for the macros' wires. The
start is 57.3% (``fp-d-7``), against 57.4% in the edge floorplan, and counted
as placeable the band would take it to about 56.5%. The floorplan check holds
the blockage over the whole band and finds no cell of the floorplan database
in it.

The met5 straps keep their places (the lowest VSS strap at y = 35.36 um and
the lowest VDD strap at 48.96 um, 13.6 and 27.2 um above the edge floorplan's
core edge), because ``flow/pdn.tcl`` sets their offset from the core's edge to
match, so the block's supply pins and the drop analysis's feed points do not
move. In the strips and the gaps the met4 straps reach down over the band and
join its rails to met5. Under the macros of row R1 the met4 straps of the band
stop at the halo and reach no met5 strap, so the band's rails there are fed
along met1 from the gaps, over up to 700 um. At the block's average current
density such a rail drops about 5 mV at its middle, and the band holds only
repair, antenna and spare cells. The signal pins on the south edge stay in
the openings between the columns. North of row R4, C4 keeps its 19.84 um of
rows, and its faces (the read faces of R4 and the twiddle table's AHB port)
already have rows in front of them.

``flow/check_floorplan.tcl`` checks the rows outside the halos in every
column: at least 87.8 um between rows, 19.8 um in C4 and three rows in the
south band (with ``FLOORPLAN = banded``). ``make check-floorplan-thin-band``
moves row R1 one grid step (6.9 um) lower in a copy of the placement, which
leaves the band one row, and sees the check fail.

Wire demand
~~~~~~~~~~~

Signals cross the macro grid in the channels, gaps and free slots on met1 to
met4, and some run in the margins outside the core (see Macro grid), so the
outline is set by how many wires must pass each passage against the tracks
left there. ``flow/wire_demand.py`` (``make wire-demand``) measures both from
a placed DEF and the LEFs. It finds the grid from the macros and the core
from the DEF's rows, and names the regions as the overflow maps do: rows R1
to R4 and channels C1 to C4 from the south, columns W, W2, E2 and E, the gaps
between them (gW-W2, gW2-E2, gE2-E), the west and east strips, the south
edge (the sliver of core below row R1, inside the halos) and the margins
outside the core. A passage that spans a whole macro row or column is a free
slot (slot W2, slot E2 past a row, slot R2, slot R3 past a column). A row
band spans the tallest macro of its row, so for a 32x256 macro the region of
its own row and column holds the 19 um of channel just below it.

For each macro face the script lists the connected signal pins, where the
other ends of their nets sit (weighted so that each bit counts once), the
median distance to them, and how many bits have an end beyond the opposite
face, which must go round a macro end. Past each macro row it counts the
nets with pins both below and above the row's middle, past each column those
with pins on both sides of its middle, and across each channel's middle the
vertical wires through it. Each such net is given to the passage nearest the
median of its pins inside its span, so the counts are a lower bound that
leaves out the wires running along a passage. The tracks are those of the two
layers that run across the cut (met2 and met4 past a row or across a
channel, met1 and met3 past a column). A track counts after the grid only if
no supply shape comes within its spacing anywhere along the cut: the met1
rails, the met4 straps, and the via stack with its met2 and met3 pads that
joins every strap to every rail. The usable tracks are those left after the
supply shapes and the router's layer adjustments of
``flow/global_route_setup.tcl``.

The script also turns the cell pins per 6.9 um gcell and the wire of nets
inside one gcell, which the global router does not see, into the share of
each layer that pin access takes. Every pin lands on met1 with a pad of
0.64 um of track (the pad at met1's minimum area and the spacing on both
sides), a pin whose net rises above met1 takes a met2 pad of 0.76 um, and one
whose net rises above met3 a met3 pad of 1.4 um for the stacked via. The
local wire is split evenly between met1 and met2, and the shares of the
routed wire above each layer come from the global route's layer table. For
each channel the script also gives the area of its rows and cells and its
terminals, and with the routed DEF (``--routed``) the routed nets across each
cut and those with wire in the north and south margins.

The supply grid costs more than its share of area suggests. On the first
cut's placement (``fp-a-0``) the via stacks under the met4 straps, every
13.57 um, leave only 59% of the met3 tracks free along a channel, because
each met3 pad of a stack blocks the two met3 tracks next to its rail, and the
rails block a fifth of met1. In the gaps the straps and their stacks take 14%
of met2 and 17% of met4. The pins, on the other hand, take far less than the
router's adjustments set aside. At the 90th percentile a gcell holds 16 to 20
pins, and their access takes 12% to 16% of met1 and met2 and at most 11% of
met3, against adjustments of 50%, 35% and 15%.

Run ``demand-1`` measured this grid on the placement of ``route-7`` (release
1.0), with the routed DEF of the same layout. The table gives, for each
channel, the bits past the middle of each macro column against the usable
met1 and met3 tracks there, and the share of the channel's rows that the
cells take. Where the channel is part of a free slot, the slot's figures are
in the script's output.

.. list-table::
   :header-rows: 1

   * - channel
     - height um
     - cells over rows
     - past W, bits / tracks
     - past W2
     - past E2
     - past E
   * - C4
     - 29.84
     - 0.70
     - 137 / 61
     - 63 / 61
     - 44 / 61
     - 51 / 61
   * - C3
     - 107.86
     - 0.68
     - 120 / 204
     - 225 / 237
     - slot
     - 241 / 204
   * - C2
     - 107.86
     - 0.66
     - 54 / 206
     - slot
     - slot
     - 208 / 206
   * - C1
     - 107.86
     - 0.67
     - 82 / 206
     - slot
     - 145 / 275
     - 177 / 206
   * - north margin
     - 22.56
     - no rows
     - 9 / 60
     - 2 / 60
     - 0 / 60
     - 0 / 60

C4 holds 3,440 nets with a terminal in it: 10,471 cell pins, the 188 pins of
the north faces of row R4 and the 87 ports of the north edge. Past the middle
of column W, where the register block sits between the twiddle table's north
face and the AHB pins, 137 bits must run along C4 against 61 usable tracks
(102 after the supply shapes, 73 on met1 and 29 on met3), 2.2 bits per
track, the highest of any cut on this grid. The routed layout carries 86
nets there inside the core and 70 more in the north margin, and the global
route leaves 325 tracks over the adjusted capacity in C4 and 584 in the
margin above column W. Across C4 the vertical wires need at most 0.38 bits
per usable met2 and met4 track, and the cells fill 0.70 of its rows against
0.66 to 0.68 in C1 to C3, so C4 is short of tracks rather than of room. At
its usable 2.0 tracks per um it would need about 67 um to carry the bits
past W inside the core. In the routed layout 567 nets have wire above the
core (87 with a port) and 118 below it (34 with a port).

Pin sides
~~~~~~~~~

Pins stay on their sides, each bus grouped and ordered by bit with bit 0
lowest (south on the west and east edges, west on the north and south
edges). West and east pins are met3, north and south pins met2, all on the
tracks of their layers. ``flow/pins.tcl`` places them as follows.

.. list-table::
   :header-rows: 1

   * - side
     - ports, in order
     - pitch um
     - position
   * - west
     - ``rst_sample_n``, ``in_sweep_start``, ``in_delay``, ``in_phase``,
       ``clk_sample``, ``in_sample_a``, ``in_sample_b``
     - 8.16
     - centred on C1 of column W (y = 496.3), beside the resampler and the
       first FFT stage, within rows R1 and R2 of column W
   * - east
     - ``out_ready``, ``out_valid``, ``out_last``, ``out_data``
     - 2.72
     - centred on C3 of column E (y = 1,545.1), the channel of the combiner
   * - north
     - ``hresetn``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hready``, ``haddr``, ``hclk``, ``hwdata``, ``hrdata``,
       ``hreadyout``, ``hresp``
     - 12.42
     - centred over columns W and W2 (x = 114.24 to 1,337.12), above the
       register block in C4
   * - south
     - ``scan_en``, ``scan_mode``, then ``scan_in[i]`` and ``scan_out[i]``
       side by side for each chain
     - 15 for the first two, 3.68 within a chain's pair
     - ``scan_en`` and ``scan_mode`` at x = 30.24 and 45.24, then each chain's
       pair in the opening nearest the middle of its strip that has room

The south pins can only go where no macro or halo of row R1 is: the west
strip (x = 20.24 to 104.24), the three gaps (807.34 to 847.34, 1,347.12 to
1,387.12 and 1,886.90 to 1,926.90) and the east strip (2,630.00 to
2,679.96). A gap takes five pairs. The scan buses are each ordered by bit but
interleaved, so that the input and the output of a chain sit together.
``flow/pins.tcl`` works these openings and the two channel centres out from
``flow/memory_grid.tcl``, so they follow a change of a strip or gap width.

``flow/check_floorplan.tcl`` checks the west, north and east bands. The east
band is channel C3, between rows R3 and R4 of column E, and ``make
check-floorplan-moved`` shows the check failing once the east pins are moved
one row pitch south into C2. On the placement of ``int-1`` the check passed
all three bands (west 25.86 to 966.80 um, north 114.24 to 1,337.12 um, east
1,491.20 to 1,599.06 um).

The check also holds the south pins to the rules of ``flow/pins.tcl``: all 34
scan pins on the south edge (``south_pin_edge``), in the order of the table
from the west, chain by chain (``south_pin_order``, one item for the first
two and one for each chain), because the chains' strips run west to east and
every opening fills from its west end, and none under a macro of row R1 or
its halo (``south_pin_clear``). ``flow/pins.tcl`` starts each opening at the
halo's edge and rounds every pin to the nearest met2 track, so a pin may
stand up to half a track (0.23 um) inside the halo. The check reports the
three that do (``handoff-5``): ``scan_in[7]`` and ``scan_in[10]`` with their
centres 0.01 and 0.21 um inside the halos of ``u_fft.u_delay5`` and
``u_estimator.u_state``, and ``scan_in[14]`` with its shape 0.02 um inside
that of ``u_reorder.u_bank0``. ``make check-floorplan-south-pin-moved`` moves
``scan_in[3]`` under ``u_fft.u_delay1_lower`` and swaps the pins of chains 12
and 13 in a copy of the placement, and sees ``south_pin_clear`` and
``south_pin_order`` fail.

Regions and start densities
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each unit should have a region of the floorplan, so that no path crosses more
than one macro column. The start density counts the cells of the floorplan
database (synthesized cells after scan replacement, without taps) at their
placed sites, plus 1.5% of their area for the spare pool. No region may
start above 60%.

``flow/check_floorplan.tcl`` cuts its regions at the edges of columns W,
W2, E2 and E and names them as in the table below. The figures are the
check's on the placement of ``int-1``. The placed figures also count the tap
cells, the spare pool and the buffers of placement.

.. list-table::
   :header-rows: 1

   * - region
     - x um
     - placeable mm\ :sup:`2`
     - start, ``int-1``
     - placed, ``int-1``
   * - west strip
     - 20.24 to 114.24
     - 0.173
     - 56.8%
     - 64.2%
   * - bands W and W2 with their gap and the W2 slot
     - 114.24 to 1,337.12
     - 0.652
     - 58.2%
     - 65.1%
   * - gap W2 to E2 and band E2 with its slot
     - 1,337.12 to 1,876.90
     - 0.465
     - 58.4%
     - 65.1%
   * - band E
     - 1,936.90 to 2,620.00
     - 0.194
     - 55.7%
     - 64.7%
   * - gap E2 to E and east strip
     - 1,876.90 to 1,936.90 and 2,620.00 to 2,679.96
     - 0.188
     - 54.3%
     - 62.4%

Unit places
^^^^^^^^^^^

Left to its connections alone (``UNIT_PLACEMENT = free``, release 1.0), the
placer decides which big unit takes which free slot, and one draw of the
adopted grid put the estimator into the combiner's slot, with 16,177 tracks
of overflow against 10,665 (``fp-c-5`` against ``fp-c-2``). With
``UNIT_PLACEMENT = script``, ``flow/unit_placement.tcl`` gives four units a
region for global placement. ``flow/unit_areas.tcl`` finds the areas from the
placed macros, column by column, and the units by their instance names, so no
coordinate of this grid is written in it. Each region is sized to hold its
unit's cells at the 60% start limit with the spare allowance, filling its
boxes in order from the side named:

.. list-table::
   :header-rows: 1

   * - unit
     - boxes, in order
     - reason
   * - resampler with the input stage
     - the west strip above the south band
     - the inputs enter on the west edge
   * - combiner (without its output FIFO)
     - the E2 slot from the east
     - the read faces of both spectrum memories look into that slot, and
       its words go east to the output FIFO
   * - estimator
     - C1 of E2, then the gap between W2 and E2 beside the W2 slot, then the
       rest of the E2 slot, then the W2 slot from the east
     - the state memory's live port faces C1 of E2 and the weights go to the
       combiner, and the W2 slot's west part is left to the FFT tail, which
       reads ``u_fft.u_delay5`` and writes ``u_fft.u_delay4`` there
   * - output FIFO
     - the east strip beside C3, then C3 of E from the east
     - the east pins stand in C3

A box that an earlier unit's region reaches into ends where that region
begins. In ``fp-d-6`` the combiner took x = 1,590.9 to 1,876.9 um of the E2
slot, and the estimator the rest of it and x = 1,168.4 to 1,337.1 um of the
W2 slot, which left the FFT tail 311 um of the slot's width. The first
version of the table, which let the FFT tail spill into gap W-W2, is
recorded in runs ``fp-d-1`` to ``fp-d-8`` (the south band, units by script
and the designed clock structure).

The placer keeps a region's cells inside it and every other cell out of it,
whatever the region's type, so the regions are removed right after global
placement (``flow/post_global_place.tcl``), before the spare pool, repair and
the clock structure, whose cells belong to no unit. IFFT A, IFFT B, the FFT,
the unpack logic and the small units are not fenced and take the rest.

The floorplan check measures the share of each unit's cell area whose
centres lie in its boxes, and fails under 90% with ``UNIT_PLACEMENT =
script``. ``make check-floorplan-unit-moved`` moves the combiner's cells into
the W2 slot in a copy of the placement and sees the check fail. A second
placement draw (the placer's seed 2, ``PLACEMENT_DRAW = 2``) kept every unit
at 99.7% or more inside its area (``fp-d-8``). The regions fix the units'
places, but not the congestion at the gap mouths, which the blockages
described under Channel widths deal with.

Reset synchronizer
~~~~~~~~~~~~~~~~~~

The synchronized sample reset reaches 1,293 reset pins, in every unit of the
sample domain. Global placement leaves the synchronizer by its pin in the
south-west corner. In ``int-1`` its two flops and the bypass mux stood
within 12 um of the core's corner at (20.24, 21.76) um, its release crossed
the die to IFFT B through more than 20 repair buffers, and the recovery check
into ``u_ifft_b`` was the block's worst path, 0.036 ns at sign-off
(``so-int-1``). ``flow/reset_sync_place.tcl`` therefore runs after global
placement. It follows the release from the second stage through plain gates
(the ``scan_mode`` bypass mux among them) to the ``RESET_B`` and ``SET_B`` pins,
and moves the synchronizer's cells and the gates that the release drives
directly to the mean position of those pins. Detailed placement then
legalizes them. The script stops the flow if it finds other than two
synchronizer flops or fewer than 1,000 reset pins.

Synthesis buffers the release as a chain, each buffer driving some 46 reset
pins and the next buffer, and repair after placement keeps it. With the
balanced clock structure that chain was the worst path: on ``fp-f-3`` the
release reached ``u_segment_buffer`` through 33 buffers in series, 7.4 ns of
the 9.09 ns period, and sign-off read recovery -0.030 ns. With
``CLOCK_STRUCTURE=balanced`` ``flow/reset_tree.tcl`` therefore runs next. It
takes the chain's buffers out (129 on ``fp-f-8``), hangs the 1,293 reset
pins on 33 ``buf_8`` at the middles of clusters of at most 40 pins, and those
on 6 ``buf_16`` at the middles of their clusters, driven by the release's
last gate. Repair then buffers the long wires between the levels. On
``fp-f-9`` the worst recovery path runs through 25 cells and reads +0.126 ns
at sign-off. Repair strung two of the six trunk buffers on one buffered wire
there, which the script does not prevent.

Scan chains
~~~~~~~~~~~

``flow/scan_replace.tcl`` swaps every flip-flop for its scan twin after the
floorplan, with SCE on ``scan_en``, and ``flow/scan_stitch.tcl`` stitches 16
chains by location after global placement. Chain 0 holds the ``hclk``
registers. Chains 1 to 15 share the ``clk_sample`` registers, gated ones
included, in strips of equal count from west to east. Each chain runs up the
west half of its strip and down the east half, so it starts and ends near the
south edge below its strip, and its pins stand in the nearest opening
between the macros of row R1. No chain ends on the first stage of a
synchronizer. A buffer stands between each scan port and its chain. On the
placement of ``int-1`` the 16,444 scan flops are all on chains, the sample
chains 1,078 flops each.

Spare pool
~~~~~~~~~~

``flow/spares.tcl`` places the spare groups after global placement, before
the scan stitch, so the spare flops join the chains of their clock. Groups
stand along the centre lines of the west and east strips, the gaps between
columns and the channels, at most 250 um apart along a line. A span of a
column without a macro that is taller than 200 um gets one line per 200 um:
the free slot of W2 with its channels (672 um) and that of E2 (651.3 um) get
four lines each. A channel with less than 14 um of rows outside the halos
gets no line. The south band gets one line in its middle row, with a group
every 200 um, since at 250 um a site under R1 lay 153.2 um from the nearest
group (``fp-f-1``): dropping a group next to one that another line placed can
stretch a step to 1.3 pitches. ``fp-f-9`` has 123 groups and its farthest
site 149.2 um from one.

A group holds a tie cell, a nand2, nor2, and2, or2, xor2, inverter and 2:1
mux, two scan flops with reset on ``clk_sample`` and one on ``hclk``. The two
groups nearest the centre of the register block's cells and the two nearest
that of the estimator's cells hold a second ``hclk`` flop. On this grid the
estimator spreads over both free slots, so the centre of its cells falls in
the gap between W2 and E2, and those two groups are chosen by that centre
and not by the cells that the respin touches
(``u_estimator.u_solver.u_reference`` and ``u_sample_registers.sticky``).
Every gate input and every flop's data input is tied low, every reset high,
and the flops shift on ``scan_en``. The gates and tie cells are dont_touch.
The flops are not, because the tree builder stops at a dont_touch register.

Points inside a macro are not counted in the reach of the pool, because the
centre of a 32x512 macro lies 218 um from the nearest site.
``flow/check_spares.tcl`` (``make spares``) measures the pool's share of the
cell area (taps, fill and decap left out), the largest distance from any
site to a group, and writes the spare map. It fails outside 1.3% to 1.8% or
beyond 150 um. On the placed database of ``fp-c-2``, before the band, the
pool had 109 groups and 1,203 cells, 1.54% of the cell area.

Clock trees
~~~~~~~~~~~

Each clock gets one tree from its pin to every register and macro clock
pin. ``CLOCK_STRUCTURE`` picks how the tree is built:

.. list-table::
   :header-rows: 1

   * - setting
     - tree
     - used by
   * - ``balanced``
     - the tree builder's tree from each clock pin, the clock gates moved
       to their registers, the gap mouths kept free of clock cells
       (``flow/clock_balanced.tcl``)
     - release 1.2, the default (``signoff-10``)
   * - ``designed``
     - our trunks, stops and taps along the lanes, the tree builder below
       the taps, and delay cells ahead of the early taps
       (``flow/clock_tree.tcl``)
     - release 1.1
   * - ``equal_depth``
     - our tree of equal depth to every tap, sized from its loads
       (``flow/clock_equal_depth.tcl``, ``flow/clock_plan.py``)
     - trials ``equal-1`` to ``equal-8``
   * - ``stock``
     - the tree builder's tree, as in release 1.0
     - release 1.0

Release 1.1's designed structure was built up on the first cut in runs
``clk-1`` to ``clk-11``, and its lanes on this grid, the centre lines of the
free spans between the macros, are logged in run ``clk-12`` (the designed
clock structure on the adopted grid). What it costs against the stock trees
is recorded in run ``clk-13`` (the designed clock structure against the
stock trees). The equal-depth trials are recorded in runs ``equal-1`` to
``equal-8`` (a clock structure of equal depth, built by our own script).

Sinks
^^^^^

The sinks come from the placement of ``fp-e-2`` (``make clock-sink-map``).
Registers on port paths are the first register behind each data input and
the last before each output, which sign-off's clocks check judges. The
macros' clock pins stand on their faces, in the halos.

.. list-table::
   :header-rows: 1

   * - region
     - ``clk_sample`` registers (on port paths)
     - ``clk_sample`` gates
     - ``hclk`` registers (on port paths)
   * - west strip
     - 1,522 (49)
     - 0
     - 11
   * - gap W-W2
     - 861
     - 2
     - 18 (5)
   * - gap W2-E2
     - 558
     - 3
     - 12
   * - gap E2-E
     - 416
     - 1
     - 12
   * - east strip
     - 1,552 (31)
     - 0
     - 11
   * - channels C1, C2, C3
     - 1,538, 1,479, 1,162 (4)
     - 0, 1, 0
     - 10, 10, 7
   * - channel C4
     - 432
     - 0
     - 74 (90)
   * - free slot of W2 (FFT tail, estimator)
     - 3,881
     - 0
     - 13
   * - free slot of E2 (combiner)
     - 2,725
     - 15
     - 14
   * - macro clock pins
     - 27 (W 7, W2 6, E2 6, E 8)
     - 
     - 1 (the twiddle table)

Counts in brackets are the registers on port paths, which come on top of
the others. ``clk_sample`` has 16,210 registers behind 22 clock gates (9 on
the pin, 13 behind the combiner's datapath gate) and 27 macro clock pins,
spread over the whole die. ``hclk`` has 287 registers: 164 in C4 round the
AHB pins and the rest mostly the spare pool's ``hclk`` flops.

The balanced tree
^^^^^^^^^^^^^^^^^

``flow/clock_balanced.tcl`` runs in the hook before the flow's tree step,
which then keeps what it built. It first moves each clock gate to the middle
of the registers and gates that it drives, so that every gated tree starts
in its own unit (the placer leaves a gate near its enable logic, wherever
that stands). It then closes the gap mouths with hard blockages and has the
tree builder build each clock from its pin, with release 1.0's skew limit of
0.4 ns. The tree builder clusters the registers under cells sized by their
load, balances the branches behind the gates against the rest, and places
its cells clear of obstructions, so they stand only in the strips, gaps,
channels and slots. The blockages go again before the flow legalizes, so
that the registers and logic placed in the mouths stay.

After the tree step, ``make clock-levels`` gives the tree of ``fp-e-2`` level
by level, at the slow corner on placement parasitics:

.. list-table:: ``clk_sample`` after the tree step of ``signoff-9`` (levels 0 to 2 are the tree builder's buffers from the pin)
   :header-rows: 1

   * - level
     - cells
     - outputs ns
   * - 0 to 2
     - 1 each, size 16
     - 0.38 to 0.81
   * - 3 to 6
     - 4, 4, 7 and 3
     - 1.12 to 2.06
   * - 7 to 9
     - 5, 7 and 10, with the 9 clock gates on the pin
     - 2.34 to 3.45
   * - 10 to 14
     - 14, 43, 37, 77 and 125, the 13 gates behind the combiner's
       datapath gate among the first
     - 3.03 to 4.26
   * - 15, 16
     - 683 and 60, the cells at the registers
     - 3.97 to 4.19

The registers hang on levels 6 to 17, most on 15 to 17. ``hclk`` runs
through five single cells from its pin (1.32 ns), then 3 to 46 cells a
level, and its registers hang on levels 7 to 17. On the final layout of
``fp-e-2`` a register of ``clk_sample`` is reached through 13 to 18 cells,
and every register of ``hclk`` through 14, so the largest difference in cell
count between two registers' paths is 5 and 0, against 7 and 4 in release
1.1. The tree builder does not report which of its cells it adds for delay
alone, so that count is not given.

The script asks for the tree builder's non-default rule on the upper half
of the levels (``-apply_ndr half``), which is its default. At the slow
corner a 1,000 um met3 run of minimum width adds about 20 ps of wire delay
against 0.2 to 0.4 ns for the stage that drives it, so the rule serves the
edges and the coupling more than the delay. The tool drops the rule on a net
where fixed wires leave no room, and global routing reports nets that give
it up (GRT-0273); how many nets keep it was not counted.

No clock cell may stand in a gap mouth: the end of a gap between two
macros that stand side by side, from 60 um inside the gap to 45 um out into
the channel in front of it (``flow/gap_mouths.tcl``), where the delay
lines' buses turn from the gaps into the channels. Legalizing after the tree
still left 9 cells in mouths in ``signoff-9``, so the script moves those
with every other cell locked and the mouths closed again, and then makes
every clock cell firm and dont_touch, so that no later legalizing or repair
moves or changes them. Without dont_touch the ECO stage's slew repair took
setup from -0.218 to -1.167 ns (``fp-e-1``). ``make check-clock-mouths``
holds every buffer, inverter and gate of both clocks out of all 16 mouths
on the final database, and runs in ``make signoff`` with this option.
``make check-clock-mouths-moved`` sees it fail with one clock buffer moved
into a mouth. A buffer that the router's antenna repair puts on a clock net
is not kept out: ``antload62`` stood in the south mouth of gap E2-E in
``signoff-9``.

Figures
^^^^^^^

.. list-table:: final layouts, ``make clock-figures`` with sign-off's activity for the sustained workload
   :header-rows: 1

   * - figure
     - release 1.0 (``route-7``)
     - release 1.1 (``fp-d-7``)
     - release 1.2 (``fp-f-9``, ``signoff-10``)
   * - clock network at ss mW
     - 27.08
     - 37.23
     - 27.20
   * - block at ss mW
     - 228.5
     - 241.1
     - 230.07
   * - ``clk_sample`` skew, all pins, ss / ff ns
     - 0.640 / 0.234
     - 0.565 / 0.276
     - 0.488 / 0.203
   * - ``hclk`` skew, all pins, ss / ff ns
     - 0.250 / 0.120
     - 0.509 / 0.290
     - 0.443 / 0.191
   * - ``clk_sample`` port registers, mean at ss ns
     - 4.093
     - 4.017
     - 4.543
   * - cells of the clock networks (``clk_sample``, ``hclk``)
     - 1,851, 152
     - 2,698, 270
     - 1,552, 171

Release 1.0's figures come from the edge floorplan, the others from the
banded one. The steps of the balanced option between releases 1.1 and 1.2
(the gates left where the placer put them, blockages of 60 and 45 um, the
band's rows kept) and their clock figures are recorded in runs ``fp-e-1`` to
``fp-e-9`` (the tree builder's balanced tree with the gap mouths kept free)
and ``signoff-9``. In release 1.2 the earliest pins of ``hclk`` are the spare
groups' ``hclk`` flops in the south band, which sets its skew of 0.443 ns
(``fp-f-9``).

``flow/check_clocks.tcl`` (``make clocks``) reports the insertion delay and
skew of each clock at each corner, with that corner alone loaded, and the
range of the macros' clock pins. ``make clock-figures`` gives the figures
above on the final layout.

Routing and the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing sees half of met1, 65% of met2 and 85% of met3 and met4
(``flow/global_route_setup.tcl``), because the cell pins and rails crowd the
lower two layers. Lowering the met1 and met2 adjustments to the pins'
measured share made global routing worse (``fp-a-5``). The pins' stacked vias
take only 7% of met3 where the pins are densest (Wire demand), and
adjustments of 0.10 and 0.05 on met3 and met4 left one short gcell edge
where 0.15 left five on the same placement (``fp-a-8``), but attempt C
routed without them, so the flow keeps 0.15. The clock nets
route on met3 and met4. The block is close to its routing limit with every
signal between macro columns passing through a channel, a gap or a free
slot, so some
nets detour round the gap mouths, and a detour of a few hundred um turns a
short net into a slow one. Antenna diodes are placed on the global routes
with a 30% margin below the kit's ratios.

Timing after routing is read on wires extracted as sign-off extracts them:
the kit's calibre rules, the max set at the slow corner and the min set at
the fast one, with the cut resistances of the kit's nominal technology LEF
(``flow/extraction.tcl``). The platform's own rules, which the flow used
before, lie near the nominal set and its LEF gives the cuts no resistance,
so on the ``route-5`` layout the flow read +0.074 ns of setup where
sign-off read -0.103 ns (``signoff-3``). The estimates before routing use
per-corner wire values (``flow/layer_rc.tcl``): the platform's values with
the resistance scaled by the ratio of the max or min rules to the
platform's rules, and the capacitance by the ratio of the total extracted
capacitance (1.009 max, 0.803 min). Slew and load are repaired 20% inside
their limits before routing, because routed wires come out longer than
their global routes where a gap is crowded.

Detailed routing is followed by a scripted ECO stage (``flow/eco.tcl``,
``make eco``) on the routed database. It extracts the wires, and if setup
falls under the stage's target (``ECO_SETUP_TARGET``: 0 with the designed
structure, 0.15 ns with the balanced one, whose layouts left detailed
routing between +0.04 and +0.20 ns), or hold, slew, load or the router's own
check fails, it removes the fill and repairs in up to four rounds, with
setup aimed at the target (0.03 ns at least). Each round mends slew and load, then setup,
then hold to a margin of 0.02 ns, routes the nets it changed, extracts them
again and is undone if it left timing worse. The rounds extract the max
rules for both corners, so hold is then read again at the fast corner on
the min extraction, and if it is under 0.02 ns a hold repair to 0.03 ns
adds buffers, which alone are legalized and routed. A slew repair 10%
inside the limits follows, and since it buffers without regard to timing
(in ``fp-d-2`` a ``clkbuf_1`` in the reset tree cost 0.924 ns of recovery
slack), setup is repaired again on the changed wires whenever it ends below
what the stage found. Rerouted wires can detour and miss the limit again, so
the pair repeats up to three times (``fp-d-7``: 67 pins, then 5, 2 and
none). Up to two more setup rounds follow while setup stands under the
target and a round still gains 5 ps. Antenna repair and routing then
repeat up to three times, because a rerouted net can break the antenna rule
on another layer, and the stage fails if a violation is left. The fill goes
back in last. The stage stops the flow if setup or hold came out more than
5 ps worse than it found them and below zero, or if the router reports any
violation. A round that only spends positive slack is kept, as in ``int-1``,
where one slew pin took setup from +0.242 to +0.098 ns.

Shift-mode hold, which times both clocks together, is repaired after that
stage (``flow/eco_shift.tcl``). Where the rows near a synchronizer are full,
legalizing can put a hold buffer far from its load (a ``buf_1`` 333 um from
``u_sample_registers._169_``, 1.353 ns of slew in ``fp-f-8``), so slew is read
after the hold repair, mended if missed, hold read again, and the step fails
on any slew, load, hold or router miss left.

Every cell that the ECO stage adds is put down by its repair at a point of
the repair's choosing and then legalized, with the old cells locked. Both
ECO steps measure how far legalizing moved each added cell from that point,
in their own rounds and in every legalization inside the combined repair
(``flow/placement_check.tcl``). A cell moved more than 30 um
(``ECO_MOVE_LIMIT``, about 11 rows) is placed again at the centre of the pins
it connects to and legalized once more. If it still lies more than 30 um
away, the step stops the flow when the round ends, unless the combined
repair has taken the cell out again with a round that it undid. The bound
lies well above what legalizing moved the added cells of the rounds that
were kept, at most 6.2 um on the default draw and 0.0 um on the second draw
(``fp-g``), and a cell past it has left the rows round its own pins, so the
wire that its repair sized it for no longer holds. On the default draw the
larger moves, 31 to 153 um, came only in a step of the combined repair that
buffers macro pins where the rows are full, and the repair undid that step.
``make check-eco-placement-moved`` aims a buffer into an SRAM on a routed
database and sees the check place it again by its pins, fail on it with a
bound of 0 um, pass at that bound once the buffer is taken out again, and
fail on a buffer left without a place.

Sign-off's antenna check and the router's own check compute the same ratios
but not always the same diffusion credit. Where the wire leaves a macro input
through a via inside the pin shape whose pad stands out of the pin by 40 nm
or less, sign-off's check credits no diffusion on the pin's layer, even with
the driver joined through that layer or below, while every other macro input
with a joined driver keeps its credit, met4 jumpers on the way or not (run
``antenna-study-1``: of 759 macro pin layers with a joined driver, the 9
with such a via are uncredited, and in an edited copy of the layout, moving
one such via 100 nm sideways gave its input the credit and centring another
on its pin took it away). net8676 into ``din0[1]`` of
``u_segment_buffer.u_spectrum_a`` is one of the 9 and the only one with
enough met4 to fail without the credit (1,890.8 against 400, as in
``signoff-3``).

The antenna stage (``make antenna``) therefore runs sign-off's check on the
DEF after the ECO stage, with the platform's technology and cell LEF and the
annotated macro LEF copies in ``build/lib``. At every gate pin that fails,
it places a ``sky130_fd_sc_hd__diode_2``, for a macro pin in the first free
row outside the halo next to the pin, legalizes only the diodes, routes the
touched nets again and checks once more. A violation left after that stops
the flow, and so does a report that is missing or holds a line the reader
does not know. Note that the diode gets no credit on the pin's layer at such
a pin either. On net8676 it is the new route, with about 2.5 um of met4 in
place of 69 um, that passes, and the same route without the diode passes as
well (``antenna-1``).

The hold margin is small on purpose. With 0.05 ns the first ECO rounds
inserted about 400 hold buffers for endpoints that met hold narrowly, and
their new nets came back through the crowded gaps with detours that cost
more setup than they saved.

Sign-off's shift mode times ``rst_sample_n`` like any sample input, and
there its release must come after the reset synchronizer's own two flops
are clocked, about 4 ns down the tree. The functional constraints give the
flow (not sign-off) an early arrival of 0 ns on that port, so the hold
repair of the flow pads the path into the two flops. Through the
``scan_mode`` mux, which the timer disables under ``scan_mode`` = 0, no
other register sees it.

The metal-only respin
~~~~~~~~~~~~~~~~~~~~~

The respin is built from the base's final database and changes only wires
and vias from li1 up. Its patched RTL is synthesized with the base's script,
and ``flow/respin_change.py`` (``make respin-change``) compares that netlist
with the base netlist; since the base's netlist is synthesized through
``SYNTH_PATCHES``, so is the patched RTL for this comparison, and the
difference holds the respin's change alone. Both are simulated over 2,048 random patterns from
their registers, inputs and macro outputs, which pair by name, so every net
gets a value that stands for its function. A register input whose value
differs has changed. Where a named net that keeps its value in the patched
netlist can take a new value at its driver and so mend changed registers
without touching any other, the new logic goes in at that driver. This is how
the reference register's enable ``ref_update`` takes the fade hold, and all
32 inputs of the register follow. Other changed inputs get their old net
joined with one new gate, or logic rebuilt from the patched netlist. The new
logic is written in the pool's seven gate types, every value that the base
layout already has is taken from it, and the result is checked again on a
second draw of patterns. The script stops on a new register that no spare
flop can stand for, and at 30 spare gates for one unit. Equivalence itself is
proved later, on the final netlist.

``flow/respin_eco.tcl`` (``make respin-eco``) then works on the routed
database. Each new gate goes to the nearest free spare of its kind from the
median of the pins it connects to, which keeps all but one wire short, and
``spare_choice.txt`` gives the group, the distance and the next free
candidate for each. A connection longer than 300 um gets a chain of spare
gates as repeaters, found by a shortest-path search over the free spares
with an estimated delay per hop (inverters first, AND and OR with joined
inputs if needed, never inverting overall). A base net whose driver has
size 1 takes at most 150 um of new wire in all its branches together, and
from size 2 up each branch may reach 300 um, as from a size-2 spare inverter.
A base net named in ``RESPIN_WEAK_NETS`` gives no new branch, and the change
rebuilds its value from its inputs instead; the base's layout needs none.
The spare gates leave their tie
nets, the touched nets lose their wires, and the incremental global route and
the detailed router wire them again. Antenna violations would be mended with
metal bridges only, since no diode may be added. The script fails if any cell
moved, changed master or came in, if a touched net has no wires, on router
violations, on more antenna nets than the base, on new slew or load misses
on the nets it wired, and on negative slack through a new cell.
``spares_used.txt`` lists the spare cells it wired. ``make respin-final``
writes the final database, DEF, netlist and GDS as the base's final stage
does, and ``make respin-compare`` compares the layers below li1 with the
base's GDS.

The base keeps the cross-power level register for this. Nothing reads it in
the base, so the floorplan step would remove it, 218 cells with its 8 flops and the logic
in front of them, as unloaded. ``flow/keep_respin_registers.tcl`` holds them
through that step, and ``flow/post_floorplan.tcl`` releases them before the
clock tree.

The status bit's sticky flop and its synchronizer sit in the register block,
about 3 mm (Manhattan) from the reference register. At the slow corner a
size-2 spare inverter takes 0.26 to 0.55 ns for each hop of up to 300 um, so
that wire alone takes about 6 ns of the 8.2 ns that the sample clock leaves,
and with the level logic in front the path misses by 1.6 ns
(``respin-eco-2``). With the fade event registered in a spare sample flop near
the middle of the wire it passes with 1.1 ns to spare (``respin-eco-3``).

Power grid and IR plan
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width um
     - pitch um
   * - met1
     - rails along the cell rows
     - 0.48
     - 2.72
   * - met4
     - vertical straps over every cell area, channels, strips, gaps and free
       slots alike
     - 1.6
     - 27.14 for each net
   * - met5
     - horizontal straps over the whole block, die edge to die edge
     - 3.2
     - 27.2 for each net

VDD and VSS straps alternate, 13.57 um apart on met4 and 13.6 um on met5
(``flow/pdn.tcl``). The met5 straps are the block's supply pins. At this
outline there are 74 of each net, VDD from y = 48.96 to 2,034.56 and VSS from
35.36 to 2,020.96, and the chip's grid feeds them at their ends on the west
and east edges, at x = 1 and 2,699 (``int-1``). The drop analysis takes its
sources there, and ``flow/export_stage.tcl`` lists these points for each
placed database. Where a met5 strap crosses a macro it lands on the met4
sides of the macro's ``vccd1`` and ``vssd1`` ring. The macros of row R1 are
reached by the lowest straps.

Each met4 strap takes three met4 tracks, and the via stack that joins it to
every rail takes four met2 tracks and the two met3 tracks beside each rail
(see Wire demand). The adopted grid routes with every strap, so the flow
keeps the full grid. The trimmed grid of attempt A (65 of 831 straps) is
recorded in runs ``fp-a-1`` to ``fp-a-8``, summed up in run ``fp-a-6`` (the
locked outline with the straps of the drop budget).

We size met5 for a block power of 200 mW at 1.6 V, that is 125 mA on each
rail: 56 mW for the 14 macros at 4 mW each and an allowance for the logic.
The 74 straps of each net share the current, 1.69 mA each. A strap of length
L fed from both ends with its load spread evenly drops I R / 8 at its middle,
where I is the strap's current and R its resistance. With met5 at 0.0285 ohm
a square, a 3.2 um strap of 2,698 um between its feeds has 24.0 ohm, and it
drops 5.1 mV (0.32% of 1.6 V). A met1 rail (0.26 ohm/um) that serves the two
rows beside it draws j = 0.3 uA/um when the logic's 144 mW spread evenly over
the placeable area, and between straps D apart it drops j r D\ :sup:`2` / 8,
under 0.01 mV at D = 27.14 um. Most of the 3% limit is thus left for the
places that draw several times the average. At the strap ends each strap
carries 0.84 mA, 0.26 mA/um, against the layer's limit of 10 mA/um. Each
macro draws 2.5 mA through the 15 or so straps of each net that cross it,
0.17 mA a crossing, well under the 2.49 mA that a single via4 cut may carry.

On release 1.2's layout sign-off reads a block power of 230.07 mW at ss and
a worst static drop of 0.33% (5.2 mV), and the same drop for the respin
(``signoff-10``).

125 MHz grade
~~~~~~~~~~~~~

The grade keeps this floorplan's outline, macro grid, south band, pins, gap
mouths, balanced clock structure, reset tree and spare pool, with the units'
regions sized by the same rule from the grade's own cells. Its synthesis for
8.0 ns takes a late derate of 1.10 over the layout's 1.05, which left more
room at placement in every unit (``g125-place-3``), and the resampler's region
spills from the west strip into channel C2 of column W once its cells outgrow
the strip. Five settings of its own (``grade.mk``) differ from the base:

- Gap W-W2 beside R3 has no rows (``GAP_CLEAR``). The nets of the cells that
  stood there, 504 of them, had to leave through the gap's two mouths, which
  carry 292 tracks, and global routing failed there (``g125-pdn-1``).
- The met4 straps over the cells stand 108.56 um apart, four times the base's
  pitch (``PDN_MET4_PITCH``). The base's drop is 0.33% of the 3% budget, and
  each strap pair with its via stacks takes met4 tracks and blocks met2 and
  met3 at every row. The met5 straps, the block's supply pins, are the
  base's.
- The ECO stage holds the wires that its own repairs route again to twice
  their pins' half perimeter plus 20 um (``ECO_ROUTE_LENGTH_FACTOR``), and a
  cell that stays beyond the 30 um bound is held at its aimed point while the
  movable cells within the bound round it are legalized round it, their nets
  routed again (``ECO_MAKE_ROOM``).
- The shift-mode hold repair adds 0.06 ns to the hold uncertainty between
  ``clk_sample`` and ``hclk`` in its own view (``ECO_SHIFT_CROSSING_MARGIN``),
  since the two trees share no buffer and its extraction read their skew 59
  ps lighter than sign-off did on the one path that missed (``g125-shift-1``).
- The ECO stage puts a well tap beside each cell that reaches farther than
  14 um from one along either well (``ECO_TAP_GAPS``, ``flow/eco_taps.tcl``),
  since the south band's tap pattern and the tap step's leave gaps where
  they meet, and a spare flop stood 18.86 um from a tap there
  (``g125-shift-2``); 14 taps, no wire changed.

The base keeps all five off.

The grade's layout is release 1.3's and the base's release 1.2's, both laid
out before the enable synchronizer of the sample registers lost its reset.
Synthesis reads the RTL with that synchronizer reset with the sample domain
(``SYNTH_PATCHES``: ``eco/g125_layout_netlist.diff`` for the grade,
``eco/base_layout_netlist.diff`` for the base), which gives those releases'
netlists byte for byte, and the last step of the ECO stage moves the reset
pins of the synchronizer's two flops to the high tie of the nearest spare
group (``ECO_UNRESET``, ``flow/eco_unreset.tcl``), 25 and 41 um away in the
grade and 34 and 19 um in the base. The two nets are routed again; in the
base the router also rewires one neighbouring reset net, and nothing else
changes (``unreset-1``). The equivalence check and sign-off read the RTL as
it stands. Laid out afresh from that RTL, the grade came out of detailed
routing at -0.837 ns with 74 slew misses and its ECO stage did not converge
(``g125-enable-1``), and the base's ``clk_sample`` tree had 2,173 cells
against 1,552 and its clock network drew 30.08 mW against 27.20
(``enable-1``).

The grade has 906,826 um\ :sup:`2` of cells at synthesis, 7% over the base, so
it starts at 61.7% of the placeable area against the 58% above, and bands W
and W2 start at 64.1%, band E at 64.2% and the gap E2 to E with the east strip
at 61.3%, over the 60% of 'Regions and start densities' (``make
g125-check-floorplan`` on ``g125-gap-3``). Both are listed as misses. The
runs that led here are ``g125-final-0`` to ``g125-final-6``, ``g125-pdn-1``,
``g125-gap-1`` to ``g125-gap-3``, ``g125-shift-1`` and ``-2`` and
``g125-tap-1`` and ``-2``.
