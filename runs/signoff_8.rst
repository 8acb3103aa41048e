signoff-8: the release run of release 1.1
=========================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of
commit ``edbdd67`` (release 1.1, tag ``release-1.1``) with an empty build
folder, from 09:11 to 11:40 UTC (148 minutes). It built everything from the
committed files: synthesis, the base layout to the GDS, the flow's last timing
reading, the project's own checks, the scan shift and the whole ``signoff
run`` of the base; then the respin's patched RTL, its synthesis, the change on
the spare cells, its layout, the layer comparison below li1, its timing
reading, its scan shift and the whole ``signoff run`` of the respin. ``make``
exited 0.

Both layouts came out byte for byte as in ``signoff-7``: the base's final DEF
as ``fp-d-7``'s (sha256 ``8fd6f8a8bedd4ba2``) and the respin's as
``8b3ba95df8b53c2d``, so every figure equals that run's.

Verdicts::

   SIGNOFF PASS ofdr_combiner: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofdr_combiner-respin: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The clone stood under ``/var/cache``, where no locked copy of the testbench
lies beside the project, so the lock check was not applicable in this run.
``signoff run signoff/ofdr_combiner.toml --only lock`` and the same for the
respin's configuration, on a fresh clone of ``edbdd67`` where the copy is
found, passed (3 of 3 and 2 of 2 items); ``tb/`` is the same at ``36bf633``,
where ``signoff-7`` passed the lock check in both revisions.

Report lines
------------

::

   base    figures: die_area_um2=5.5836e+06 core_area_um2=5.4258e+06 cell_area_um2=1.1518e+06 wire_length_um=5.1999e+06
                    power_mw=241.12 period_ns=9.09 setup_slack_ns=0.13604 hold_slack_ns=0.09534 timed_endpoints=85502
   respin  figures: synth_cells=83233 wire_length_um=5.2034e+06 power_mw=240.33 setup_slack_ns=0.13568 hold_slack_ns=0.024704

.. list-table::
   :header-rows: 1

   * - check
     - base
     - respin
   * - flow's timing reading, func ss setup / hold ns
     - +0.135 / +0.460
     - +0.135 / +0.459
   * - flow's timing reading, ff hold ns (func / shift)
     - +0.095 / +0.095
     - +0.095 / +0.025
   * - antenna stage
     - 0 violating pins before and after
     - not run (the respin's router check: 0 antenna nets)
   * - power feeds, floorplan (211 of 211), spares, clocks, four-state
     - PASS
     - not run for the respin (its cells, places and trees are the base's)
   * - respin change
     - not applicable
     - PASS: setup 0.142 -> 0.142 ns, hold 0.106 -> 0.106 ns on the flow's
       extraction, slew or load misses 2 -> 0
   * - scan shift of the final netlist, 16 chains of 1,209 bits
     - PASS
     - PASS
   * - layers below li1 against the base (30 pairs)
     - not applicable
     - PASS, 0 differ

``runs/signoff.csv`` holds the figures that this run's ``--record`` wrote.
