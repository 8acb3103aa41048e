Respin testbench: runs respin-bench-1, respin-bench-base-1, respin-bench-bad-1 and respin-function-1
====================================================================================================

These runs check the respin's testbench (``tb/ofdr_combiner_respin_tb.sv``)
and its cases on the patched RTL of ``make respin-rtl`` and on the frozen
RTL. They were made at commit ``be17f37`` (branch ``resp-tb``) with the
cases as committed and two threads. The bench and the cases are described in the verification
document, section 'Respin testbench'.

Simulator runs
--------------

.. list-table::
   :header-rows: 1

   * - run
     - command
     - RTL and cases
     - result
   * - ``respin-bench-1``
     - ``make respin-bench THREADS=2``
     - patched, respin
     - 12 of 12 pass, 6.9 s
   * - ``respin-bench-base-1``
     - ``make respin-bench-base THREADS=2``
     - frozen, base
     - 12 of 12 pass, 6.5 s
   * - ``respin-bench-bad-1``
     - ``make respin-bench-bad-input THREADS=2``
     - frozen, respin
     - 12 of 12 fail, as they must, 9.6 s

Lines from ``respin-bench-1``::

    sweep 3 word 32: STATUS 00000400
    sweep 4 word 40: STATUS 00000000
    36 clears of FADE_HOLD, set again after 36 of them
    STATUS in the first cycle after the fabric reset: 00000402

and from ``respin-bench-base-1``, the same reads on the base revision::

    sweep 3 word 32: STATUS 00000000
    36 clears of FADE_HOLD, set again after 0 of them
    STATUS in the first cycle after the fabric reset: 00000002

``respin-bench-bad-1`` fails every run on its words and on STATUS, for
example::

    BENCH FAIL fade_hold: sweep 3 word 32: FADE_HOLD reads 0, expected 1 (STATUS 00000000)
    BENCH FAIL fade_status: clear 0.0: STATUS 00000000 800 ns after it
    BENCH FAIL fabric_reset: STATUS in the first cycle after the fabric reset: 00000302 (error 0)
    BENCH FAIL sample_reset: read of 008: expected 00000400 (mask 00000405), got 00000000

The base bench's ten runs on the switch-off copy (``make respin-off-bench``)
still pass after the change to ``tools/bench.sh``.

A first version of ``fade_status`` failed on the patched RTL: 26 of 58
clears read 0 after 1.5 us. The generator had spread a sweep's fade holds
over the whole frame at 64 cycles a segment, while the estimator takes a
sweep at one word a cycle, 32 cycles a segment, and then idles for the rest
of the frame. Clears that fell into the idle half saw no hold after them.
The clears now come in six groups of six, each inside the stretch in which
the estimator takes a dark sweep, with the read 800 ns after each clear, and
the generator checks that holds come every 32 cycles from before each clear
to after its read. Each group starts two cycles later in its frame than the
one before, so that the 36 clears fall at all 32 phases of the segment.

Sign-off's function checks
--------------------------

``respin-function-1`` is ``signoff run CONFIG -j 2 --only
bench,coverage,mutants`` on a copy of the respin's sign-off configuration
whose design description is the base's with the patched RTL files and the
``bench`` entry of ``tb/respin_bench.json``.

::

    PASS  bench        16 of 16 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 121 s
    PASS  mutants      2 of 2 items passed, 714 s

.. list-table::
   :header-rows: 1

   * - figure
     - respin, ``respin-function-1``
     - base revision, the verification document's results
   * - lines covered
     - 99.1% (1,600 of 1,614)
     - 99.1%
   * - branches covered
     - 98.0% (779 of 795)
     - 98.0%
   * - mutants caught, all modules
     - 28 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 17 of 20 (one set aside and redrawn)
     - 17 of 20
   * - ``bench_cycles_per_sweep``
     - 2048
     - 2048

The survivors are the five of the base revision (``u_ifft_b.out_valid`` and
``u_input.tag`` not reset, ``|stage_valid`` stuck at 1 in the weight
queue's ``busy``, ``u_ifft_a.clock_enable`` stuck at 1, ``u_fft.out_first``
not reset). No mutant of the draw lies in the respin's new gates.

Not run
-------

Sign-off's gate-level check of the bench on the respin's netlists, the
other checks of the respin's configuration, and other mutant draws.
