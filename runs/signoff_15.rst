signoff-15: the release run of release 1.5
==========================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of
commit ``a4c8dc8`` (release 1.5, tag ``release-1.5``) under the work folder,
beside the locked copy of the testbench, with an empty build folder, from
08:19 to 10:20 UTC (121 minutes). It built the base, the respin and the 125
MHz grade from the committed files, ran the project's own checks of each and
the whole sign-off command on each, and ``make`` exited 0. Sign-off's lock
check applied and passed in all three configurations.

The base's synthesized netlist is release 1.2's (sha256 ``32c74349aedd7a66``)
and its final DEF (``d462dfc723c5a0d9``) is the one of ``unreset-1``, byte
for byte as built in the work checkout: release 1.2's layout with the enable
synchronizer's two reset pins on the high tie of ``spare_062``. The
respin's DEF is ``81252619846cb5bf``, as in ``unreset-1``, and the grade's
``c8d68b337b8b2001``, as in ``signoff-14``.

Verdicts::

   SIGNOFF PASS ofdr_combiner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofdr_combiner-respin: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN ofdr_combiner_g125 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The grade's one miss is the listed one::

   OPEN  mutants      1 of 2 items passed, 407 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

.. list-table:: sign-off figures (release 1.4's ``signoff-14`` in brackets where changed)
   :header-rows: 1

   * - figure
     - base
     - respin
     - grade
   * - setup, worst (func, ss)
     - +0.126 ns (+0.323)
     - +0.126 ns (+0.323)
     - +0.216 ns
   * - hold, worst
     - +0.089 ns, ff (+0.086)
     - +0.089 ns, ff (+0.086)
     - +0.052 ns (shift, ff)
   * - power at ss on the workload
     - 230.1 mW (232.3)
     - 229.3 mW (231.5)
     - 257.2 mW
   * - clock network
     - 27.2 mW (30.1)
     - 27.2 mW (30.0)
     - 30.9 mW
   * - static drop
     - 0.33%, 5.2 mV (5.3)
     - 0.33%, 5.2 mV (5.3)
     - 0.50%
   * - mutants caught
     - 28 of 30
     - 28 of 30
     - 25 of 30 (open)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean

The base's and the respin's worst setup path is the recovery check of the
sample reset's release, ``u_reset_sync.stage2`` to
``u_ifft_a.rotate5/RESET_B``, as in release 1.2; their worst hold path lies
in ``u_fft.u_delay7``'s delay line. Sign-off's clocks check gives the mean
arrival at the registers at ss, tt and ff: ``clk_sample`` 4.464, 2.501 and
1.686 ns, ``hclk`` 3.525, 2.027 and 1.376 ns, and port-register skew at ss
0.328 ns (``clk_sample``) and 0.079 ns (``hclk``).

The project's own checks in ``make signoff`` passed for all three: final
timing (base and respin func ss setup +0.123 ns, ff hold +0.089 ns on
OpenROAD's extraction), the floorplan check (233 of 233 on the base, 229 of
229 on the grade with its listed utilization and densities), power, spares
(base 1.65%, farthest site 149.2 um; grade 1.56%), clocks, the four-state
check, the clock mouths, the respin's layer comparison (30 layers below
li1, 0 differ), the scan shift (16 chains of 1,209 bits; the grade's of
1,313) and the grade's equivalence proof (``EQUIVALENT``). ``make
handoff-notes`` in the same clone, on commit ``070c554`` (the spare map's
base cells kept apart), wrote ``doc/handoff/`` again: the pin order equals
release 1.2's line for line, and the spare map gives the respin 25 cells in
14 groups and the base the tie of ``spare_062``. ``runs/signoff.csv`` is the
run's record. The hand-off views (``make handoff``) were not built in this
run, and ``make ci`` is not part of it: ``.ci/run`` in a fresh clone of
``ec8b364`` (this record's parent, with the same flow) with an empty HOME
exited 0 in 29 minutes.

Clock figures of this base, from ``unreset-1`` (``make clock-figures``, the
same DEF): clock network 27.201 mW and block 230.068 mW at ss, against
30.081 and 232.273 mW on release 1.4's base.
