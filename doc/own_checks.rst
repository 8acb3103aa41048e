Own simulation checks
=====================

Two short simulations and one layout comparison cover what the top-level
testbench and sign-off leave open. The first starts the RTL with every register unknown and checks that
the control outputs are known once the resets act. The second takes the
placed netlist with its stitched scan chains and shifts a pattern through
every chain. Both run in the four-state simulator and are started with
``make fourstate`` and ``make scan-shift`` (the targets and the scripts are in
``tools/``, see ``tools/README.rst``). Each takes a few seconds with 4 threads.
A third check, of the layout's clock trees, is described after them.

Four-state start-up
-------------------

``tb/fourstate_tb.sv`` (top ``ofdr_combiner_fourstate_tb``) instantiates the
whole block with the file list of ``design.json``, the kit's SRAM models (a
copy with ``VERBOSE`` set to 0 under ``build/fourstate/``) and the kit's
functional cell models for the clock-gate cell. Nothing is initialized, so
every flop and every memory word starts unknown. ``clk_sample`` runs at
9.09 ns and ``hclk`` at 20 ns, 3.7 ns late, so their edges drift against each
other.

The run goes as software would drive the block:

#. Both reset pins are unknown for 2 ns, as at power-up, then asserted.
#. ``hresetn`` is released after six ``hclk`` cycles, just after a rising
   edge, and ``rst_sample_n`` five ``clk_sample`` cycles later.
#. STATUS is polled until it reads 0x0000_0001, all 512 twiddle words are
   written from ``tests/cases/twiddle.hex``, six of them are read back, ID is
   read and an unmapped address (0x014) must answer with ERROR.
#. CONTROL is written with ENABLE and AVG_SHIFT 3, and STATUS is polled
   until STOPPED and PENDING are clear.
#. The first 6,208 lines of ``tests/cases/workload/stimulus.hex`` are played
   (three sweeps, starting at line 64) while the sink drops ``out_ready`` one
   cycle in 29. Meanwhile the bus reads both sweep counters, waits 200
   ``hclk`` cycles and reads them again, until the stimulus ends.
#. ENABLE is cleared, STATUS is polled until STOPPED is set, and the flush
   must have pushed out exactly 3 sweeps (3,072 words with three
   ``out_last``), which SWEEPS_DELIVERED must also show.

Checks run on the falling edge of each clock, from the first rising edge at
which that domain's reset pin is low to the end of the run. We start at the
assertion and not at the release because the interface document wants
``out_valid`` low during a sample reset, and AHB-Lite wants ``hreadyout``
high during ``hresetn``, so these outputs must be known there too.

.. list-table::
   :header-rows: 1

   * - clock
     - must be known (no X or Z)
   * - ``clk_sample``
     - ``out_valid``, ``out_last``, ``scan_out``, and ``out_data`` while
       ``out_valid`` is high
   * - ``hclk``
     - ``hreadyout``, ``hresp``, ``scan_out``, and ``hrdata`` in the last
       cycle of a read answered with OKAY

Two checks guard against a run that proves nothing. At 1 ns, before any
reset, ``out_valid`` and ``hreadyout`` must still be unknown, which fails a
run whose registers did not start unknown. At the end, at least one cycle of
each domain and at least one read must have been checked, and the three
sweeps must have come out. The last line is ``FOURSTATE PASS`` or the run
ends with an error and a non-zero exit code, and ``tools/fourstate.sh``
passes only on exit code 0 together with that line. A watchdog ends the run
at 400 us of simulated time.

``tools/fourstate.sh RTL_FOLDER`` takes every source of ``design.json`` from
another folder with the same file names, which is how the failing runs below
were made.

Scan shift
----------

``tools/scan_shift.py`` reads the placed netlist
(``build/flow/place/ofdr_combiner.v`` by default, ``--netlist`` for another
one, such as the routed netlist once it exists) into a copy under
``build/scan_shift/``, since the layout flow can rewrite the file during a
run. It then traces the chains in that copy:

* From ``scan_in[i]`` it follows the net through buffers, delay cells and
  inverters to the one ``SCD`` pin it feeds, then from that flop's ``Q`` to
  the next ``SCD``, until it reaches ``scan_out[i]``. Inverters are counted,
  so a chain that inverts is expected to.
* A net that feeds no scan input, or more than one, a flop reached twice, a
  chain that leaves on another ``scan_out`` bit, a missing port and a chain
  whose flops are not all on one clock (traced back through buffers and
  clock gates to ``clk_sample`` or ``hclk``) each fail the check.
* Every scan flop of the netlist must lie in exactly one of the 16 chains.
  A swapped or cut link leaves flops out, so it fails here even where the
  remaining chain would still shift.
* A line the reader can't parse, a cell without a model and a file without
  the complete ``ofdr_combiner`` module fail as an unreadable netlist.

The chains are written to ``chains.txt`` and ``chain_flops.txt`` (the flops
in shift order), and the length, clock and inversion of each chain to
``chains.hex``, which ``tb/scan_shift_tb.sv`` reads. The bench runs the
netlist with the kit's functional cell models and SRAM models, without
specify blocks. Flop and latch outputs change 1 ns after their clock edge
(``UNIT_DELAY`` of the cell models), so a flop whose clock passes more
buffers than its neighbour's can't take the neighbour's new bit in the same
edge. This matters once the clock tree is built. The placed netlist has no
tree yet and also passes with zero delay.

Shift mode is ``scan_mode`` and ``scan_en`` high, ``rst_sample_n`` and
``hresetn`` held high (the sample reset reaches the flops through the
``scan_mode`` bypass of the reset synchronizer), both clocks at 40 ns
(``hclk`` 10 ns behind) and every functional input at 0. Flops behind the
clock gates get their clock because each gate's test enable is ``scan_en``.
Each chain gets its own pseudo-random pattern (xorshift, seed 1), 128 bits
longer than the longest chain. ``scan_in`` changes and ``scan_out`` is read
on the falling edge of the chain's clock. After rising edge ``e`` the chain's
``scan_out`` must show the bit that went in at edge ``e - length + 1``, and
one edge earlier it must still be unknown, since every flop starts unknown.
A lost, flipped or extra bit, a chain that is too short or too long and an
unknown bit therefore all fail. The last line is ``SCAN SHIFT PASS`` only
when all 16 chains had no mismatch and compared every bit, and
``tools/scan_shift.py`` also wants exit code 0 and one result line a chain.

Clock trees
-----------

``flow/check_clocks.tcl`` (``make clocks``) reports the clock trees of a
saved layout, which sign-off's clocks check does not give in this form. It
runs once for each corner, in a session that has only that corner's
libraries loaded, so that no figure mixes the delays of the slow and the
fast corner. For each clock it gives the number of register clock pins, the
insertion delay at them (midway between the early and the late arrival of
the rising edge) as minimum, 1st percentile, mean, 99th percentile and
maximum, the skew as maximum less minimum, and the range of the macros'
clock pins, followed by the timer's ``report_clock_skew``. ``make clocks``
runs it on the database after the ECO round at both corners, and with
``STOCK_ODB`` set it adds the same rows for a second database, such as the
tree builder's stock tree on the same placement, so that a report shows the
structure before and after.

The check fails where a clock reaches no register, where a macro clock pin
is reached by no clock, where no macro clock pin is found, and where the
timer gives no arrival at a register or macro clock pin. The skew of the
registers on port paths is not judged here, because sign-off's clocks check
judges it.

Results
-------

Both checks pass. The figures are from a run of ``tools/fourstate.sh`` on
the RTL of commit 41cbbaf (``SAMPLE_WIDTH`` 16) and a run of ``make
scan-shift`` on the placed netlist written on 2026-12-22 at 03:58 UTC
(SHA-1 a50ef5c3). CI runs the shift on the routed netlist after the ECO round.
On that netlist of run ``route-4``, with the clock trees and the spare flops,
the 16,465 scan flops lie on the 16 chains (281 on ``hclk`` in chain 0, 1,078
or 1,079 on ``clk_sample`` in each of the others), and 1,207 bits shifted
through each with no mismatch. On the final netlist of release 1.1 (run
``signoff-7``, base and respin), the 16,497 scan flops lie on the 16 chains
(287 on ``hclk`` in chain 0, 1,080 or 1,081 on ``clk_sample`` in each of the
others), and 1,209 bits shifted through each with no mismatch.

The clock check passed on the tree step's database of run ``clk-9`` at both
corners, with placement parasitics (``runs/clk_9.rst`` has its rows), and on
the routed database of the designed clock structure in run ``signoff-7`` at
both corners, with the flow's extraction (``clk_sample`` 3.876 ns mean and
0.519 ns spread over 16,210 sinks at the slow corner, ``hclk`` 3.117 and
0.452 ns over 287).

.. list-table:: four-state start-up
   :header-rows: 1

   * - figure
     - value
   * - ``clk_sample`` cycles checked
     - 13,195
   * - ``hclk`` cycles checked
     - 5,996
   * - reads whose ``hrdata`` was checked
     - 664
   * - words and sweeps out
     - 3,072 and 3
   * - unknown outputs
     - 0

.. list-table:: scan shift (16,006 scan flops, all in chains, no inverting chain)
   :header-rows: 1

   * - chain
     - clock
     - flops
     - bits compared
     - mismatches
   * - 0
     - ``hclk``
     - 161
     - 1,025
     - 0
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - ``clk_sample``
     - 1,056 each
     - 130 each
     - 0
   * - 3, 6, 9, 12, 15
     - ``clk_sample``
     - 1,057 each
     - 129 each
     - 0

Seen to fail
------------

Each check was run on bad inputs made under ``build/``, and each of these
runs failed with a non-zero exit code.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - four-state
     - RTL copy with ``avail_q <= 1'b0;`` taken out of the reset of
       ``output_fifo``
     - ``out_valid`` unknown from 191 ns on, the first ``clk_sample`` check
       after the synchronizer released the sample domain, 24,268 unknown
       outputs, no word out, and ``credit_covers_words`` failed
   * - four-state
     - RTL copy with ``hresp <= 1'b0;`` taken out of the reset of
       ``ahb_registers``
     - ``hresp`` unknown in the 6 ``hclk`` checks during ``hresetn``,
       known after the first edge of the release (so a check that began at
       the release would have missed it)
   * - four-state
     - RTL copy with the low byte of the ID constant set to ``xx``
     - ``hrdata`` of the ID read unknown
   * - four-state
     - unchanged RTL with the simulator told to start registers at 0
     - ``out_valid`` and ``hreadyout`` known before the resets
   * - scan shift
     - netlist copy with ``SCE`` of flop 500 of chain 7 tied low
     - the trace passes, and chain 7 shows 130 mismatches of 130 compared
   * - scan shift
     - netlist copy with ``SCE`` of the clock gate
       ``u_combiner.u_coefficient_gate.u_cell`` tied low
     - chains 12 to 15 show mismatches on every compared bit
   * - scan shift
     - netlist copy with the ``SCD`` connections of flops 200 and 700 of
       chain 4 swapped
     - chain 4 is traced with 556 flops, and 500 scan flops are in no chain
   * - scan shift
     - netlist copy with ``SCD`` of flop 300 of chain 12 tied low
     - chain 12 ends after 300 flops, and 757 scan flops are in no chain
   * - scan shift
     - the netlist cut off after 12,000,000 bytes, and a path that does not
       exist
     - netlist not read
   * - clock trees
     - a copy of the tree step's database of run ``clk-9`` with the ``hclk``
       pin cut from its entry cell, made by ``tests/cases/clocks/cut_hclk.tcl``
       (``IN_ODB`` and ``OUT_ODB`` name the two databases), checked at the
       slow corner with placement parasitics
     - ``FAIL bad slow: hclk reaches no register`` and ``FAIL bad slow: no
       clock reaches u_fft.u_twiddle.u_macro/clk0``, exit code 1; the
       ``clk_sample`` row is still reported
   * - clock trees
     - ``CLOCK_CORNER=typical``, a corner the check does not know
     - stopped with ``check_clocks.tcl: CLOCK_CORNER is typical`` before any
       database is read, exit code 1

Open points
-----------

* The routed netlist does not exist yet, so only the placed netlist was
  shifted. ``make scan-shift SCAN_NETLIST=...`` runs the same check on it.
* Only shift is checked. Capture, the scan mode of the SRAM inputs and the
  shift timing are not.
* The four-state run covers power-up, the twiddle load, three sweeps and a
  disable. A reset of one domain alone, stall overflow and a re-enable during
  the flush are not run, and their X behaviour is unchecked.
* RTL simulation is optimistic about unknowns: an ``if`` or ``case`` on an
  unknown condition takes one branch and can hide it. Running the same bench
  on the synthesized netlist would remove that, but it was not tried.
* The four-state run checks only the outputs. An internal register that
  stays unknown without reaching an output in this run is not found.

Layers below li1 of the respin
==============================

The respin may change only the masks from li1 up, so
``flow/compare_base_layers.py`` (``make respin-compare``) compares the base's
final GDS with the respin's on every other layer. It reads both files with
KLayout's Python module, takes every layer and datatype that either file holds
except li1, mcon, met1 to met5 with their vias, the pad opening and the MiM
capacitor plates (GDS layers 67 to 72, 76, 89 and 97), and forms the
exclusive OR of the two files' shapes on each one, flattened through the
hierarchy. A cell that moved therefore shows up even though its own
definition is unchanged. Text labels on those layers are compared in the same
way. The check fails on any polygon or label in an exclusive OR, on files
whose top cells or database units differ, on a file with more than one top
cell, and when neither file has a layer below li1. Its table of layers goes to
``build/respin/compare/layers.txt``.

In sky130 the compared layers are the wells, diffusion and taps, poly,
licon, the implants, the threshold and resistor markers, the cell outlines
and boundaries, and whatever marker layers the macros bring: 30 layer and
datatype pairs in the base's GDS. One pass over two files of 178 MB takes
about two minutes.

Seen to fail
------------

``tests/move_one_cell.py`` writes a copy of a GDS with one logic cell moved by
one site (0.46 um) in x, the cell nearest the die's origin, so that it picks
the same one every time. ``make respin-compare-moved`` makes that copy of the
base's GDS and passes only if the comparison then fails. On the base GDS of
the layout built at 16:14 UTC on 2026-12-22 the generator moved the
``sky130_fd_sc_hd__buf_1`` at (24.840, 21.760) um, and the comparison failed
with exit code 1 on 12 of the 30 layers, among them diffusion (65/20, four
polygons, 1.21 um\ :sup:`2`), poly (66/20, ten polygons) and licon (66/44,
22 polygons), all within 2 um of the cell. The same script passed on the
base's GDS against itself.

Result
------

On the respin layout of run ``respin-eco-3`` against its base, the comparison
passed: 30 layer and datatype pairs below li1, none different, in 242 s. That
run's base was a trial database, not the base revision that will ship.
