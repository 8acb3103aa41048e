signoff-7: the whole sign-off of both revisions on the release 1.1 options
==========================================================================

``make signoff FLOORPLAN=banded UNIT_PLACEMENT=script CLOCK_STRUCTURE=designed
RESPIN_WEAK_CAP=0.09 SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of
commit ``36bf633``, where these were still options and release 1.0's layout
the default, with an empty build folder. It built everything from the
committed files, as the release run does: synthesis, the base layout to the
GDS, the flow's last timing reading, the project's own checks, the scan shift
and the whole ``signoff run`` of the base; then the respin's patched RTL, its
synthesis, the change on the spare cells, its layout, the layer comparison
below li1, its timing reading, its scan shift and the whole ``signoff run``
of the respin. It took 179 minutes; the DRC check, the last to end, ended 3,923 s
into the base's ``signoff run`` and 3,235 s into the respin's. ``make``
reported no failed step. CI's test command ran beside it at 4 threads from 07:52
to 08:31, during the base's DRC and the respin's layout.

The base's final DEF came out byte for byte as ``fp-d-7``'s (sha256
``8fd6f8a8bedd4ba2``); the respin's is ``8b3ba95df8b53c2d``.

Verdicts::

   SIGNOFF PASS ofdr_combiner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofdr_combiner-respin: 30 passed; not applicable: rebuilt, levels, faults, record

Report lines
------------

::

   base    PASS  slack 48 of 48, electrical 19 of 19, clocks 16 of 16, antenna 1 of 1, ir 2 of 2, drc 3 of 3, lvs 11 of 11
           ir: drop/VDD 0.35163 %, drop/VSS 0.35694 % (at most 3)
           figures: die_area_um2=5.5836e+06 core_area_um2=5.4258e+06 power_mw=241.12 setup_slack_ns=0.13604 hold_slack_ns=0.09534
           clock_power_mw=37.23 clock_skew_ns=0.56528 port_skew_ns=0.37911
   respin  PASS  slack 48 of 48, electrical 19 of 19, frozen 6 of 6, equiv 6 of 6, drc 3 of 3, lvs 11 of 11
           frozen: placement, base_layers, clock_tree, pins, pin_order, outline: 0 changes
           goals: cells_added, cells_moved, cells_removed, cells_resized 0 (at most 0)
           figures: die_area_um2=5.5836e+06 power_mw=240.33 setup_slack_ns=0.13568 hold_slack_ns=0.024704

.. list-table::
   :header-rows: 1

   * - check
     - base
     - respin
   * - flow's timing reading, func ss setup / hold ns (``make final-timing``)
     - +0.135 / +0.460
     - +0.135 / +0.459
   * - sign-off, worst setup ns (func, ss)
     - +0.136
     - +0.136
   * - flow's timing reading, ff hold ns (func / shift)
     - +0.095 / +0.095
     - +0.095 / +0.025
   * - sign-off, worst hold ns (ff)
     - +0.095 (func and shift)
     - +0.025 (shift)
   * - antenna stage at every macro pin and net
     - 0 violating pins before and after, database passed on unchanged
     - the router's check: 0 antenna nets
   * - power feeds, floorplan (211 items), spares, clocks, four-state
     - PASS
     - not run for the respin (its cells, places and trees are the base's)
   * - scan shift of the final netlist, 16 chains of 1,209 bits
     - PASS
     - PASS
   * - layers below li1 against the base (30 pairs)
     - not applicable
     - PASS, 0 differ

The floorplan check's 211 items include the outline of the banded floorplan
(core margins 20.24, 5.44, 20.04 and 22.56 um, the south one two rows), the
height of every channel and band (the south bands 8.76 to 10.42 um against
at least 8.16, C4 19.84 against 19.80), the band's blockage and the units'
places (resampler 99.8%, combiner 99.7%, estimator 99.5% and output FIFO
99.7% of their cell area inside their boxes, at least 90%), and a start of
57.3% of the 1.676 mm\ :sup:`2` outside macros, halos and blockages. The
spare check found 122 groups of 1,346 cells, 1.59% of the cell area, with the
farthest site 132.9 um from a group.

The clocks check, on the flow's extraction with one corner loaded, gave
``clk_sample`` a mean of 3.876 ns and a spread of 0.519 ns over its 16,210
sinks at the slow corner, and ``hclk`` 3.117 and 0.452 ns over 287.
Sign-off's clocks check gave the port registers a skew of 0.222 ns
(``clk_sample``, at most 0.5) and 0.149 ns (``hclk``, at most 0.6) at the
slow corner in the functional mode.

The respin's change took 3 spare gates for the estimator's part and 16 spare
gates and a spare flop for the sample registers' part (two ORs shared with
the estimator's part, 8 repeaters on long connections), 17 gates in all, with 0 cells moved, resized, added or removed and 0
router violations. Its worst hold path is new: in the shift mode, where both
clocks are timed as one, ``u_registers.clear_mask[2]`` reaches
``u_sample_registers.sticky[2]`` through three spare gates (NAND, AND, OR)
with +0.025 ns, against +0.063 ns for release 1.0's respin. In the
functional mode the two registers are in unrelated clocks.
