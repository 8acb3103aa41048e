signoff-5: the respin at the locked outline
===========================================

``make signoff-respin SIGNOFF_FLAGS=--record THREADS=8`` ran from an archive
of commit ``bb21086`` laid over the folder of ``signoff-4``. The flow rebuilt
the base from its floorplan onwards, and its final DEF came out byte for
byte as ``route-7``'s (sha256 ``2117f41dbd1f9c6a``). Then the respin's ECO
(``respin-eco-5``), its final stage, the layer comparison below li1, the scan
shift of the respin's final netlist and the whole ``signoff run`` of
``signoff/ofdr_combiner_respin.toml`` in both modes at every corner. From the
start to the verdict took 39 minutes, 27 of them in DRC.

Verdict: ``SIGNOFF PASS ofdr_combiner-respin: 30 passed; not applicable:
rebuilt, levels, faults, record`` (record wrote 14 figures to
``runs/signoff.csv``).

Report lines
------------

::

   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
           placement: 0 changes, base_layers: 0 changes, clock_tree: 0 changes,
           pins: 0 changes, pin_order: 0 changes, outline: 0 changes
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.34506 % (at most 3), drop/VSS: 0.34962 % (at most 3)
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        6 of 6 items passed
           cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0 (at most 0)
   figures: die_area_um2=5.5836e+06 power_mw=227.91 setup_slack_ns=0.099954
            hold_slack_ns=0.063051 timed_endpoints=85387

.. list-table::
   :header-rows: 1

   * - figure
     - base (``signoff-4``)
     - respin (``signoff-5``)
   * - setup WNS ns (func, ss)
     - +0.100
     - +0.100
   * - hold WNS ns (shift, ff)
     - +0.060
     - +0.063
   * - static IR drop
     - 0.35% (5.6 mV) at 228.5 mW
     - 0.35% (5.6 mV) at 227.9 mW
   * - wire length m
     - 4.741
     - 4.744
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

The project's checks in the same run: ``respin-compare`` found the 30 layer
and datatype pairs below li1 equal, and the scan shift of the respin's final
netlist passed. The respin's hand-off notes (``doc/handoff/timing_respin.txt``
and the respin column of ``doc/handoff/spare_map.txt``: 18 cells in 10
groups) were made from this run with ``make handoff-notes-respin``.

On the respin's layout the flow's reading on OpenROAD's extraction
(``make final-timing-respin``, commit ``d539f3f``, run apart from this
record) gave setup +0.099 and hold +0.369 ns at ss and +2.991 and +0.107 ns at
ff in func mode, and hold +0.063 ns at ff in shift mode, within 1 ps of this
run's figures.

Not in this record: the base's half, which ``signoff-4`` judged on the same
layout, and the final-timing step, which the sign-off targets gained after
``bb21086``.
