unreset-1: release 1.2's base with the enable synchronizer taken out of reset on metal
======================================================================================

Release 1.4's base was laid out afresh from the RTL without the enable
synchronizer's reset (``enable-1``), and its ``clk_sample`` tree came out with
2,173 cells against release 1.2's 1,552. This run builds the base as the
grade is built: release 1.2's layout, and the two flops of
``u_sample_registers.u_enable_sync`` taken out of reset by the last step of
the ECO stage. Commit ``a4c8dc8``, ``make final THREADS=8`` and then the
targets below, eight threads for layout and four for the rest, in the
working checkout.

The layout
----------

.. image:: unreset_1_units.png

Synthesis reads the RTL through ``eco/base_layout_netlist.diff``
(``SYNTH_PATCHES``), which puts the synchronizer's reset back in the
synthesis copy. The netlist has sha256 ``32c74349aedd7a66``, release 1.2's
byte for byte (``make base-netlist-check``). The flow then ran with release
1.2's settings, and with the shift-mode ECO's slew limit at the constraints'
0.75 ns::

   eco before: setup WNS 0.140 ns, hold WNS 0.085 ns, 7 slew or capacitance misses
   eco setup repair 1: setup WNS 0.159 ns, hold WNS 0.106 ns, 0 slew or capacitance misses
   eco after: setup WNS 0.153 ns, hold WNS 0.106 ns, 0 slew or capacitance misses
   eco shift before: hold WNS -0.476 ns
   eco shift after: hold WNS 0.106 ns
   eco unreset: u_sample_registers.u_enable_sync.stage1$_DFF_PP0_/RESET_B from net26555 to spare_062_high, 33.8 um from its tie
   eco unreset: u_sample_registers.u_enable_sync.sync_out$_DFF_PP0_/RESET_B from net26555 to spare_062_high, 19.1 um from its tie

Release 1.2's final DEF was built again from the tag ``release-1.3`` in a
folder of its own (``make final THREADS=6``) and came out as sha256
``442c55a6d6f42157``, as in ``signoff-10`` and ``signoff-13``. Against it the
new final DEF (``d462dfc723c5a0d9``) has the same COMPONENTS, PINS,
BLOCKAGES and SPECIALNETS sections. Three nets differ: ``net26555``, the
sample reset's net that the two flops leave, ``spare_062_high``, the tie
that they join, and ``net894``, the fabric reset net of ``u_registers``
beside them, which the detailed router wired again.

Clock figures
-------------

``make clock-figures`` on this layout, with the activity of sign-off's power
check on it (``signoff run --only power``), beside the same figures of
release 1.4's base (``1d3f61f935f8a636``, measured in the same way before
this change):

.. list-table::
   :header-rows: 1

   * - figure (ss, 1.60 V, 100 C unless named)
     - release 1.4's base
     - this layout
     - held to
   * - clock network
     - 30.081 mW
     - 27.201 mW
     - 27.20 (27.1 target)
   * - block
     - 232.273 mW
     - 230.068 mW
     - 230.07 (228.5 target)
   * - ``clk_sample`` tree
     - 2,173 cells
     - 1,552 cells
     -
   * - ``clk_sample`` skew, ss / ff
     - 0.518 / 0.213 ns
     - 0.488 / 0.203 ns
     - 0.565 / 0.276
   * - ``hclk`` skew, ss / ff
     - 0.200 / 0.080 ns
     - 0.443 / 0.191 ns
     - 0.443 / 0.191
   * - port-register skew, ss: ``clk_sample`` / ``hclk``
     - 0.376 / 0.028 ns
     - 0.425 / 0.124 ns
     -

The clock network and the block come out at release 1.2's figures to the
last digit that release 1.2 recorded, so the targets of 27.1 and 228.5 mW
stay missed by as much as before.

The respin
----------

``RESPIN_WEAK_NETS`` is empty. The change is found between the base's layout
netlist and a synthesis of the respin's RTL through the same patch
(``build/respin/synth_layout``): 12 gates and a flop, as in release 1.2's
respin. ``make respin-final``::

   respin: spare gates serving u_estimator: 8
   respin: spare gates serving u_sample_registers: 19
   respin: spare flops serving u_sample_registers: 1
   respin: 0 cells moved, resized, added or removed; 0 router violations; 0 antenna nets (base 0)
   respin: setup WNS 0.164 -> 0.164 ns, hold WNS 0.102 -> 0.102 ns, slew or capacitance misses 0 -> 0

``make respin-compare``: 30 layers below li1 compared, 0 differ. Final DEF
sha256 ``81252619846cb5bf``.

Sign-off checks before the release run
--------------------------------------

``signoff run --only slack,electrical`` on the base and on the respin, and
``--only rtl,equiv`` on the base, each with its own ``--out``. The base's
configuration now names the synthesis of the RTL as it stands (``make
synth-rtl``) as its netlist::

   base:   PASS  electrical   19 of 19 items passed
           PASS  slack        48 of 48 items passed
           figures: period_ns=9.09 setup_slack_ns=0.12645 hold_slack_ns=0.088522
   respin: PASS  slack        48 of 48 items passed
           figures: period_ns=9.09 setup_slack_ns=0.126 hold_slack_ns=0.088522
   base:   PASS  equiv        6 of 6 items passed
           note: not a full proof: 1752 of 49282 compare points rest on 20000 random cycles
   base:   PASS  rtl          7 of 7 items passed

``make equivalence`` (the netlist after the ECO stage, with the two flops on
the tie, against the RTL as it stands)::

   [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
