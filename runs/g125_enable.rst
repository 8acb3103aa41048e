g125-enable-1 and -2: the grade with the enable synchronizer out of reset
=========================================================================

The grade's copy of the sample registers changed with the base's
(``035b415``).

g125-enable-1: laid out afresh
------------------------------

``make g125-final`` on ``792ce38`` synthesized the grade's RTL as it stands
and laid it out with release 1.3's settings. The two flops are the only
change in function, but the placement came out as another draw, and the
routed database read::

   eco before: setup WNS -0.837 ns, hold WNS 0.037 ns, 74 slew or capacitance misses

against +0.008 ns and no miss on release 1.3's layout. The ECO stage first
stopped on ``ODB-0370`` when its placement check reconnected a dont_touch
spare tie on a moved neighbour's net (mended in ``90bc859``). Run again, its
combined repair undid its third round at -1.349 ns, its incremental routes
reported 17,743 tracks of overflow, its slew repair found 46 misses, and the
router left violations after four rounds. The run was stopped there, since the grade's
earlier runs from such a start (``g125-final-2``, ``g125-tap-1``) ended below
zero.

g125-enable-2: release 1.3's layout and a metal ECO
---------------------------------------------------

Synthesis now reads the grade's RTL with ``eco/g125_layout_netlist.diff``,
which puts the enable synchronizer's reset back as it was at release 1.3.
The netlist is release 1.3's byte for byte (sha256 ``8b74e5219f02bb17``, the
same as a synthesis of ``b212a22`` in a work tree of that commit), so the
layout repeats release 1.3's::

   eco after: setup WNS 0.091 ns, hold WNS 0.079 ns, 0 slew or capacitance misses
   eco taps: 14 wells of cells reach farther than 14 um from a tap, 14 taps added

and the ECO stage's last step (``flow/eco_unreset.tcl``, ``da6c155``) takes
the two flops out of reset on metal alone::

   eco unreset: u_sample_registers.u_enable_sync.stage1$_DFF_PP0_/RESET_B from net20386 to spare_062_high, 25.1 um from its tie
   eco unreset: u_sample_registers.u_enable_sync.sync_out$_DFF_PP0_/RESET_B from net20386 to spare_062_high, 40.7 um from its tie
   eco unreset: 2 flops out of reset, nets routed again: net20386 spare_062_high

.. image:: g125_enable_2_units.png

``make g125-equivalence`` proved the ECO stage's netlist equal to the RTL as
it stands (``Verdict: EQUIVALENT``), and ``make g125-final-timing`` read the
figures of release 1.3 (func ss setup -0.082 ns on ``scan_en`` into a clock
gate's test enable, which sign-off holds constant; shift ff hold
+0.053 ns). Sign-off's equiv check first failed the two flops against the
patched synthesis (next state and reset differ, as the ECO intends)::

   FAIL  equiv        4 of 6 items passed, 190 s
         fail registers: 2 of 17692 registers' next states differ from the synthesised netlist

With ``[files] synth`` on a synthesis of the RTL as it stands (``make
synth-rtl``, ``f119980``), equiv passed 6 of 6 and rtl 7 of 7. The whole
sign-off of the grade is in the release run ``signoff-14``.
