enable-1: the base laid out afresh with the enable synchronizer out of reset
==========================================================================

The sample registers' enable synchronizer no longer has a reset (commit
``035b415``), so the base's netlist is no longer release 1.2's and its layout
was built again from synthesis with release 1.2's settings (``make final``,
eight threads, on ``792ce38`` and then on the commits named below). Synthesis
gave 83,835 cells with 16,127 registers; the two flops of
``u_sample_registers.u_enable_sync`` are now flops without reset.

The register unit bench
-----------------------

The locked register bench now checks that the sample side's ``enable``
equals CONTROL.ENABLE in the first ``clk_sample`` cycle after ``rst_n``
rises when ENABLE has been steady for four cycles. ``make -f
tb/units/registers.mk``, seeds 1 to 8 in both synchronizer builds (RTL
synchronizer and skew model):

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - ``fd8da0b``, enable synchronizer reset by ``rst_n``
     - 16 of 16 runs fail, 41 failed checks a seed (``first cycle after the
       sample reset: enable 0, while ENABLE has been 1``), 48 s
   * - ``035b415``, enable synchronizer without reset
     - 16 of 16 runs pass (231,758 to 233,718 checks a run)

The top-level bench's runs of a draft case with that start are in
``sample_reset_start.rst``.

The layout
----------

.. image:: enable_1_units.png

The placement keeps the units where release 1.2 put them (picture above, the
final layout of ``f119980``). The flow's figures on the routed database::

   eco before: setup WNS 0.251 ns, hold WNS 0.087 ns, 0 slew or capacitance misses
   eco: nothing to mend
   eco shift before: hold WNS -0.010 ns
   eco shift placement hold 1: 214 cells added, largest displacement 0.0 um
   eco shift after: hold WNS 0.100 ns

Sign-off on the base
--------------------

``make signoff-base`` on ``3833346`` (with ``THREADS=8``) passed every check
but one::

   FAIL  electrical   17 of 19 items passed, 256 s
         fail slew/func/ss_100C_1v60: 2 pins over; worst hold25422/A 0.7892 ns (at most 0.75),
         scan_in_buffer_5/X 0.7883 ns (at most 0.75)

``hold25422`` is a delay cell of the shift-mode hold repair, 421 um north of
the buffer of ``scan_in[5]`` that drives it (0.09 pF of wire). The ECO stage's
own extraction read that pin at 0.724 ns, 9% lighter than sign-off, so the
stage saw no miss and did not run its slew repair. With
``ECO_SHIFT_SLEW_LIMIT=0.68`` (``f119980``) the stage's view holds slews
under 0.68 ns::

   eco shift hold repair: hold WNS 0.100 ns, 10 slew or capacitance misses
   eco shift placement slew 1: 13 cells added, largest displacement 0.0 um
   eco shift after: hold WNS 0.100 ns
   eco shift after: 0 slew or capacitance misses

and ``signoff run signoff/ofdr_combiner.toml --only slack,electrical`` on that
layout passed both checks (19 of 19, 48 of 48), with setup +0.323 ns (func,
ss, ``u_resampler.u_coefficients.magnitude_3[5]`` to
``u_resampler.u_channel_a.lower[3][19]``) and hold +0.086 ns (ff), against
release 1.2's +0.126 and +0.089 ns.

The respin on the new base
--------------------------

``make respin-final`` stopped three times before it passed:

.. list-table::
   :header-rows: 1

   * - commit state
     - what stopped it
     - cause
   * - release 1.2's rules
     - 6 pins at 0.88 ns against 0.75 on ``u_estimator._0274_``
     - the change gave the net's inv_1 two new branches, 81 and 100 um to
       spare groups 95 and 96, each within the 150 um reach from a base cell
   * - new wire of a size-1 driver counted over all its branches
     - no chain of spares for the second branch, whose first hop could be at
       most 41 um long
     - no free spare stands within 50 um of that inverter
   * - ``--weak-net u_estimator._0274_`` as well (the value rebuilt from its
       flop with a spare inverter)
     - no chain over 167 um for ``g4/A`` from the clkinv_4 of
       ``u_estimator._0344_``
     - the spare choice moved with the extra gate, and a base net of any size
       still started its chain within 150 um
   * - size 2 and up reach 300 um per branch, as a size-2 spare inverter
       (``8085092``)
     - passed
     -

::

   respin: 0 cells moved, resized, added or removed; 0 router violations; 0 antenna nets (base 0)
   respin: setup WNS 0.356 -> 0.356 ns, hold WNS 0.082 -> 0.082 ns, slew or capacitance misses 0 -> 0
   respin: PASS
   compare_base_layers: 30 layers below li1 compared in 294 s, 0 differ

The respin used 14 spare gates and one spare flop. Its sign-off, and the
base's whole sign-off on ``f119980``, are in the release run ``signoff-14``.
