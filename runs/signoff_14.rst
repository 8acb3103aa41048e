signoff-14: the release run of release 1.4
==========================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of
commit ``f119980`` (release 1.4, tag ``release-1.4``) under the work folder,
beside the locked copy of the testbench, with an empty build folder, from
03:27 to 05:31 UTC (124 minutes). It built the base, the respin and the 125
MHz grade from the committed files, ran the project's own checks of each and
the whole sign-off command on each, and ``make`` exited 0. Sign-off's lock
check applied and passed in all three configurations.

The base's final DEF (sha256 ``1d3f61f935f8a636``) is the one of
``enable-1``, byte for byte as built in the work checkout on the same
commit's files. The respin's is ``e62a0a2631c7b3b8`` and the grade's
``c8d68b337b8b2001``, release 1.3's grade layout with the enable
synchronizer's two reset pins moved to a spare group's high tie.

Verdicts::

   SIGNOFF PASS ofdr_combiner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofdr_combiner-respin: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN ofdr_combiner_g125 (not signed off): 28 passed; open: mutants;
     not applicable: frozen, rebuilt, levels, faults, record

The grade's one miss is the listed one::

   OPEN  mutants      1 of 2 items passed, 383 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Its equiv check compares the layout's netlist with the synthesis of the RTL
as it stands (``make synth-rtl``) and passed every item, the two flops taken
out of reset included::

   registers 17692 of 17692 registers' next states proved equal to the synthesised netlist
   resets 17687 of 17687 registers' resets and sets proved equal to the synthesised netlist

.. list-table:: sign-off figures
   :header-rows: 1

   * - figure
     - base
     - respin
     - grade
   * - setup, worst (func, ss)
     - +0.323 ns
     - +0.323 ns
     - +0.216 ns
   * - hold, worst
     - +0.086 ns (ff)
     - +0.086 ns (ff)
     - +0.052 ns (shift, ff)
   * - power at ss on the workload
     - 232.3 mW
     - 231.5 mW
     - 257.2 mW
   * - clock network
     - 30.1 mW
     - 30.0 mW
     - 30.9 mW
   * - static drop
     - 0.33% (5.3 mV)
     - 0.33% (5.3 mV)
     - 0.50%
   * - mutants caught
     - 28 of 30
     - 28 of 30
     - 25 of 30 (open)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean

The base's worst setup path runs from
``u_resampler.u_coefficients.magnitude_3[5]`` to
``u_resampler.u_channel_a.lower[3][19]``, and its worst hold path lies in
``u_ifft_a.u_butterfly2``'s delay line. The project's own checks in ``make
signoff`` passed for all three: final timing (base and respin func ss setup
+0.324 ns, ff hold +0.086 ns on OpenROAD's extraction), the floorplan check
(233 of 233 on the base, 229 of 229 on the grade with its listed
utilization and densities), power, spares (base 1.66%, farthest site
143.9 um), clocks, the four-state check, the clock mouths, the respin's
layer comparison (30 layers below li1, 0 differ), the scan shift (16 chains
of 1,209 bits) and the grade's equivalence proof (``EQUIVALENT``).
``make handoff-notes`` in the same clone wrote ``doc/handoff/`` again;
``runs/signoff.csv`` is the run's record. The hand-off views (``make
handoff``) were not built in this run.

``make ci`` is not part of this run. Run on ``f119980`` in a fresh clone
(``.ci/run``, empty HOME), it stopped in ``check-route`` with ``FAIL
router_drc: no report build/flow/eco/eco_drc.rpt``: on the new base the ECO
stage finds nothing to mend and exited before any routing wrote that report.
Commit ``f2d4587`` has the stage take the route stage's report in that case;
rebuilt from the ECO stage, the base's final DEF is unchanged
(``1d3f61f935f8a636``), and ``.ci/run`` in a fresh clone of ``f2d4587``
exited 0.
