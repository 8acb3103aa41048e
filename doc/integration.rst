Integration notes
=================

``ofdr_combiner`` is one flat sky130hd block with 14 SRAM macros. It takes
two detector channels and the phase word of the auxiliary interferometer on
its west edge at 110 MHz, sends the combined distance spectra on its east edge
as a valid/ready stream, and is set up over AHB-Lite on its north edge at
50 MHz. Its scan ports sit on the south edge. The die is 2,700 x 2,068 um, and
its signals route on met1 to met4, with met5 carrying the supply.
This document gives what the chip needs to place, route, power, time and test
the block. What software sees at the ports and in the registers is in the
interface document, and the block's design in the specification.

Hand-off files
--------------

``make handoff`` builds the views of both revisions from a clean checkout into
``build/handoff/base/`` and ``build/handoff/respin/``. Each folder holds the
same files.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``ofdr_combiner.gds``
     - the final layout with the SRAM macros merged in, each pin shape on the
       drawing datatype as well as the pin datatype
   * - ``ofdr_combiner.lef``
     - abstract for placement and routing at the chip, with antenna data on
       every pin
   * - ``ofdr_combiner.def``
     - the final placement and routing, from which the SPEF files are
       extracted
   * - ``ofdr_combiner_ss_100C_1v60.lib``, ``ofdr_combiner_ff_n40C_1v95.lib``
     - timing models at the slow and the fast corner
   * - ``ofdr_combiner.v``
     - netlist without supply pins and without fill, decap and tap cells, for
       simulation and timing
   * - ``ofdr_combiner_power.v``
     - netlist with ``VDD`` and ``VSS`` and all cells, for LVS of the chip
   * - ``ofdr_combiner_max.spef``, ``ofdr_combiner_min.spef``
     - parasitics with the PDK's calibre extraction rules, max RC for the slow
       corner and min RC for the fast one, extracted as sign-off extracts (in
       run ``handoff-1`` both files equalled sign-off's own)
   * - ``ofdr_combiner_func.sdc``, ``ofdr_combiner_shift.sdc``
     - the constraints of each mode as sign-off reads them, written out with
       every port delay tied to its reference register; the reason for each
       timing exception stands beside it in ``constraints/``
   * - ``layout.log``, ``spef_*.log``, ``liberty_*.log``, ``sdc_*.log``
     - logs of the sessions that wrote the views

Short text files in ``doc/handoff/`` are committed with the project and made
by ``make handoff-notes`` once ``make signoff`` has judged both revisions: the pin order (``pin_order.txt``), the spare
cell map (``spare_map.txt``) and the timing summary of each revision
(``timing_base.txt``, ``timing_respin.txt``). Each names its generator in its
first line.

Each timing model is written in a session that has only its own corner
loaded, so the fast model carries the fast clock-to-output delays. The
constraints behind the models are the functional ones without the driving
cell on ``clk_sample`` and ``hclk``, which the model would otherwise count into
every arc. The SRAMs have typical timing views only, so every arc through a
macro is an estimate. The models hold the functional mode, in which
``scan_en`` and ``scan_mode`` are held low and carry no arcs.

Ports and budgets
-----------------

The block's constraints drive each input with a ``sky130_fd_sc_hd__buf_4``
and load each output with 20 fF. The chip times its own loads and wires
against the Liberty models, whose pins give the capacitance and the slew and
load limits. Budgets are the part of the clock period that
the block leaves to the chip outside it. They count from the mean clock
arrival at the block's own port registers, not from the clock pin (see
Clocks).

.. list-table::
   :header-rows: 1

   * - interface
     - side
     - ports
     - clock
     - input delay, min to max
     - output delay, min to max
   * - samples and sweep start
     - west
     - ``in_sample_a``, ``in_sample_b``, ``in_phase``, ``in_delay``,
       ``in_sweep_start``
     - ``clk_sample``
     - 0 to 3.2 ns
     -
   * - output stream
     - east
     - ``out_data``, ``out_valid``, ``out_last``, ``out_ready`` (in)
     - ``clk_sample``
     - 0 to 3.6 ns
     - 0 to 3.6 ns
   * - AHB-Lite
     - north
     - ``h*``, ``hresetn`` included
     - ``hclk``
     - 0 to 11 ns
     - 0 to 11 ns
   * - scan
     - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - own chain's clock
     - 0 to a quarter of the period
     - 0 to a quarter of the period
   * - sample reset
     - west
     - ``rst_sample_n``
     - asynchronous
     - assertion within 9.0 ns
     -

``hburst``, ``hprot`` and ``htrans[0]`` are not read and have no gate behind
their pins, so the chip may connect or tie them as suits its bus. ``scan_en`` and
``scan_mode`` must be held low in functional use. Every crossing between the
two clocks is inside the block, with its own synchronizers.

Clocks and resets
-----------------

``clk_sample`` (110 MHz) enters on the west edge and ``hclk`` (50 MHz) on the
north edge. The two are asynchronous to each other. Each drives one clock tree
inside the block, with the macros' clock pins on the tree of their clock.
Because the trees are deep, the registers see each edge several nanoseconds
after the pin. The Liberty models carry this delay in their arcs, so the chip
must time the block through the models and balance its own tree against
them. Sign-off's mean arrival at the registers in the release run
``signoff-10`` (release 1.2):

.. list-table::
   :header-rows: 1

   * - clock
     - ss, 1.60 V, 100 C
     - tt, 1.80 V, 25 C
     - ff, 1.95 V, -40 C
   * - ``clk_sample``
     - 4.464 ns
     - 2.501 ns
     - 1.686 ns
   * - ``hclk``
     - 3.524 ns
     - 2.027 ns
     - 1.376 ns

Section 'Changes in release 1.2' gives release 1.1's figures beside these.

In release 1.1, against release 1.0's trees, measured on OpenROAD's extraction
at the slow corner (run ``clk-13``), the mean arrival at the port registers
came 0.08 ns earlier for ``clk_sample`` (4.017 against 4.093 ns) and 0.90 ns
earlier for ``hclk`` (3.151 against 4.052 ns), so a chip balanced to
release 1.0 had to take its own tree's delay down by as much; the timing
models carry the new arrivals.

The block has two reset pins, one for each clock domain. ``rst_sample_n`` is
asserted asynchronously and released inside the block through a two-flop
synchronizer. It must be held low for at least four ``clk_sample`` cycles.
``hresetn`` is used as it arrives, so the chip releases it synchronously to
``hclk``, as AMBA requires. Both clocks must run while either reset is
asserted, and at power-up both resets must be held low together for at least
three ``hclk`` cycles.

Either domain may be reset alone. A reset of ``hresetn`` alone clears CONTROL,
so the datapath stops as after a disable, while the sticky status bits, the
sweep counters and the twiddle table are kept. A reset of ``rst_sample_n``
alone clears the datapath, the sticky bits and the counters, drops
``out_valid`` at once (a sweep cut short has no ``out_last``) and keeps the
fabric registers, so framing starts again with the first ``in_sweep_start``
after the release if ENABLE is still set. In both cases every handshake
between the domains returns to idle. The interface document gives the full
behaviour, with the bus responses during a reset, in its section 'Reset of
one domain alone'.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, for the standard cells and the
SRAMs alike (the macros' ``vccd1`` and ``vssd1``). Its supply pins are its
met5 straps: 74 straps of each net, 3.2 um wide, run from the west edge to the
east edge at a pitch of 27.2 um, with VDD and VSS alternating 13.6 um apart.
The chip's grid must feed every strap at both ends, on the west and on the
east edge, where the abstract gives each strap a pin shape of its own
(1.6 um long). Sign-off's drop analysis takes its sources at these points,
1 um inside the die.

The block draws 230.1 mW at the slow corner on the sign-off workload (run
``signoff-15``, release 1.5, as in release 1.2; 241.1 mW in release 1.1
and 228.5 mW in release 1.0), which is about 144 mA on each rail at 1.60 V. The specification gives the block 3% of the supply as
static drop on each rail, counted from the strap ends, and run ``signoff-15``
measured 0.33% (5.2 mV),
with each macro counted at 4 mW. Drops add across the levels, so the chip's
grid from its pads to the strap ends must stay within whatever its own budget
leaves after the block's 3%.

Abstract
--------

The abstract blocks the whole outline, from (0, 0) to (2,700, 2,068) um, on
every layer from li1 to met5, and on the wells. Nothing of the chip may route
over the block. The chip reaches the signal pins at the die edge and the
supply straps at their ends.

.. list-table::
   :header-rows: 1

   * - pins
     - layer
     - shape at the edge
   * - west and east signals
     - met3
     - 0.8 x 0.3 um
   * - north and south signals
     - met2
     - 0.14 x 0.49 um
   * - ``VDD``, ``VSS``
     - met5
     - the straps, each with a 1.6 um end piece at both edges

The block's own signal wiring also runs outside its core, in the margins
between the core and the die edge on the north and south sides, because the
channel along the north edge is short of tracks and the write faces of the
southern row of SRAMs look at the south edge. In release 1.0's layout 567 nets
had wire in the 22.56 um above the core and 118 in the 21.76 um below it (run
``demand-1``). Release 1.1 keeps the north margin and leaves 5.44 um below the
core, and its nets there were not counted. The chip's routing must therefore
keep out of both margins as well as the core, so the blockage must not be
trimmed to the core area.

Besides the straps, the ``VDD`` pin has one met5 stripe from (779.36, 6.90)
to (862.38, 10.10) um that feeds the south band's rails, and the ``VSS`` pin
two pieces along the core's north edge, (87.29, 2,026.5) to
(224.59, 2,029.7) um and (222.99, 2,040.1) to (2,640.05, 2,043.3) um (run
``handoff-5``). They lie inside the blocked outline and need no connection
from the chip.

``doc/handoff/pin_order.txt`` gives the side, layer, order and centre of every
signal pin, counted on each side from its south or west end. The pins keep the
floorplan's order: each bus is grouped and ordered by bit, with bit 0 at the
south or west end. The respin's sign-off holds its pins and their order to
the base's, so the file serves both revisions.

Antennas at the pins
--------------------

The abstract gives each signal pin the antenna data of the block's side of the
net, so that the chip's antenna check can include it: the gate area behind
the pin (``ANTENNAGATEAREA``), the diffusion area on the net
(``ANTENNADIFFAREA``), the block's metal and cut areas by layer
(``ANTENNAPARTIALMETALAREA`` and its side and cut forms) and the largest
cumulative ratios inside the block. ``doc/handoff/pin_order.txt`` lists the
gate and diffusion areas of each pin and the diodes on its net.

Each input drives one cell inside the block, most often a buffer or
a hold delay cell, with a gate area of 0.126 to 0.495 um\ :sup:`2`. The
exceptions are the two clock pins, ``clk_sample`` with the
``sky130_fd_sc_hd__clkinv_16`` at the head of its tree (4.608 um\ :sup:`2`)
and ``hclk`` with 2.97 um\ :sup:`2`, ``scan_en`` (2.97 um\ :sup:`2`),
``scan_mode`` (0.99 um\ :sup:`2`), and the eight unread inputs, which drive
nothing. 11 inputs already have a diode on their net inside the block
(0.4347 um\ :sup:`2` each), placed by the router's antenna repair:
``rst_sample_n``, ``in_sweep_start``, the four ``in_delay`` bits, and
``in_sample_a[11]`` to ``in_sample_a[13]``, ``in_sample_b[4]`` and
``in_sample_b[5]``; ``doc/handoff/pin_order.txt`` names them. Every output is
driven by a cell with at least 0.34 um\ :sup:`2` of drain diffusion, most by a
``sky130_fd_sc_hd__buf_2`` (0.4455 um\ :sup:`2`). A long wire of the chip into
an input without a diode should get a diode at the chip's side, and the chip's
check must read the block's values from the abstract, since the block's own
check knows nothing of the chip's wires. These figures are from the base
revision of release 1.2 (``make handoff-notes`` after the release run
``signoff-10``); the values behind 108 of the 215 pins differ from release
1.1's, since other cells and wires now stand behind them.

Scan and test modes
-------------------

Every flip-flop of the block is a scan flop, on one of 16 chains, and each
chain stays inside one clock domain. A buffer stands between each scan port
and its chain, and no chain inverts.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0
     - ``hclk``
     - 288
   * - 1, 6, 11
     - ``clk_sample``
     - 1,080 each
   * - 2 to 5, 7 to 10, 12 to 15
     - ``clk_sample``
     - 1,081 each

``scan_en`` selects shift in every scan flop and is also the test enable of
each clock gate, so all gated clocks run while it is high. ``scan_mode`` is
held high for the whole test. It bypasses the reset synchronizer, so that
``rst_sample_n`` reaches the sample registers directly. In shift both clocks
run at 25 MHz, in phase, from one timing generator, so the block's
constraints time the two domains together in that mode. Shift and capture
cycles are both timed in ``ofdr_combiner_shift.sdc``. The chains were shifted
end to end in simulation on the final netlist of the release run ``signoff-10``
(16,500 flops, 1,209 bits a chain, no mismatch). No ATPG patterns come with the block,
and its fault coverage has not been measured.

Revisions
---------

The block comes in two revisions with the same ports, pins, pin order,
abstract, budgets, register map and reset values. The base revision is the
layout of the frozen RTL. The respin adds the fade hold of the specification's
section 'Respin: fade hold' and gives STATUS bit 10 (FADE_HOLD) its set
source. It changes only li1 and the layers above it, uses spare cells that
are already placed, and keeps all cells and the clock trees. Its GDS must
not differ from the base's below li1, which the project's own layer comparison
checks, so that both revisions share every mask below li1.

ID reads the same value in both, so software tells them apart by FADE_HOLD,
as the interface document describes in its section 'Revisions': with the
laser off, every segment after the first lies below the fade floor, and a
sweep sets bit 10 only in the respin. ``doc/handoff/spare_map.txt`` lists every
spare group with its cells and places, and which of them the respin uses
and which the base's own layout uses (a tie, for the enable synchronizer).

Changes in release 1.1
----------------------

Release 1.1 rebuilt the base layout on a new floorplan and clock structure,
and the respin on that base. What the chip connects to stays as it was:

- Pins: none moved. The pin order of release 1.0 (``doc/handoff/pin_order.txt``
  at commit ``8bc2c2f``) and that of release 1.1 agree for all 215 signal pins
  in side, order, name, direction, layer and centre, compared line by line.
  The antenna values behind 133 pins changed, as section 'Antennas at the
  pins' gives.
- Die and abstract: the outline is still 2,700 x 2,068 um, and the abstract
  still blocks all of it on every layer from li1 to met5. Inside it, the
  core's south edge came down from 20 um to 5.44 um above the die's edge, so
  that a band of rows stands in front of the SRAMs of the southern row; cells
  now stand from 5.44 um up. The band is under a soft placement blockage,
  which the chip does not see. The core is 2,659.72 x 2,040.00 um.
- Power: the supply pins are the same 74 straps of each net at the same
  places, with the same end pieces. The grid gained one VDD met5 stripe inside
  the block, from (779.36, 6.90) to (862.38, 10.10) um, which feeds the
  band's rails; it lies inside the blocked outline. The block draws
  241.1 mW against 228.5 mW at the slow corner, most of the difference in
  the clock network (37.2 against 27.1 mW), and the drop stays at 0.36%.
- Clocks: the clock trees are the project's designed structure (entry
  buffers, trunks along the channels, the clock gates at a hub and taps, the
  tree builder's trees below the taps) in place of the tree builder's own. The
  mean arrival at the port registers came about 0.08 ns earlier for
  ``clk_sample`` and 0.90 ns earlier for ``hclk`` at the slow corner
  (section 'Clocks and resets'), and the timing models carry the new
  figures. Each clock pin now drives a
  different first cell (section 'Antennas at the pins').
- Scan: the spare pool grew from 109 to 122 groups, so the chains are
  1,209 bits long instead of 1,207 (section 'Scan and test modes'). The scan
  ports and their order are unchanged.
- Timing at the ports: the budgets and constraints are unchanged. Sign-off's
  setup slack at the slow corner rose from +0.100 to +0.136 ns and hold at the
  fast corner from +0.060 to +0.095 ns.

Changes in release 1.2
----------------------

Release 1.2 rebuilt the base layout with another clock structure on the same
floorplan, and the respin on that base. What the chip connects to:

- Pins and die: unchanged. The pin order of release 1.2
  (``doc/handoff/pin_order.txt``) agrees with release 1.1's for all 215
  signal pins in side, order, name, direction, layer and centre, compared
  line by line. The antenna values behind 108 pins changed, as section
  'Antennas at the pins' gives; the abstract carries them. The outline, the
  core, the blocked abstract and the supply straps with their end pieces
  are as in release 1.1 (sign-off's power feeds match the same sources).
- Clocks: each clock is now the tree builder's tree from its pin, with the
  clock gates at the middle of their registers and no clock cell in the
  mouths of the gaps between the macro columns. The trees are later than
  release 1.1's: sign-off's mean arrival at the registers, in the release
  run ``signoff-10`` against ``signoff-8``:

  .. list-table::
     :header-rows: 1

     * - clock
       - ss, 1.60 V, 100 C
       - tt, 1.80 V, 25 C
       - ff, 1.95 V, -40 C
     * - ``clk_sample``
       - 4.464 ns (3.933)
       - 2.501 ns (2.224)
       - 1.686 ns (1.518)
     * - ``hclk``
       - 3.524 ns (3.173)
       - 2.027 ns (1.812)
       - 1.376 ns (1.237)

  The skew over the port registers at ss is 0.328 ns for ``clk_sample`` and
  0.079 ns for ``hclk`` (sign-off allows 0.5 and 0.6). The timing models
  carry the new arrivals, so a chip balanced to release 1.1 must add about
  0.5 ns to its own tree ahead of ``clk_sample`` and 0.35 ns ahead of
  ``hclk`` at ss.
- Power: the block draws 230.1 mW at the slow corner on the sign-off
  workload against 241.1 mW in release 1.1, most of it in the clock network
  (27.2 against 37.2 mW). The static drop is 0.33% (5.2 mV).
- Reset: the synchronized sample reset now reaches its registers through a
  buffer tree of its own. ``rst_sample_n``, its synchronizer and its timing
  at the port are unchanged.
- Scan: the spare pool grew from 122 to 123 groups, so chain 0 holds 288
  ``hclk`` flops and the sample chains 1,080 (chains 1, 6 and 11) or 1,081
  flops; the chains still shift 1,209 bits. The scan ports and their order
  are unchanged.
- Timing at the ports: the budgets and constraints are unchanged. Sign-off's
  setup slack at the slow corner is +0.126 ns (+0.136 in release 1.1) and
  hold at the fast corner +0.089 ns (+0.095), in the respin +0.124 and
  +0.089 ns (+0.136 and +0.025).

Changes in release 1.5
----------------------

Release 1.5 mends a sweep start in the first cycle after a sample reset,
which the block lost while ENABLE was set: the enable's synchronizer in the
sample registers now keeps following CONTROL.ENABLE through a sample reset.
The base keeps release 1.2's layout, in which the synchronizer's two flops
have their reset pins wired to a spare group's high tie, and the respin is
rebuilt on it. What the chip connects to:

- Pins and die: unchanged. The pin order (``doc/handoff/pin_order.txt``)
  is release 1.2's, and so is every wire of a net at a pin, which the
  abstract's antenna values come from.
- Clocks: the trees are release 1.2's, cell for cell. Sign-off's mean
  arrival at the registers in ``signoff-15``:

  .. list-table::
     :header-rows: 1

     * - clock
       - ss, 1.60 V, 100 C
       - tt, 1.80 V, 25 C
       - ff, 1.95 V, -40 C
     * - ``clk_sample``
       - 4.464 ns
       - 2.501 ns
       - 1.686 ns
     * - ``hclk``
       - 3.525 ns
       - 2.027 ns
       - 1.376 ns

  The skew over the port registers at ss is 0.328 ns for ``clk_sample`` and
  0.079 ns for ``hclk``.
- Power: 230.1 mW at the slow corner on the sign-off workload, 27.2 mW of
  it in the clock network; static drop 0.33% (5.2 mV).
- Timing at the ports: the budgets and constraints are unchanged. Sign-off's
  setup slack at the slow corner is +0.126 ns and hold at the fast corner
  +0.089 ns, the same in the respin.
- A chip that took release 1.4's views takes release 1.5's in their place:
  release 1.4's base was laid out afresh, and its ``hclk`` arrived about
  0.54 ns later at ss, 131 pins had other antenna values, and it drew
  232.3 mW.
- The 125 MHz grade keeps release 1.3's layout, with the synchronizer's two
  flops taken out of reset in the same way.

125 MHz grade
-------------

The 125 MHz grade (``ofdr_combiner_g125``) is the respin's function built for
a sample clock of 8.0 ns, for a front end at 125 MSPS. It drops into the
block's place on the chip: the same top module, outline, macro grid, pins,
pin order and pin layers as the base, which its floorplan check holds to
release 1.2's. What the chip sees differently:

- Clock: ``clk_sample`` at 125 MHz (8.0 ns). ``hclk`` stays at 50 MHz. Every
  crossing and asynchronous-input bound of the grade's constraints is one
  sample period, 8.0 ns. The shift mode is the base's (both clocks at
  25 MHz, in phase).
- Ports: the latencies, the budgets and the reset sequence are the
  respin's. SWEEPS_DELIVERED and SWEEPS_DROPPED count each event one sample
  cycle later, which a counter read does not show, as the specification's
  section '125 MHz grade' explains.
- Supplies: the met5 supply pins and straps are the base's. Over the cells
  the grade's met4 straps stand 108.56 um apart, four times the base's pitch,
  and gap W-W2 beside row R3 holds no cells (floorplan document, section
  '125 MHz grade'). Sign-off's power check reads 257.2 mW at the workload's
  activity (the base 230.1 mW at 110 MHz), 30.9 mW of it in the clock
  network, and its static drop 0.50% at the slow corner, within the 3%.
- Cells: 91,659 synthesized (the base 83,821); the spare pool is the base's
  script, 123 groups and 1.56% of cell area, every site within 145.1 um of a
  group; its map comes with the hand-off views.
- Timing: sign-off's slack check passes in both modes at every corner, with
  setup +0.216 ns at func ss and hold +0.052 ns at shift ff.

``make handoff`` builds the grade's views after ``make signoff``, as the
base's, in ``build/handoff/g125/``: GDS, LEF, Liberty, netlists, SPEF, SDC,
spare-cell map, pin order and the timing summary of its sign-off run.

The grade is not signed off: its sign-off run in ``signoff-15`` gives
SIGNOFF OPEN, every check passing but mutants (25 of 30 drawn mutants caught, 26 needed), which
stays listed because the bench that sign-off runs is the locked copy and
can take no better test.

What is not signed off
----------------------

Both revisions of release 1.5 are signed off on the same base layout,
release 1.2's (the banded floorplan with the units placed by script, the
south band's rows and the balanced clock structure) with the enable
synchronizer's two reset pins on a spare group's high tie (``unreset-1``).
The release run ``signoff-15`` (commit ``a4c8dc8``, from a clean checkout
beside the locked copy of the testbench) gave the base SIGNOFF PASS with
setup +0.126 ns and hold +0.089 ns at their worst corners, and the respin
SIGNOFF PASS with the same figures, the frozen table unchanged and no cell
added, moved, removed or resized. Neither has a slew, load or antenna miss,
and both have 0 DRC markers and a clean LVS. ``doc/handoff/timing_base.txt``
and ``doc/handoff/timing_respin.txt`` come from the reports of
``signoff-15``. Release 1.4 (commit ``f119980``, release run ``signoff-14``),
whose base release 1.5 replaces, release 1.2 (commit ``8edd534``, release
run ``signoff-10``) and release 1.3 (commit ``b212a22``, release run
``signoff-13``) stay as they were signed off.
Release 1.1 (commit ``edbdd67``, release run ``signoff-8``) and release 1.0
(commit ``8bc2c2f``, release run ``signoff-6``) stay as they were signed off.

The SRAM macros have typical timing views only, so paths through them are
estimates at the slow and fast corners, and their power and the IR drop are
estimates too. No ATPG patterns come with the block.
