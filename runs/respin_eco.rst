respin-eco-1 to respin-eco-3: the metal-only ECO on spare cells
=================================================================

These runs tried ``flow/respin_change.py`` and ``flow/respin_eco.tcl`` before
the respin's layout is settled. Each one took a patched synthesized netlist,
derived the change against the base netlist, put it on the spare pool of a
base final database, routed it incrementally and checked the result. They ran
on 2 threads (4 for the detailed route) in a few minutes each. None of them
is the respin's final layout, because the base layout that the closure runs
settle is not built yet.

Two base databases were used.

* ``base-main``: the final database of the base layout built on 2026-12-22
  at 16:14 UTC, before the floorplan kept the level register. That register had been
  removed as unloaded logic, 218 cells with the logic in front of it, so
  the fade hold could not be tried on it.
* ``base-keep``: the same flow settings with the floorplan hook that keeps
  the level register (commit ``ad52a5e``), built in a build folder
  of its own. Global routing stopped with GRT-0232 after the repair that
  follows it (a full reroute left 802 gcell edges short), so this database was built
  with ``SKIP_INCREMENTAL_REPAIR=1``, without that repair. Its setup is
  therefore -1.134 ns at the slow corner and 244 pins miss a slew or load
  limit before any change. It serves to try the ECO, not as a base revision.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - base
     - spare cells
     - worst slack through the new cells, setup / hold ns
     - result
   * - ``respin-eco-1``
     - made up: the reference register's enable ANDed with
       ``ref_re[15] | ref_im[15]``
       (``tests/cases/eco_trial/two_gates.patch``)
     - ``base-main``
     - 2 gates
     - +1.808 / +0.936
     - pass
   * - ``respin-eco-2``
     - the respin patches ``eco/fade_hold.diff`` and
       ``eco/fade_status.diff`` of branch ``respin`` (commit ``6b8497d``)
     - ``base-keep``
     - 5 gates, 18 repeaters
     - -1.586 / +0.416 (the status bit); +1.734 through the reference
       enable
     - setup missed
   * - ``respin-eco-3``
     - as ``respin-eco-2``, with the fade event registered in the sample
       domain before it sets the status bit (a trial patch in the build
       folder)
     - ``base-keep``
     - 5 gates, 1 sample flop, 18 repeaters
     - +1.113 / +0.172
     - pass, then final GDS, layer comparison and sign-off's ``frozen``

Every run kept every cell: 0 cells moved, resized, added or removed, 0
router violations and 0 antenna nets after routing, the same count of slew
and load misses as its base, and every rewired net routed.

The change
----------

On the respin patches the comparison found 33 register inputs that change:
the 32 data inputs of the reference register and the data input of
``u_sample_registers.sticky[2]``. One net, ``u_estimator.u_solver.ref_update``,
takes the new logic at its driver and mends all 32 reference inputs at once,
and the sticky input takes its old value ORed with the fade event. The
result was checked on a second draw of 2,048 patterns.

.. list-table::
   :header-rows: 1

   * - gate
     - function
     - change
   * - ``g0`` or2
     - ``cross_level[7] | cross_level[6]``, the level at or above 64
     - both
   * - ``g1`` or2
     - ``g0 | segment_zero``, the reference may load
     - both
   * - ``g2`` and2
     - ``ref_update & g1``, the new enable, at the old net's driver
     - fade hold
   * - ``g3`` nor2
     - ``~(~reference_step | g1)``, the fade event
     - status bit
   * - ``g4`` or2
     - old ``sticky[2]`` input ``| g3``
     - status bit

The first version rebuilt the sticky input from the patched netlist's own
cells, 4 gates for the status bit. Looking for the set term as one gate over
values the layout already has brought it to 2.

Spare choice and repeaters
--------------------------

Each gate went to the nearest free spare of its kind from the median of its
pins. In ``respin-eco-2`` the fade hold's gates sit in groups ``spare_031`` to
``spare_033`` and ``spare_111``, within 110 um of the reference register,
and ``g4`` in ``spare_061`` next to the sticky flop, 15 um from its pins.
The fade event must cross 2,971 um (Manhattan) from the estimator to the
register block, since the sticky flop and its synchronizer sit there.

.. code-block:: text

   g2    and2   spare_031_and   spare_031  2097.1  1062.2  22.9  4 points at (2084.4, 1043.1); next free spare_107 at 107.8 um
   g4    or2    spare_061_or    spare_061   145.1  2065.8  14.7  3 points at (150.7, 2079.4); next free spare_008 at 135.3 um

Three ways of repeating that wire were tried on ``respin-eco-2``'s change
before the present one.

.. list-table::
   :header-rows: 1

   * - repeaters
     - setup through the status bit ns
     - cause
   * - none, gates at the centroid of their pins
     - -1.01
     - one or2 drove 0.30 pF, 2.36 ns slew
   * - AND gates at even steps of 350 um, gates at the centroid
     - -3.80
     - the gates sat midway, so three wires were long, and each AND took
       about 1 ns
   * - inverters first, even steps, gates at the median
     - -2.91
     - 7 repeaters, but hops of up to 770 um gave 1.4 ns slew
   * - shortest path over the free spares, hops of at most 300 um
       (``respin-eco-2``)
     - -1.59
     - the estimator's gated clock launches at 3.97 ns, five gates take
       3.6 ns and 14 inverters 5.9 ns

At the slow corner a size-2 inverter took 0.26 to 0.55 ns a hop and a size-2
OR about 1 ns, so a path of 3 mm with the level logic in it does not fit the
8.2 ns that the sample clock leaves. Registering the fade event in the sample
domain, as ``respin-eco-3`` does, gives each half of the wire a whole period:
the spare flop went to ``spare_078`` near the middle (1114.3, 1576.2), with
+1.113 ns on its input side and +2.994 ns on its output side. The register
sets the status bit one sample cycle later, which is a change to the
respin's RTL and its specification, not to the layout, and is left to them.

Checks on ``respin-eco-3``
--------------------------

``make respin-final`` wrote the final database, DEF, netlist and GDS, and
``make respin-compare`` compared the GDS with the base's: 30 layer and
datatype pairs below li1, none different, in 242 s. ``signoff run
signoff/ofdr_combiner_respin.toml --only lock,frozen`` passed against the
base's final DEF:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 122 s
           pass placement: 0 changes
           pass base_layers: 0 changes
           pass clock_tree: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=143

The 143 rerouted nets include clock nets next to the new wires, which the
detailed router moved. The equivalence checker (``tools/equivalence.sh`` on
the final netlist, ``make respin-layout-equivalence``) proved the layout equal
to the trial RTL with ``scan_en`` at 0 (exit 0), with 14 macros compared at
their pins, in about two minutes. The spare cells used were 7 gates for the fade hold's
unit and 20 gates and 1 flop for the status bit's, the two shared gates
counted in both.

Not checked
-----------

* No run used a base layout that will ship: ``base-keep`` skipped the repair
  after global routing, and the base's closure runs are not finished.
* Sign-off's equivalence, slack, electrical and antenna checks were not run
  on any respin layout, nor its DRC and LVS. The layout of ``respin-eco-2``
  went through neither the final stage nor the equivalence checker, since it
  missed setup. Slack here is the flow's own, on
  wires extracted by the platform's rules, which read lighter than the kit's
  max rules that sign-off uses.
* Hold was read at the fast corner only through the new cells, and the
  respin's bench was not run on its netlist.

respin-eco-4: the respin on route-7
-----------------------------------

``make respin-final THREADS=4`` on the ``route-7`` base with the patches of
``respin-rtl-2`` (fade event registered) found the change in 3 gates for the
fade hold and 5 cells for the status bit, placed them and their repeater
chains on the spares and routed them with 0 cells moved or added. Setup and
hold through the new cells stayed at +0.058 and +0.098 ns, but 7 slew or
load misses came with the new wires, and the script stopped on them::

   FAIL spare_072_and/B                         0.75    1.49   -0.74 (VIOLATED)
   FAIL u_estimator.u_solver._4352_/Y           0.75    1.49   -0.74 (VIOLATED)
   FAIL spare_060_or/A                          0.75    0.87   -0.12 (VIOLATED)
   FAIL u_sample_registers._226_/Y              0.75    0.87   -0.12 (VIOLATED)
   FAIL spare_071_inv/A                         0.75    0.79   -0.04 (VIOLATED)
   FAIL spare_072_nor/Y                         0.75    0.79   -0.04 (VIOLATED)

The worst is the fade-hold enable's driver, a base cell whose net gains a
branch to the nearest spare group. Shorter reaches for the repeater chains
(260, 150 and 60 um; then 300, 200 and 100 um from a base cell) left no chain
of free spares that could repeat ``g1/B`` over its 240 um, so the script's
reaches stay as they were and the respin's layout is open. A fix needs a
repeater of the base net taken from a spare group close to its driver, or a
stronger spare gate there.

respin-eco-5: weak base drivers left alone
------------------------------------------

``make respin-final THREADS=8`` at commit ``bb21086`` on the same ``route-7``
base (rebuilt by ``make final THREADS=8`` from the committed flow, equal to the
one that ``signoff-4`` judged). Two causes of respin-eco-4's misses were
mended in the scripts, not in the design:

* The phase-reference enable ``u_estimator.u_solver.ref_update`` is driven by
  an ``a21boi_0`` (0.026 pF maximum load; its rise passes 0.75 ns at about
  0.012 pF), which repair followed with an ``inv_1`` and an ``inv_4``. The
  layout script now takes a net that gets new logic at its driver where that
  chain of single-load buffers and inverters ends with the driver's sense:
  ``u_estimator.u_solver.u_reference._029_``, driven by the ``inv_4``, whose
  loads sit together near (1,040, 905) um. The new AND drives those loads and
  takes its input from the ``inv_4``.
* The status bit's old input comes from ``u_sample_registers._226_``, also an
  ``a21boi_0``, 47 um from the nearest spare group. The change generator now
  reads the base's final netlist and does not tap a base cell whose output
  takes under 0.05 pF: the register's new input is built from that cell's
  inputs (``nand2``, ``and2``, ``or2`` in ``spare_060``) instead of one OR on
  its output. ``_226_`` keeps its place and its output net, now without a load.
* Each repeater hop is limited by the reach of the gate that drives it (the
  load that keeps its slow-corner rise under 0.7 ns, over 0.25 fF a um):
  140 um for a NOR, which rose to 0.79 ns over 166 um, and 170 um for the
  size-1 flops.

.. code-block:: text

   respin: u_estimator.u_solver.ref_update taken at u_estimator.u_solver.u_reference._029_ after the repair chain, driven by u_estimator.u_solver.u_reference._165_ (sky130_fd_sc_hd__inv_4)
   respin: 10 repeaters on long connections
   respin: spare gates serving u_estimator: 5
   respin: spare gates serving u_sample_registers: 16
   respin: spare flops serving u_sample_registers: 1
   respin: 0 cells moved, resized, added or removed; 0 router violations; 0 antenna nets (base 0)
   respin: setup WNS 0.058 -> 0.058 ns, hold WNS 0.098 -> 0.098 ns, slew or capacitance misses 0 -> 0
   respin: PASS

The fade hold takes 3 gates (``g0``, ``g1``, ``g2``) and the two inverters
that repeat ``segment_zero`` to ``g1``; the status bit takes 4 gates, 8
repeaters and the spare flop. The least setup slack through a new cell is
2.576 ns and the least hold slack 0.193 ns (the spare flop's output), on the
flow's own extraction. ``make respin-compare``: 30 layer and datatype pairs
below li1, none different, in 237 s. ``make respin-layout-equivalence``
proved the layout equal to the patched RTL with ``scan_en`` at 0 (exit 0),
with 14 macros compared at their pins.

Not checked here: sign-off's own checks of the respin (its run is recorded
apart), and the respin's bench on this netlist.
