handoff-2: the base revision's views from a clean checkout
==========================================================

An archive of commit ``b5a5e49`` was unpacked into an empty folder, and
``make handoff-base THREADS=2`` ran there from nothing: synthesis, the whole
layout flow with the ECO stage as it stands on that commit, the GDS, and then
the views. It ended with exit code 0 after 1,064 s, of which the views took
about two minutes. Every file that the target lists was written and is not
empty.

The ECO stage of this flow read the routed layout at a setup WNS of -0.064 ns
and left it at +0.260 ns, with hold at +0.061 ns on the min extraction and no
router violation. Sign-off was not run on this layout, so the committed
hand-off notes stay those of ``handoff-1``. Nothing of the respin was built.
