handoff-4: make handoff for both revisions from a clean checkout
================================================================

An archive of commit ``3c2d1b2``, which holds the hand-off targets, the
respin's RTL patches and the respin's ECO targets together, was unpacked into
an empty folder, and ``make handoff THREADS=2`` ran there.

The base half passed. Synthesis, the layout flow with its ECO and antenna
stages, the GDS and every base view were done after about 694 s. The ECO
stage took setup from -0.035 to +0.041 ns by the flow's own timing, and the
antenna stage repaired three pins and left no violation.

The respin half stopped in the respin's ECO script, about a minute later, and
the target failed with exit code 2 after 749 s in all. The change was mapped
onto spare cells and routed with no cell moved, no router violation and no
antenna net, and setup and hold stayed at +0.057 and +0.098 ns, but the new
wiring left seven slew and capacitance misses, so the script stopped:

::

   respin: setup WNS 0.057 -> 0.057 ns, hold WNS 0.098 -> 0.098 ns, slew or capacitance misses 0 -> 7
   FAIL spare_072_and/A                         0.75    1.45   -0.70 (VIOLATED)
   FAIL u_estimator.u_solver._4352_/Y           0.75    1.45   -0.70 (VIOLATED)
   FAIL spare_060_or/A                          0.75    0.87   -0.12 (VIOLATED)
   Error: respin_eco.tcl, 702 respin_eco.tcl: 7 faults

The worst is the single enable net of the phase-reference register
(``u_estimator.u_solver._4352_``), which now also drives the new spare AND
gate. No respin view was written. The fix belongs to the respin's ECO, which
has to buffer that net with spare cells or drive the AND from a stronger
spare.

An earlier clean run of the base half alone, on the merge of commit
``b503540`` with the hand-off branch, passed in 733 s. Its antenna stage
placed three diodes and buffers at ``u_fft.u_delay4.u_macro`` data pins and
left no violation, and its ECO stage took setup from -0.035 to +0.044 ns.
Sign-off did not run on either layout.
