Floorplan
---------

The block is laid out on a die of 2,750 x 2,115 um (5.82 mm\ :sup:`2`, 1.30:1),
long along the data flow, which enters on the west edge and leaves on the
east edge. The 14 SRAM macros (3.42 mm\ :sup:`2`) stand in a grid of four
columns and four rows. The logic fills the channels between the rows, the
strips along the west and east edges and the gaps between the columns. The
scripts in ``flow/`` build the floorplan by query, from the macros' masters
and instance names and the ports' names, and ``flow/check_floorplan.tcl``
holds every placed database to the rules of this section. Coordinates are in
um from the die origin at the south-west corner.

Outline
~~~~~~~

The core keeps a 20 um margin on every side, rounded outwards to the site grid
of 0.46 x 2.72 um. It runs from x = 20.24 to 2,729.64 and from y = 21.76 to
2,094.40, which makes it 2,709.40 x 2,072.64 um (5.616 mm\ :sup:`2`).

.. list-table::
   :header-rows: 1

   * - area
     - mm\ :sup:`2`
   * - die
     - 5.816
   * - core
     - 5.616
   * - eight 32x512 macros (683.10 x 416.54 um)
     - 2.276
   * - six 32x256 macros (479.78 x 397.50 um)
     - 1.144
   * - macros with their 10 um halos
     - 3.707
   * - soft blockages at the gap mouths
     - 0.022
   * - placeable: core outside macros, halos and blockages
     - 1.887

Utilization is counted as the synthesized cells after scan replacement,
without tap cells, plus the spare pool at 1.5% of their area, over the
placeable area. The outline at RTL freeze follows from 58%. The plan's 85,000
cells at 12.5 um\ :sup:`2` a cell would fill 56% of the placeable area.

The synthesized cells take 0.960 mm\ :sup:`2` with the spare allowance, so
the first cut starts at 50.9%. We laid out three outlines at 57.7 to 57.8%
and took each to global routing (runs ``outline-1`` to ``outline-3``): an
even shrink of channels and strips, wider gaps bought with lower channels,
and the first cut's channels with the strips and the edge channels C0 and C4
taken instead. None routed. Signals cross the macro grid only through the
channels and gaps on met1 to met4, and each outline ran short in one
direction or both. The best, the even shrink, left 6,635 tracks over 115%
of what detailed routing fills with ease, against 4,164 for the first cut,
which routes. The block keeps the first cut, and the miss is listed in
``signoff/pending``. ``flow/check_floorplan.tcl`` wants a start of 57% to
58% and passes the first cut only while that row is listed.

Macro grid
~~~~~~~~~~

The macros stand in four columns (W, W2, M and E from the west) and four rows
(R1 to R4 from the south). The data flows up column W and down column W2
through the FFT, across the reorder banks in column M, and out through
column E to the east edge.

.. list-table::
   :header-rows: 1

   * - row
     - W (32x512)
     - W2 (32x256)
     - M (32x512)
     - E (32x256)
   * - R4
     - ``u_fft.u_twiddle``, FS
     - ``u_fft.u_delay3``, N
     - ``u_reorder.u_bank3``, FS
     - ``u_estimator.u_state``, N
   * - R3
     - ``u_fft.u_delay2``, N
     - ``u_fft.u_delay4``, N
     - ``u_reorder.u_bank2``, FS
     - ``u_segment_buffer.u_spectrum_b``, FS
   * - R2
     - ``u_fft.u_delay1_upper``, N
     - ``u_fft.u_delay5``, N
     - ``u_reorder.u_bank1``, N
     - ``u_segment_buffer.u_spectrum_a``, N
   * - R1
     - ``u_fft.u_delay1_lower``, N
     - FFT stages 6 to 11 (logic)
     - ``u_reorder.u_bank0``, N
     - estimator (logic)

A macro is placed only as N or FS (R0 or MX in the database), never rotated,
because its data pins are met4 shapes meant for vertical access. In N, port
0's data and mask pins lie on the south edge and port 1's read data on the
north edge, so the orientations above turn each read port towards the channel
where its data is used: the reorder banks read into C1, C2 and C3, and both
spectrum memories read into C2 beside the combiner.

The top edge of every macro lies 0.8 um above a multiple of 6.9 um, as the
design review asks (finding R15): columns of these macros with their top
edges a few um higher above that grid are known to overflow in routing. With
rows 524.4 um apart (76 x 6.9 um) and the first top edge at 463.1 um
(67 x 6.9 + 0.8), the top edges are at
463.1, 987.5, 1,511.9 and 2,036.3 um. The 32x256 macros are 19.04 um shorter
than the 32x512 ones and are aligned by their top edges, so the channel below
them is 19.04 um taller. The columns start at x = 120.24 (W), 863.34 (W2),
1,403.12 (M) and 2,146.22 um (E), from a 100 um west strip and 60 um between
columns.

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
   * - C0
     - south edge to R1
     - 24.80
     - 14.80
   * - C1, C2, C3
     - between rows, under a 32x512 macro
     - 107.86
     - 87.86
   * - C1, C2, C3
     - between rows, under a 32x256 macro
     - 126.90
     - 106.90
   * - C4
     - R4 to the north edge
     - 58.10
     - 48.10
   * - west strip
     - west edge to column W
     - 100.00
     - 90.00
   * - gaps W-W2, W2-M, M-E
     - between columns
     - 60.00
     - 40.00
   * - east strip
     - column E to the east edge
     - 103.64
     - 93.64

The rows between macros are 524.4 - 416.54 = 107.86 um apart. C0 follows from
the first top edge: 463.1 - 416.54 - 21.76 = 24.80 um. Rows shorter than
14 um beside a macro get no tap cells, so C0 keeps 14.80 um of rows below the
halo, just enough for taps. The plan gave C0 as 26.6 um and C4 as 58.7 um,
counted from an unrounded 20 um core margin. Rounding the core to the site
grid takes 1.76 um from C0, 0.6 um from C4 and 0.36 um from the east strip.

The gaps between macros that stand side by side carry one 32-bit bus per
delay line round the macro ends, with a register at each end. To keep room
for those wires where they turn out of a gap into a channel,
``flow/channel_blockages.tcl`` puts a soft blockage over the first 30 um of
each gap at both ends (40 x 30 um between the halos, 18 in all). The global
placer keeps cells out of them, and repair may still put buffers there.

Pin sides
~~~~~~~~~

Pins stay on their sides, each bus grouped and ordered by bit with bit 0
lowest (south on the west and east edges, west on the north and south
edges). West and east pins are met3, north and south pins met2, all on the
tracks of their layers.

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
     - centred on C1 (y = 517), beside the resampler and the first FFT stage,
       within rows R1 and R2 of column W
   * - east
     - ``out_ready``, ``out_valid``, ``out_last``, ``out_data``
     - 2.72
     - centred on C2 (y = 1,041.4), beside the output FIFO
   * - north
     - ``hresetn``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hready``, ``haddr``, ``hclk``, ``hwdata``, ``hrdata``,
       ``hreadyout``, ``hresp``
     - 12.42
     - centred over columns W and W2, above the register block in C4
   * - south
     - ``scan_en``, ``scan_mode``, then ``scan_in[i]`` and ``scan_out[i]``
       side by side for each chain
     - see below
     - ``scan_en`` and ``scan_mode`` at x = 30 and 45, chain 0 at x = 75,
       chain i below the middle of its strip

The scan buses are each ordered by bit but interleaved, so that the input
and the output of a chain sit together.

Regions and start densities
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each unit has a region of the floorplan, so that no path crosses more than
one macro column. The regions span the core from south to north and are cut
at the macro columns' edges. The start density counts the cells of the
floorplan database (synthesized cells after scan replacement, without taps)
at their placed sites, plus 1.5% of their area for the spare pool. No region
may start above 60%.

.. list-table::
   :header-rows: 1

   * - region
     - x um
     - placeable mm\ :sup:`2`
     - units in the plan
     - planned cells
     - planned start
     - start, ``place-5``
     - placed, ``place-5``
   * - west strip
     - 20.24 to 120.24
     - 0.190
     - input stage, resamplers
     - 8k
     - 52.6%
     - 53.3%
     - 58.1%
   * - bands W and W2 with their gap
     - 120.24 to 1,343.12
     - 0.704
     - FFT, register block (in C4 over W and W2)
     - 34k
     - 60.4%
     - 51.5%
     - 57.5%
   * - gap W2 to M and band M
     - 1,343.12 to 2,086.22
     - 0.310
     - reorder control, unpack and window, IFFT A
     - 12k
     - 48.4%
     - 47.7%
     - 55.6%
   * - band E with its R1 slot
     - 2,146.22 to 2,626.00
     - 0.393
     - estimator, segment-buffer control
     - 18k
     - 57.3%
     - 51.7%
     - 57.6%
   * - gap M to E and east strip
     - 2,086.22 to 2,146.22 and 2,626.00 to 2,729.64
     - 0.289
     - IFFT B, combiner, output FIFO
     - 13k
     - 56.2%
     - 49.4%
     - 55.7%

The planned start counts the plan's cell estimates at 12.5 um\ :sup:`2` a
cell over the placeable areas above, which the flow measures from the macro
grid. Measured so, the plan's 34k cells would start the bands W and W2 at
60.4%, just over the limit; the plan's own figure of 59% rests on a rounded
0.71 mm\ :sup:`2`. The first synthesis of the whole RTL settles it: the FFT
came out at 22,370 cells, and ``place-5`` starts that region at 51.5%. The
placed figures also count the tap cells and the buffers of placement.

The flow does not fence the units into their regions. The placer puts each
unit by its connections, and in ``place-5`` it did not follow the plan
everywhere: the resamplers sit in the bands W and W2 rather than in the west
strip, which holds a third of the FFT instead, IFFT A lies mostly in band E,
IFFT B in the bands W and W2, and the unpack stage in the east strip. Every
region still starts below 60%.

Scan chains
~~~~~~~~~~~

``flow/scan_replace.tcl`` swaps every flip-flop for its scan twin after the
floorplan, with SCE on ``scan_en``, and ``flow/scan_stitch.tcl`` stitches 16
chains by location after global placement. Chain 0 holds the ``hclk``
registers. Chains 1 to 15 share the ``clk_sample`` registers, gated ones
included, in strips of equal count from west to east. Each chain runs up the
west half of its strip and down the east half, so it starts and ends at the
south edge below its strip, and no chain ends on the first stage of a
synchronizer. A buffer stands between each scan port and its chain.

Spare pool
~~~~~~~~~~

``flow/spares.tcl`` places the spare groups after global placement, before
the scan stitch, so the spare flops join the chains of their clock. Groups
stand along the centre lines of the west and east strips, the gaps between
columns and the channels, at most 250 um apart along a line. The two slots of
row R1 without a macro (columns W2 and E) get three lines each, since one line
would leave their middles about 220 um from a group. A group holds a tie
cell, a nand2, nor2, and2, or2, xor2, inverter and 2:1 mux, two scan flops
with reset on ``clk_sample`` and one on ``hclk``. The two groups nearest the
register block and the two nearest the estimator hold a second ``hclk``
flop. Every gate input and every flop's data input is tied low, every reset
high, and the flops shift on ``scan_en``. The gates and tie cells are
dont_touch. The flops are not, because the tree builder stops at a dont_touch
register.

Points inside a macro are not counted in the reach of the pool, because the
centre of a 32x512 macro lies 218 um from the nearest site.
``flow/check_spares.tcl`` (``make spares``) measures the pool's share of the
cell area (taps, fill and decap left out), the largest distance from any
site to a group, and writes the spare map. It fails outside 1.3% to 1.8% or
beyond 150 um. In ``route-1`` the pool had 116 groups and 1,280 cells, 1.56%
of the cell area, and no site lay more than 134.3 um from a group.

Clock trees
~~~~~~~~~~~

Each clock gets one tree from its pin, with the macros' clock pins on the
tree of their clock. The twiddle table's port 0 is on ``hclk`` with the
register block and the fabric spare flops. The tree builder gets a skew limit
of 0.4 ns. Under about 0.38 ns it delays every branch to keep that much in
hand for legalizing and routing, and at 0.4 ns it keeps none and finds no
skew worth trading for slack. Timing repair runs
after the tree in ``flow/cts_repair.tcl``, which first reads the SDC again
with the tree built, so that the port budgets count from the registers' mean
arrival. ``flow/check_clocks.tcl`` (``make clocks``) gives the insertion
delay and skew of each clock and the registers on the port paths at both
corners, and fails where such a register lies further from its clock's mean
than 2% of the period or 300 ps, whichever is less. ``route-2`` met that with
169 ps on ``clk_sample`` and 22 ps on ``hclk``, and its trees are 4.1 and
3.4 ns deep at the slow corner (5.1 and 4.8 ns in ``route-1``). They are that
deep because the main tree needs over 2 ns to reach its leaves across the
die, and each clock gate hangs at one of those leaves and drives a subtree as
wide as its unit.

Routing and the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing sees half of met1, 65% of met2 and 85% of met3 and met4,
because the cell pins and rails crowd the lower two layers. The clock nets
route on met3 and met4. The block is close to its routing limit with every
signal between macro columns passing through a channel or a gap, so some
nets detour round the gap mouths, and a detour of a few hundred um turns a
short net into a slow one. Antenna diodes are placed on the global routes
with a 30% margin below the kit's ratios.

Detailed routing is followed by a scripted ECO stage (``flow/eco.tcl``,
``make eco``) on the routed database. It extracts the wires, and if setup,
hold, slew, load or the router's own check fails, it removes the fill and
repairs in up to four rounds. Each round mends slew and load, then setup,
then hold to a margin of 0.02 ns, routes the nets it changed, extracts them
again and is undone if it left timing worse. Antenna repair and routing then
repeat up to three times, because a rerouted net can break the antenna rule
on another layer, and the stage fails if a violation is left. The fill goes
back in last. The stage stops the flow if setup or hold came out worse than
it found them or the router reports any violation.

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
with the base netlist. Both are simulated over 2,048 random patterns from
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
inputs if needed, never inverting overall). The spare gates leave their tie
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
     - vertical straps over the cell areas
     - 1.6
     - 27.14
   * - met5
     - horizontal straps over the whole block, die edge to die edge
     - 3.2
     - 27.2 for each net

VDD and VSS straps alternate 13.6 um apart. The met5 straps are the block's
supply pins. Where they cross a macro they land on the met4 sides of its
``vccd1`` and ``vssd1`` ring. The chip's grid feeds the straps at their ends
on the west and east edges, so the drop analysis takes its sources there;
``flow/export_stage.tcl`` lists these points for each placed database.

We size met5 for a block power of 200 mW at 1.6 V, that is 125 mA on each
rail: 56 mW for the 14 macros at 4 mW each and an allowance for the logic,
which no run has measured yet. 76 straps of each net share the current. A
strap of length L fed from both ends with its load spread evenly drops
I R / 8 at its middle, where I is the strap's current and R its resistance.
With met5 at 0.0285 ohm a square, a 3.2 um strap across the 2,750 um die has
24.5 ohm, and at 1.64 mA it drops 5.0 mV (0.31% of 1.6 V). The met1 rails
between met4 straps 27.14 um apart drop a few microvolts, and the via stacks
little more, so the 3% limit leaves room for a block drawing several times
the planned power. At the strap ends each strap carries 0.82 mA, 0.26 mA/um,
against the layer's limit of 10 mA/um. Each macro draws 2.5 mA through the
15 or so straps of each net that cross it, 0.17 mA a crossing, well under the
2.49 mA that a single via4 cut may carry.
