place-3: shift clocks timed together, scan_en on clk_sample
===========================================================

The RTL was the working tree that became commit ``ddd33a7`` (93,813 cells
at ``SAMPLE_WIDTH`` 16, the count of ``synth-first``).

Constraints
-----------

``scan_en`` now has one budget, on ``clk_sample``. In functional mode its
paths to the 161 fabric scan flops and the twiddle table's port 0 registers
fall under the crossing bound of 9 ns from ``clk_sample``, which a 2.27 ns
budget leaves room for. In shift mode both clocks run at 25 MHz from one
timing generator of the tester, in phase, so ``constraints/shift.sdc``
times them together and has no crossing exception. Paths between the
domains are timed there as 40 ns paths, and the 10 ns ``scan_en`` budget
reaches the fabric registers as any other input does.

Result
------

Sign-off's early run passed (lock, placement taps, exceptions, constrained
and sdc: 49 of 49 items)::

   figures: timed_endpoints=95365 exceptions=8 excepted_endpoints=494 max_delays_ns=9
   SIGNOFF PARTIAL ofdr_combiner (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - figure
     - ``place-2``
     - ``place-3``
   * - exceptions
     - 16
     - 8
   * - excepted endpoints
     - 91,232
     - 494
   * - clk_sample WNS ns
     - -2.223
     - -0.907
   * - failing endpoints
     - 483
     - 164

The slack moved mostly with the RTL, which had changed between the runs
(estimator and combiner under rework). The worst paths were in
``u_fft.u_twiddle128`` into ``u_stage7`` (-0.907 ns), in the estimator's
cross-power product (-0.680 ns) and in the resampler's tap sums
(-0.543 ns). The floorplan check passed (192 items).

The equivalence check on this database ended without an answer (exit 2),
first asking for the reset and then, with the reset named, after 25 minutes.
The run could not have passed in any case: its reference was written from
the RTL files as they stood when the check started, and they had been edited
since synthesis. Synthesis now reads a copy of the sources in
``build/synth/rtl``, and the equivalence check takes its reference from that
copy.

Open: hold between the two domains in shift mode is timed at sign-off only.
The flow repairs hold in functional mode, where those paths are cut, so the
clock tree stage has to keep the two trees within hold of each other.
