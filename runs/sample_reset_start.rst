Sweep start in the first cycle after a sample reset: runs of sample_reset
=========================================================================

A draft of the ``sample_reset`` case drove the first sweep after the reset
in the first cycle after the sample domain has left reset
(``first_after = segment_at + 2`` in ``sample_reset()`` of
``model/make_cases.py``, the case then regenerated). The bench sets its
stimulus cursor to the segment's first cycle one falling edge before
``rst_sample_n`` rises, so the pin rises in the cycle that carries segment
cycle 0. The reset synchronizer lets the domain go on the second rising edge
after that, and the pin registers first take the pins of segment cycle 2,
which is where the generator's model of the segment starts. The draft kept
the pulse at segment cycle 0, inside the release, which must be ignored, and
started three sweeps back to back at segment cycle 2 (stimulus cycle
12,370) with ENABLE set. The model frames the first of them as a seeding
sweep in its first registered cycle after the reset. The stimulus had
18,546 cycles and 6,144 expected words (3 sweeps before the reset, 3 after).

All runs below are the simulator through ``tools/bench.sh`` with four
threads, test ``sample_reset``, on the draft case. The base bench
is ``tb/ofdr_combiner_tb.sv``, and the respin bench is
``tb/ofdr_combiner_respin_tb.sv`` with ``+revision=respin`` on a patched copy
made as ``make respin-rtl`` makes it. RTL ``fd8da0b`` has the enable
synchronizer reset with the sample domain, and ``035b415`` has it without
reset. The grade's run used its RTL folder ``build/g125/rtl``, whose
synchronizer has no reset either. Times are wall clock, build included.

.. list-table::
   :header-rows: 1

   * - run
     - bench, RTL
     - result
     - time
   * - ``base-fd8da0b``
     - base, ``fd8da0b``
     - fail, the sweep at the first cycle is not framed
     - 1.6 s
   * - ``base-035b415``
     - base, ``035b415``
     - fail, PENDING still set 2,000 ns after the release
     - 1.5 s
   * - ``respin-fd8da0b``
     - respin, ``fd8da0b`` patched
     - fail, the sweep at the first cycle is not framed
     - 1.3 s
   * - ``respin-035b415``
     - respin, ``035b415`` patched
     - fail, PENDING still set 2,000 ns after the release
     - 1.3 s
   * - ``g125-035b415``
     - respin, the 125 MHz grade
     - fail, PENDING still set 2,000 ns after the release
     - 1.8 s

On ``fd8da0b`` the start in the first cycle is lost, the next start opens the
seeding frame, and only two sweeps arrive after the reset. From
``base-fd8da0b`` (``respin-fd8da0b`` gives the same lines, with 911 and 898
words)::

    sweep 3: 902 of 1024 words differ from the model
    sweep 4: 889 of 1024 words differ from the model
    BENCH FAIL sample_reset: only 5120 of 6144 words arrived in time (at 251648000 ps)
    BENCH FAIL sample_reset: read of 00c: expected 00000003 (mask ffffffff), got 00000002 (at 252747000 ps)
    BENCH FAIL

On ``035b415`` the sweep is framed and delivered, with its first word as
many cycles after its start as before the reset (4,258), and every word,
both counters and the final STATUS match. The one failure is the bench's
wait for STATUS to read 0 after the release. The sweep's frame starts before
the fabric has sent CONTROL again, the sample domain takes AVG_SHIFT only
once that frame has ended, and PENDING stays set for about one sweep
period, as the interface document allows while sweeps run. The same lines
come in all three runs::

    BENCH FAIL sample_reset: enable taken again after the sample reset: STATUS 00000002 after 2000 ns (at 95607000 ps)
    sweep 3: first word at stimulus cycle 16628
    sweeps 5 words 6144 zero_segments 0 cut 1
    1 failures
    BENCH FAIL

So the bench cannot pass any case whose sweep starts in the first cycle
after the reset, on a design that frames that sweep as the interface
document asks. The enable's fault shows only at that cycle, since the enable
synchronizer of ``fd8da0b`` reads 1 again from the next cycle on, and the
committed case, with its first sweep 300 cycles after the release, passes
the locked base bench on both RTLs. The bench is locked and was not
changed. As a probe, a copy of the bench outside the project with that wait
set to 25,000 ns passed on ``035b415`` and failed on ``fd8da0b`` with the
lines above; the probe is not part of the project.

The draft case was therefore not kept. ``tests/cases/sample_reset`` stays
as it was, and the verification document lists the start in the first cycle
after the sample reset as a missing test. What covers the fault now is the
register unit bench's check of ``enable`` in the first ``clk_sample`` cycle
after ``rst_n`` rises (41 failed checks a seed on ``fd8da0b``, none on
``035b415``); no bench checks the framing, seeding and delivery of that
sweep.

``python3 -m model.make_cases`` run in a copy of the tree writes all twelve
committed cases equal to the ones in ``tests/cases``, and the model's tests
pass (the command of ``make model-tests``, 57 tests). Sign-off, coverage and
mutants were not run on the draft case.
