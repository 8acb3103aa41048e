signoff-6: the release run of release 1.0
=========================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of
commit ``8bc2c2f`` (release 1.0) with an empty build folder. It built
everything from the committed files: synthesis, the base layout to the GDS,
the flow's last timing reading, the project's own checks, the scan shift and
the whole ``signoff run`` of the base; then the respin's patched RTL, its
synthesis, the change on the spare cells, its layout, the layer comparison
below li1, its timing reading, its scan shift and the whole ``signoff run``
of the respin. It took 77 minutes, 56 of them in the two DRC runs, and
``make`` exited 0.

Both layouts came out byte for byte as before: the base's final DEF as
``route-7``'s (sha256 ``2117f41dbd1f9c6a``) and the respin's as
``respin-eco-5``'s (``20be0d0a39437d85``), so the figures equal those of
``signoff-4`` and ``signoff-5``.

Verdicts::

   SIGNOFF PASS ofdr_combiner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofdr_combiner-respin: 30 passed; not applicable: rebuilt, levels, faults, record

Report lines
------------

::

   base    PASS  slack 48 of 48, electrical 19 of 19, antenna 1 of 1, ir 2 of 2, drc 3 of 3, lvs 11 of 11
           ir: drop/VDD 0.34631 %, drop/VSS 0.35094 % (at most 3)
           figures: die_area_um2=5.5836e+06 power_mw=228.54 setup_slack_ns=0.099955 hold_slack_ns=0.059798
   respin  PASS  slack 48 of 48, electrical 19 of 19, frozen 6 of 6, equiv 6 of 6, drc 3 of 3, lvs 11 of 11
           frozen: placement, base_layers, clock_tree, pins, pin_order, outline: 0 changes
           goals: cells_added, cells_moved, cells_removed, cells_resized 0 (at most 0)
           figures: die_area_um2=5.5836e+06 power_mw=227.91 setup_slack_ns=0.099954 hold_slack_ns=0.063051

.. list-table::
   :header-rows: 1

   * - check
     - base
     - respin
   * - flow's timing reading, func ss setup / hold ns (``make final-timing``)
     - +0.099 / +0.369
     - +0.099 / +0.369
   * - sign-off, worst setup ns (func, ss)
     - +0.100
     - +0.100
   * - flow's timing reading, shift ff hold ns
     - +0.060
     - +0.063
   * - sign-off, worst hold ns (shift, ff)
     - +0.060
     - +0.063
   * - power feeds, floorplan (189 items), spares, clocks, four-state
     - PASS
     - not run for the respin (its cells, places and trees are the base's)
   * - scan shift of the final netlist, 16 chains of 1,207 bits
     - PASS
     - PASS
   * - layers below li1 against the base (30 pairs)
     - not applicable
     - PASS, 0 differ

The flow's last reading agrees with sign-off within 1 ps at both binding
corners. The clocks check gave ``clk_sample`` a mean of 3.868 ns and a skew
of 0.384 ns at the slow corner, and ``hclk`` 3.794 and 0.266 ns.

After the run, ``make handoff`` in the same folder built both revisions'
views.
