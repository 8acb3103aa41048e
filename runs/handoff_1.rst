handoff-1: first build of the hand-off views
============================================

The base revision was built from an empty build folder at commit ``edacc76``
with ``make final THREADS=2`` (784 s), which gives the layout of ``route-5``
again: sign-off's timing checks of it below equal those of ``signoff-3`` to
the last digit. ``make handoff-base THREADS=2`` then wrote the views into
``build/handoff/base/`` in 119 s. The same target, pointed at a newer final
database of the closure work (``BASE_ODB``, ``BASE_GDS`` and ``HANDOFF`` given
on the command line), took 124 s. Sign-off's timing groups ran once on the
rebuilt layout, ``signoff run signoff/ofdr_combiner.toml -j 2 --only
slack,sdc,clocks,electrical`` into a folder of its own (698 s), and gave the
report from which ``doc/handoff/timing_base.txt`` is made. The respin half of
``make handoff`` ran only on a trial database (below), because the respin's
final database does not exist yet.

Extraction
----------

The first version extracted the SPEF files in the place and route tool with
the kit's calibre rules and the kit's cut resistances. Against sign-off's own
parasitics of the same layout it gave 18% more capacitance on the median net
(5% more in all), and other worst paths:

.. list-table::
   :header-rows: 1

   * - parasitics read at ss, same timer
     - setup WNS
     - setup TNS
     - worst setup endpoint
   * - place and route tool's extraction
     - -0.094 ns
     - -0.306 ns
     - ``u_segment_buffer.u_spectrum_a.rdata1[2]``
   * - sign-off's SPEF
     - -0.105 ns
     - -0.224 ns
     - ``u_reorder.y_im[6]``

Sign-off extracts in OpenROAD from the DEF, so ``flow/handoff_spef.tcl`` now
does the same. Its max and min files equal sign-off's ss and ff files byte for
byte, apart from the date line.

Checks of the views
-------------------

- OpenSTA reads both Liberty files without a warning, and OpenROAD reads the
  abstract with the technology LEF (217 pins).
- Each model was written with one corner loaded. The clock-to-output delay of
  ``out_valid`` at the smallest load is 5.13 ns in the ss model and 1.84 ns in
  the ff model, so the fast model does not carry the slow delays.
- The timing summary script was run on four bad inputs, each made from the
  good report by deleting one thing: the sdc check, one hold figure, the
  clocks check's port-skew items, and the whole report. Each run stopped with
  exit code 1 and named what was missing, and no summary file was written.
- The spare map's rule for a used spare cell was tried on the respin ECO's
  trial database of a made-up two-gate change. It found exactly the two cells
  that the ECO reported wiring (``spare_075_or`` and ``spare_076_and``), and
  none on the base. The respin half of ``make handoff`` ran on that trial
  database in 128 s, with the base GDS standing in for the respin's, which
  the trial did not make.
- The scan shift check on the final netlist passed: 16,465 scan flops on 16
  chains, 281 on ``hclk`` in chain 0 and 1,078 or 1,079 on ``clk_sample`` in
  the others, 1,207 bits through each with no mismatch.

Sign-off's timing groups
------------------------

::

   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 17 pins over; worst load_slew30296/A 0.9086 ns (at most 0.75)
   OPEN  slack        45 of 48 items passed
         fail setup/func/ss_100C_1v60: -0.10291 ns, u_reorder.first_pair[1] to u_reorder.y_im[6]
         fail hold/func/ff_n40C_1v95: -0.012701 ns, out_ready to u_combiner.u_output_fifo.ready_q
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   SIGNOFF PARTIAL ofdr_combiner (not signed off)

Mean clock arrival at the port registers: ``clk_sample`` 4.467, 2.522 and
1.696 ns, ``hclk`` 3.804, 2.182 and 1.467 ns at ss, tt and ff.

Not checked
-----------

The Liberty models were not compared with flat timing of the block, and the
abstract, GDS and netlists were not tried in a chip. The power netlist was not
run through LVS. The timing summary of the base comes from a run of the timing
groups alone, and is to be made again from the next whole sign-off run
(``make handoff-notes-base``). Nothing of the respin was built.
