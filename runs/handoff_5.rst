handoff-5: the hand-off views of release 1.1
============================================

``make handoff handoff-notes FLOORPLAN=banded UNIT_PLACEMENT=script
CLOCK_STRUCTURE=designed RESPIN_WEAK_CAP=0.09 THREADS=4`` ran in the build
folder of ``signoff-7`` right after that run (commit ``36bf633``, whose
options are release 1.1's defaults), on its final databases, without
rebuilding any stage. It wrote both revisions' views into
``build/handoff/base/`` and ``build/handoff/respin/`` and the notes in
``doc/handoff/`` in 12 minutes, and exited 0.

What was compared, by hand, on these views:

- Pins: the new ``doc/handoff/pin_order.txt`` against release 1.0's, on the
  first seven columns (side, order, name, direction, layer and the centre's x
  and y): all 215 lines equal. The antenna columns differ on 133 pins.
- Abstract: the obstruction is the whole outline, (0, 0) to (2,700, 2,068)
  um, on nwell, pwell and li1 to met5. ``VDD`` has 74 straps across the die,
  148 end pieces and one stripe from (779.36, 6.90) to (862.38, 10.10) um,
  the band's feed; ``VSS`` has 74 straps, 148 end pieces and two pieces along
  the core's north edge, (87.29, 2,026.5) to (224.59, 2,029.7) and
  (222.99, 2,040.1) to (2,640.05, 2,043.3) um.
- Parasitics: the base's ``ofdr_combiner_max.spef`` and
  ``ofdr_combiner_min.spef`` equal sign-off's own ``ss_100C_1v60.spef`` and
  ``ff_n40C_1v95.spef`` of ``signoff-7`` line for line below the header,
  whose date differs.

The timing summaries in ``doc/handoff/`` come from ``signoff-7``'s reports
(base layout sha256 ``8fd6f8a8bedd4ba2``), and the spare map gives 122
groups of 1,346 cells, 18 of them in 14 groups used by the respin (the map
counts the spare flop with the gates).
