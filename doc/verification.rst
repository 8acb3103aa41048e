Verification
============

The block is checked at the top level by one self-checking testbench,
``tb/ofdr_combiner_tb.sv``, written from the specification and the interface
document without reading the RTL beyond the top's port list. It drives the
ports only and compares every output word with the reference model
``model/ofdr_model.py``, which composes the unit models into the whole
datapath. The stimulus, the expected words and a small plan of each run are
written by ``model/make_cases.py`` into ``tests/cases/<run>/``, and the bench
reads them with ``$readmemh``. The unit benches under ``tb/units/`` cover each
unit against its own model function. This page covers the top level.

Testbench
---------

``clk_sample`` runs at the ``+period_ns`` value (9.09 ns) and ``hclk`` at
20 ns, starting 7.31 ns late, so the phase between the two clocks moves
through every value over a run. The bench changes inputs and samples outputs
on the falling edge of the clock that owns them. This keeps it free of races
with the design's flops whatever order the simulator runs processes in.

Every run starts the same way. Both resets are low from time zero. The
sample reset is released for three cycles and asserted again, because in
simulation a flop behind a closed clock gate is reset only by a falling edge
of its reset, and the reset synchronizer's output can only fall once it has
risen. Then ``hresetn`` is released, STATUS must read 0x0000_0007 while the
sample domain is still in reset, ``rst_sample_n`` is released, STATUS must
settle to 0x0000_0001, ID and CONTROL must show their reset values, the 512
twiddle words are written back to back, and every 73rd word is read back
with its four wait states. Software then writes ENABLE with the run's
AVG_SHIFT and waits for STOPPED and PENDING to clear before the stimulus
starts. The scoreboard judges no output before the first sample reset.

The parts of the bench are:

.. list-table::
   :header-rows: 1

   * - part
     - what it does
   * - stream driver
     - plays ``stimulus.hex``, one line a ``clk_sample`` cycle, on
       ``in_sample_a``, ``in_sample_b``, ``in_phase``, ``in_delay`` and
       ``in_sweep_start``, and zeros after the end
   * - AHB master
     - runs any number of transfers back to back with pipelined address and
       data phases, counts wait states, records ``hresp`` and fails an ERROR
       response that lacks its first cycle (``hreadyout`` low with ``hresp``
       high) or a response with no transfer in its data phase
   * - scoreboard
     - takes each word on a ``clk_sample`` edge with ``out_valid`` and
       ``out_ready`` high and compares it and ``out_last`` with the next
       line of ``expected.hex``, checks that a word and ``out_valid`` hold
       while ``out_ready`` is low, that ``out_valid`` is never unknown and is
       low during a sample reset, and that no word arrives beyond the
       expected ones
   * - sink
     - holds ``out_ready`` high except for the stalls of the plan, each of
       which starts a given number of cycles after a given word of a given
       delivered sweep leaves, and, in one run, random low cycles up to a
       cap a sweep
   * - end of run
     - waits for every expected word and for STOPPED, then reads
       SWEEPS_DELIVERED, SWEEPS_DROPPED and STATUS and compares them with
       the plan. Sticky bits still set are then cleared with one STATUS
       write a bit, back to back, so that the second clear is written while
       the first one is crossing. A read right behind the writes must show
       them as 0, and a read 30 ``hclk`` cycles later must show STOPPED
       alone
   * - watchdog
     - ends the run with BENCH FAIL after the stimulus length plus 16 frames
       and 400 us
   * - planned events
     - a CONTROL write or other step planned at a stimulus cycle fails the
       run when the bench reaches it more than 40 cycles late, since the
       model assumed it there

A run passes when its last line is ``BENCH PASS``. Each failure prints a line
starting ``BENCH FAIL`` with the run, the sweep and word, and the expected and
received values, and the last line is then ``BENCH FAIL``. The runs print
their sweep and word counts, and the workload run prints
``FIGURE cycles_per_sweep N``, the mean number of cycles between the last
words of successive sweeps.

The stall triggers react to the words that leave, so a stall lands at the
same place in the burst whatever the pipeline latency is. A sample reset is
triggered the same way, in mid-burst.

Stimulus
--------

Each sweep looks like OFDR data. A fiber of 64 reflectors at random distances
(bins 12 to 1,010) with Rayleigh amplitudes, four of them 12 dB stronger,
gives each channel a sum of beat tones. Every reflector has the polarization
state of its place on the fiber, which turns slowly along it, so the split
between the channels changes from segment to segment. From sweep to sweep
the reflector phases take a random step of 0.25 rad (strain) and the
polarization state drifts. The grid deviates from a linear sweep by a smooth
drift of 2 to 4.5 samples with a ripple of up to 0.3 samples, so
``in_delay`` runs from 0 to 4 and ``in_phase`` over its whole range, and the
samples are taken at the deviated times. The peak is 70% of the 14-bit range
and the noise is 5 LSB rms. Between sweeps the channels carry noise only. One
sweep of the ``irregular`` run is driven 1.75 times harder, so that the
input clips at full scale, and one is 28 dB quieter.

The ``faint_reflectors`` run has no fiber and no noise. Its first sweep is
dark (all samples zero) and its second holds nine faint reflectors of 72 to
142 LSB, each on the last bin of its segment, with ``in_phase`` and
``in_delay`` zero. The window gives that bin a weight of 315/32,768, so such
a reflector leaves only a few words of 1 LSB in its segment's local
spectrum, and the rounding inside the FFT leaves words of a few LSB in most
other segments. The generator checks that at
least three segments end the second sweep with ``max(A, B)`` of 1 to 3
units of the stored average (segments 8, 13 and 28 in the current cases).

Note that with this stimulus the output words are small: the largest is about
100 LSB and most segments stay below 30 LSB rms, because the FFT scales by
1/2,048 and the inverse FFT by 1/32.

Runs
----

The ten runs are selected by ``+test=NAME``. The counts are those of the current
cases (``python3 -m model.make_cases`` prints them).

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it checks
     - covers
   * - ``workload``
     - Six sweeps back to back with ``out_ready`` high and AVG_SHIFT 3, a
       disable in the last sweep and the flush that pushes the last two
       out. Every word is checked, and the run prints
       ``FIGURE cycles_per_sweep``. It also gives the activity for power.
     - throughput of one sweep every 2,048 cycles; design review R2, R3, R8
   * - ``stall_budget``
     - Six sweeps with ``out_ready`` low for exactly the stall budget (156
       cycles) from word 100 of one sweep, and again across the start of the
       next burst, then 150 cycles from word 800 and 100 cycles from word
       1,020 of later sweeps. Nothing may be lost, OVERFLOW must stay clear.
     - the stall budget of the combiner section; R3, R4 and finding S3
   * - ``stall_overflow``
     - ``out_ready`` low for 1,700 cycles from word 900 of sweep 0, after all
       of its segments reached the buffers, so sweep 0 leaves whole and
       sweep 1 finds no free slot and is dropped whole. Later, 700 cycles
       from word 300 of a sweep that has started to leave, which then sends
       1,024 words with ``out_last`` and its lost segments as zeros.
       SWEEPS_DROPPED must read 1 and OVERFLOW must be set. A stray start
       sets EARLY_START, so that the run ends with both sticky bits to
       clear back to back.
     - R4 and finding S4; a clear written while another crosses
   * - ``irregular``
     - Seven sweeps with gaps of 0, 1, 37, 3,000, 0 and 523 cycles, so the
       last two sweeps wait inside during the long gap. AVG_SHIFT starts at
       8 and changes to 0 and to 5 in mid-frame, taking effect with the next
       frame. It also changes to 2 at 24 cycles into the fourth frame, before
       the second sweep has reached the estimator, which must still average
       that sweep with 0. ``out_ready`` drops at random (8% of cycles, at
       most 100 a sweep). One sweep clips and one is quiet.
     - framing and AVG_SHIFT rules of the interface document; R3
   * - ``sample_reset``
     - ``rst_sample_n`` falls at word 500 of the third sweep, 5 ns after the
       address phase of a SWEEPS_DELIVERED read, which must end with ERROR
       within five wait states. During the 60-cycle reset ``out_valid``
       stays low, STATUS reads 0x0000_0007, counter reads get ERROR and a
       table read works. The cut sweep has no ``out_last``. An
       ``in_sweep_start`` comes in the first cycle after the release and
       must be ignored, and the first valid sweep 300 cycles later must
       seed the averages. AVG_SHIFT 2 must be sent again after the reset,
       and the counters start from zero.
     - R1, R6; reset of one domain alone in the interface document, but
       without a sweep start in the first cycle after the domain leaves
       reset (see 'Open points')
   * - ``fabric_reset``
     - OVERFLOW (from a 600-cycle stall) and EARLY_START (a stray start) are
       set, a clear of OVERFLOW is written and ``hresetn`` falls in the next
       cycle, in mid-traffic. A STATUS read in the first cycle after the
       release must show EARLY_START and PENDING, CONTROL must read its reset
       value, the datapath must stop as after a disable with the frame in
       progress still valid, and the counters and EARLY_START must be kept.
       After an enable with AVG_SHIFT 6 the next sweep must seed.
     - R6, R7
   * - ``disable_reload``
     - A table read and write while running get ERROR and change nothing.
       ENABLE is cleared in mid-sweep, the sweep completes, a table read
       before STOPPED gets ERROR, and STOPPED must rise after the flush. The
       table is reloaded scaled by 3/4 and the datapath enabled again, and
       the next sweeps must match the model with the new table. A disable
       after the sweeps have stopped arriving must reach STOPPED, and an
       enable with no sweeps must clear STOPPED and PENDING and send
       nothing.
     - R5 and finding S6
   * - ``registers``
     - Reset values, every table word read back, AVG_SHIFT above 8 stored as
       8, writes to unnamed and read-only bits ignored, reads right behind
       writes to CONTROL and the table, every ERROR case of the interface
       document (addresses 0x014 to 0x7FC, misaligned addresses, sizes other
       than a word, writes to ID and to the counters, table access while
       running), the transfer behind an ERROR taken in its second cycle, IDLE
       and BUSY transfers, counter reads back to back (4 to 9 wait states).
       With sweeps running: two CONTROL writes in consecutive cycles, whose
       last value must set the averaging of the later sweeps, a clear of
       EARLY_START while early starts keep arriving (reads 0 at once, 1 after
       the handshake), a clear with no event, and a clear of OVERFLOW while
       EARLY_START events arrive (OVERFLOW 0, EARLY_START 1).
     - R5, R7 and finding S5; bus responses of the interface document
   * - ``enable_in_flush``
     - A disable of one ``hclk`` cycle (two CONTROL writes back to back) in
       mid-frame, after which the next sweep must seed. Then a disable in
       mid-frame and an enable inside the flush frame that follows: the
       flush completes, the next sweep start opens a seeding frame, and
       STOPPED must stay clear throughout.
     - R1, R5; disable and reload in the interface document
   * - ``faint_reflectors``
     - AVG_SHIFT 8, a dark sweep that seeds every average with zero, then
       the sweep of faint reflectors. Segments whose larger diagonal average
       is 1 to 3 must be normalized like any other, with ``C'`` saturated
       only where ``|C|`` exceeds ``max(A, B)``. Every word is checked.
     - weights of the estimator section at the bottom of the average range

.. list-table:: plan of each run, from ``python3 -m model.make_cases``
   :header-rows: 1

   * - run
     - stimulus cycles
     - words
     - delivered
     - dropped
     - zero-filled segments
   * - ``workload``
     - 12,384
     - 6,144
     - 6
     - 0
     - 0
   * - ``stall_budget``
     - 12,384
     - 6,144
     - 6
     - 0
     - 0
   * - ``stall_overflow``
     - 14,432
     - 6,144
     - 6
     - 1
     - 15
   * - ``irregular``
     - 17,993
     - 7,168
     - 7
     - 0
     - 0
   * - ``sample_reset``
     - 18,844
     - 6,144 (3 before the reset, 3 after)
     - 3
     - 0
     - 0
   * - ``fabric_reset``
     - 20,576
     - 6,144
     - 6
     - 0
     - 16
   * - ``disable_reload``
     - 19,096
     - 5,120
     - 5
     - 0
     - 0
   * - ``registers``
     - 8,988
     - 4,096
     - 4
     - 0
     - 16
   * - ``enable_in_flush``
     - 14,432
     - 6,144
     - 6
     - 0
     - 0
   * - ``faint_reflectors``
     - 4,192
     - 2,048
     - 2
     - 0
     - 0

How the expected words are made
-------------------------------

``model/ofdr_model.py`` follows the specification's pipeline. The pins pass
through the pin registers, the input stage's framing rules decide which
frames are valid and which seed, the resampler works on the whole trace, and
each valid frame's 2,048 samples go through the FFT, the unpack and window
stage and both inverse FFTs. The estimator keeps its averages from sweep to
sweep and the combiner forms the 1,024 words. The combiner's cycle model of
the segment buffer and output FIFO then decides, for the sink's
``out_ready`` pattern, which sweeps leave whole, which are dropped and which
segments are sent as zeros. A sample reset starts a fresh model.

The FFT and the reorder move only in framed cycles, so a sweep reaches the
segment buffer a fixed time after the start of the frame two behind it. The
generator uses a nominal value for that time. Only the spacing of sweeps
and the place of each stall within a burst decide the outcome, and the stall
triggers follow the words that leave, so the nominal value does not matter.
Where an outcome depends on a few cycles, the generator checks its margin:
every stall is also moved and stretched by 16 cycles (stalls at the budget
are only shortened), and the drops and zero-filled segments must stay the
same, within one segment at each edge of a zero-filled run. The expected
file marks those edge segments as "all zeros also allowed", so the bench
accepts a segment that is either exactly the model's or all zeros there.

CONTROL writes are issued when the stimulus reaches a given cycle. The
generator applies them 12 cycles later and refuses a write within 120 cycles
before or 12 after a sweep start, so no outcome hinges on the crossing time.
As the interface document says, a value that arrives during a frame is held
back until that frame ends, and the estimator reads the held value when a
sweep's first word reaches it. A write just after a sweep start therefore
misses the sweep of two frames back, which by the latencies of the
specification reaches the estimator about 85 cycles into the frame, and the
``irregular`` run makes one such write.
Two CONTROL writes in consecutive cycles are made between frames, because
during a frame the interface lets the first value be taken or skipped, which
would change every later average.

Float check of the model
------------------------

``model/test_model.py`` (``python3 -m unittest model.test_model``) runs the
integer chain against the same algorithm in floating point: cubic Lagrange
resampling with exact weights, ``numpy.fft`` with the 1/2,048 and 1/32
scales, the float Hann window, a float estimator with the same column choice
and phase chain, and the float combination. Tolerances are in LSB of the
output word at ``SAMPLE_WIDTH`` 16, and double for each bit less.

The phase reference of a segment chains through every segment before it.
Through a faded segment, whose words are a few LSB of noise, ``rho`` is
decided by rounding, so the float and integer references part by an
arbitrary rotation from there on. In the workload stimulus this happens at
about a third of the segments. Each segment is therefore compared after
removing its common rotation, the rotation step is compared only between two
strong segments, and a fiber with two reflectors in the middle of every
segment, where nothing fades, is compared word for word.

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - seen at W = 16
   * - rms error of a segment after removing its rotation (workload, W of
       12, 14 and 16, averaging changes, quiet and clipped sweeps)
     - 1.8
     - 1.5
   * - largest part error in such a segment
     - 6
     - 2.9
   * - change of the rotation between two segments above 2,000 LSB squared
     - 0.03 rad
     -
   * - rms error of a whole sweep, fiber with no faded segment
     - 2.5
     - 1.0
   * - largest part error of such a sweep
     - 8
     - 3.0
   * - weight error of a segment of power P above 1,000 LSB squared, at
       most one segment a sweep beyond it
     - 3 / sqrt(P)
     -
   * - power of a single-reflector segment after combining, against the
       power of both channels
     - within 2%
     -

The same file checks the combiner's cycle model for the premise of the
``irregular`` run: random ``out_ready`` low cycles, at most 100 a sweep,
lose nothing.

Running
-------

The cases are written by ``python3 -m model.make_cases`` and committed; the
generator is deterministic, so rerunning it leaves them unchanged unless a
model changes. The bench builds with Verilator (``--binary --timing``) from
the RTL files, the kit's SRAM models (a copy with ``VERBOSE`` set to 0, since
the kit's prints every access), the kit's cell models and
``tb/ofdr_combiner_tb.sv``. Each run is started from the project's root as
``tb +test=NAME +period_ns=9.09``, and ``+dump_words`` also prints every word
taken.

Results
-------

The ten runs below are from the sign-off bench check of this revision
(Verilator, the RTL as it stands in the tree, ``SAMPLE_WIDTH`` 16). All ten
pass, and together they took 3.8 s of CPU. The coverage check of the same
sign-off run measured 99.1% of the RTL's lines and 98.0% of its branches as
covered.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - CPU s
   * - ``workload``
     - pass, ``FIGURE cycles_per_sweep 2048`` (every interval 2,048)
     - 0.29
   * - ``stall_budget``
     - pass
     - 0.39
   * - ``stall_overflow``
     - pass, 15 segments zero-filled and one sweep dropped, as the model has
       them, and both closing clears taken
     - 0.30
   * - ``irregular``
     - pass
     - 0.56
   * - ``sample_reset``
     - pass, the third sweep cut after 510 words, the counter read ended
       with ERROR after 4 wait states
     - 0.53
   * - ``fabric_reset``
     - pass
     - 0.47
   * - ``disable_reload``
     - pass
     - 0.36
   * - ``registers``
     - pass
     - 0.32
   * - ``enable_in_flush``
     - pass
     - 0.45
   * - ``faint_reflectors``
     - pass
     - 0.10

The bench was seen to fail on wrong expectations: a wrong ID value and a
wrong SWEEPS_DROPPED in the plan each gave BENCH FAIL with the read value.
``model/test_model.py`` was seen to fail with the channels swapped, with
the word order within a segment reversed and with every sweep seeding.

Mutant survivors
----------------

Sign-off draws 30 mutants over the whole RTL and 20 more in control logic,
and a mutant counts as caught when some run fails or hangs. Eight mutants of
the draw survived the nine earlier runs. Three of them change what the
ports show in a situation that the runs did not reach, and each now has a
check, with its expected outcome taken from the specification through the
model. The other five change nothing at the ports, for the reasons given
below, and have no test of their own.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - mutant
     - what it changes, and where that shows
     - check
   * - stuck set bit in the leading-one tree of ``Re C``
       (``u_estimator.u_solver.cross_part[0].u_leading``, bit 2 of the
       leaves stuck at 1 in the node above them)
     - A ``Re C`` whose one's complement magnitude is below 4 gets its
       leading one at bit 2, and 0 counts as found. That only matters when
       the leading one of ``max(A, B)`` is at bit 0 or 1: ``C're`` then
       saturates, where the specification saturates only for
       ``|C| > max(A, B)``. So the stored averages must hold 1 to 3 units,
       which a dark seed sweep followed by faint reflectors at AVG_SHIFT 8
       gives.
     - ``faint_reflectors``; the mutant changes 91 words of the second
       sweep, in segments 8 and 13 and, through the phase reference, in
       most segments after them
   * - ``control_take`` stuck at 1 for ``avg_shift`` in
       ``u_sample_registers``
     - AVG_SHIFT follows the fabric's held value at once, also inside a
       frame. That shows when the value lands in a frame before the sweep
       of two frames back reaches the estimator, which then averages that
       sweep with the new value one sweep too early.
     - ``irregular``, the write 24 cycles into the fourth frame; the mutant
       changes 3,665 words from sweep 1 on
   * - ``~clear_request`` stuck at 1 in ``clear_start`` of
       ``u_registers``
     - A clear written while an earlier one crosses starts at once and
       replaces the mask in flight, so one of the two masks never reaches
       the sample domain.
     - closing clears of ``stall_overflow``; with the mutant EARLY_START
       still reads 1 after both handshakes
   * - ``u_ifft_b.out_valid`` not reset
     - none at the ports, see below
     -
   * - ``u_input.tag`` not reset
     - none at the ports, see below
     -
   * - ``|stage_valid`` stuck at 1 in ``busy`` of
       ``u_combiner.u_weight_queue``
     - none at the ports, see below
     -
   * - ``u_ifft_a.clock_enable`` stuck at 1
     - none at the ports, see below
     -
   * - ``u_fft.out_first`` not reset
     - none at the ports, see below
     -

``u_ifft_b.out_valid`` is read only by the assertion that both inverse FFTs
stay in step and by the unit's own clock gate. After a reset in the middle
of a sweep's output it stays high, and the unit runs on for up to 1,024
cycles with no input. Its other state is reset, its words are read only
together with channel a's valid, and the first sweep after a reset reaches
the inverse FFTs at least two frames later. Every word that the unit then
sends depends only on bins that came in after that sweep's ``in_first``.
The assertion would fail on it in every run with a reset, but sign-off runs
its mutants without assertions.

``u_input.tag`` is seen on ``frame_tag`` only in cycles without
``frame_first``. The FFT takes the tag only together with ``first``, and a
frame's first cycle always carries a new tag, so a tag kept through a reset
is never taken.

The weight queue's ``busy`` only opens the combiner's datapath clock gate.
Stuck high, it keeps that clock running. Every register behind the gate is
either a pipeline stage whose value is used only with the word that it
carries, or has a clock gate of its own that opens only when the register
must load (weights, references, queue entries, coefficients). Extra clock
edges therefore change no value that is later used, and the mutant only
costs power.

``u_ifft_a.clock_enable`` stuck high keeps the unit running between sweeps.
Its word counter then runs on, so ``spec_segment``, ``spec_index`` and
``spec_sweep_last`` change while ``spec_valid`` is low. The estimator and
the segment buffer take the first two only together with ``spec_valid``,
``spec_sweep_last`` feeds assertions only, and ``spec_valid`` itself does not
change because the start countdown stays at zero between sweeps.

``u_fft.out_first`` is high in one cycle a frame. A reset in that cycle
leaves it high until the FFT steps again, and the reorder then takes a sweep
start with the valid bit low. This flips the reorder's write parity, so
every later sweep is written and read with the other of its two address
maps. Each sweep is read with the map it was written with, and the next one
writes into the words just read in either order, so the pairs come out the
same.

These five arguments were also tried in simulation, which is not a proof.
Each mutation was made in a copy of the RTL and run with a copy of the
bench that also prints every change of ``out_valid``, ``out_last``,
``out_data``, ``hreadyout``, ``hresp`` and ``hrdata``, each on the falling
edge of its clock. For ``u_fft.out_first`` that copy also moved the sample
reset of ``sample_reset`` into the cycle in which it is high. In all ten runs and
the moved reset the traces equal those of the RTL as it is, and the held
values were seen after the reset (``u_ifft_b.out_valid`` 1,
``u_input.tag`` 01, ``u_fft.out_first`` 1).

The word counts in the table come from copies of the RTL with one mutation
each, built with Verilator without assertions, as sign-off runs its mutants,
and with a behavioural model of the clock gate cell. In sign-off's own
mutant check the draw is now caught 28 of 30 times over all modules, where
it was 27, and 17 of 20 times in control logic, where it was 15 (the new
checks catch the three mutants in ``faint_reflectors``, ``irregular`` and
``stall_overflow``). The survivors left are the five above.

Open points
-----------

* The interface document says that an ``in_sweep_start`` during a flush
  frame sets EARLY_START, and the input stage section says that a start
  while ENABLE is low pulses nothing. The runs avoid the case: their flush
  frames start in the same cycle as the sweeps that the front end keeps
  sending, so no start falls inside one.
* The two CONTROL writes in consecutive cycles are checked between frames
  only, since during a frame the outcome is free by the interface document.
* Which segments of a sweep are zero-filled is checked to within one
  segment at each edge of the lost run, and the cycle at which a word
  leaves is not checked, since the bench sees only the ports.
* ``SAMPLE_WIDTH`` is not varied by the bench. The model is checked at 12,
  14 and 16 against the float chain.
* Missing test: no bench run drives a sweep start in the first cycle after
  the sample domain leaves reset, which the requirements ask for ("an access
  in the first cycle after each reset ends"). The bench cannot carry it
  through its case files. With that start, the frame opens before the fabric
  has sent CONTROL again, so the sample domain takes AVG_SHIFT only when the
  frame ends, and PENDING stays set for about one sweep period, as the
  interface document allows. The bench then fails its own wait of 2,000 ns
  for STATUS to read 0 after the release on a design that frames the sweep
  correctly. The enable that such a start needs is checked by the register
  unit bench in the first ``clk_sample`` cycle after ``rst_n`` rises, but the
  framing, seeding and delivery of that sweep are checked by no bench.
* The bench has not been run in the four-state simulator or on a netlist.
  From random start states (``--x-initial unique``) the workload,
  ``sample_reset`` and ``enable_in_flush`` runs pass for two of four seeds.
  For the other two, assertions in the RTL without a reset qualifier fire at
  the first clock edge, before any reset can act.

Respin testbench
================

The respin adds the fade hold and its status bit FADE_HOLD (STATUS bit 10),
as the specification's section 'Respin: fade hold' and the interface
document give them. Its bench, ``tb/ofdr_combiner_respin_tb.sv``, is the
base bench with bit 10 named and expected, two more runs, and its cases
chosen by ``+revision=respin`` (the default) or ``+revision=base``. It was
written from those two documents and the model, without the respin's RTL
patch. The base bench, its runs and its cases stay as they are.

Cases of both revisions
-----------------------

``python3 -m model.make_cases`` runs the model once for each revision. The
stimulus and the base revision's plan and expected words go into
``tests/cases/<run>/``, as before, and the respin's plan and expected words
(the model at ``revision="respin"``) into ``tests/cases/respin/<run>/``. The
stimulus is the same for both. The base revision's files of the ten earlier
runs come out unchanged, so the base bench reads what it read before.

The model lists in ``fade_holds`` which segments of each sweep were held. The
generator turns that list into the bench's expectations of bit 10, on the
rules of the interface document:

* A STATUS read whose address phase comes at least three ``hclk`` cycles
  after the sink has taken the first word of a held segment reads 1, and so
  does every later read until a clear or a sample reset.
* A read reads 0 while no segment since the last sample reset or clear has
  been held. The generator claims 0 only where the next sweep that reaches
  the estimator comes a frame later, after the words read so far have left.
* A read at a given stimulus cycle (a fabric reset, a read once stopped, the
  end of a run) is judged from when the sticky bit records each held
  segment: the estimator takes a sweep about 85 cycles into the frame two
  after the sweep's own, then 32 cycles a segment, and the bit is set 28
  cycles into the segment. The generator takes that time within
  100 cycles either way and refuses a check whose outcome changes within
  that margin.

At the respin, every sweep of the ten base cases that reaches the estimator
holds 9 to 31 segments, so each of these runs ends with bit 10 set, and its
words differ from the base revision's from the first held segment on.

Changes to the base runs
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - at the respin
   * - every run
     - every word against the respin model, the final STATUS with bit 10 as
       the model gives it, and bit 10 among the closing clears, so that a
       run ends with three clears written back to back where all three bits
       are set
   * - ``sample_reset``
     - bit 10 must read set in the STATUS read just before the reset, 0 in
       the reads during it (STATUS 0x0000_0007), and 0 after the release
       until the datapath has taken CONTROL again
   * - ``fabric_reset``
     - bit 10 must read set before the reset, in the first cycle after it
       and once stopped, because the sample domain keeps its sticky bits
   * - ``registers``
     - the clear of OVERFLOW also clears bit 10, which must read 0 in the
       read right behind the write. Fade holds arrive while that clear
       crosses, so the read 600 ns later does not judge bit 10.

Fade-hold runs
--------------

The bench allows twelve runs, so the directed cases are two runs, each with
several parts. Their sweeps are tones, one in the middle of each segment's
band in both channels, with 5 LSB of noise, at AVG_SHIFT 0, so that a
segment's averages are the sweep's own sums and a segment fades in exactly
the sweep that leaves it dark. A dark segment ends at a level of 32 to 49, a
lit one at about 80. Two faint amplitudes put a segment just under the
floor (level 60 to 63, held) and just over it (64 to 67, not held). The
generator checks in every sweep that the model holds exactly the planned
segments and that the faint ones have those levels.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it checks
     - covers
   * - ``fade_hold``
     - Segment 0 dark in the seed sweep and the two after it. Their words
       must match the model, whose segment 0 always takes the start value,
       and bit 10 must read 0 after word 40 of the second and third sweep.
       The fourth sweep fades in mid-sweep (segments 1, 9, 10, 20 and 31
       dark, 14 and 25 just under the floor, 15 and 26 just over it). Bit 10
       must read 1 three ``hclk`` cycles after its word 32, the first word
       of the first held segment. ``rst_sample_n`` then falls at word 500
       of that sweep, with the bit set. During the reset STATUS reads
       0x0000_0007, after it bit 10 reads 0, and the first sweep after the
       reset seeds. The same follows once more with segment 0 dark in the
       seed sweep after the reset, so that a hold of segment 0 would use the
       reference register's content from before the reset. The third sweep
       after the reset fades in segments 2, 3 and 30 (dark) and 17 (just
       under the floor, with 18 just over it), and bit 10 must read 1 after
       its word 64.
     - rule and segment 0 of the section 'Respin: fade hold', the bound of
       write-1-to-clear, reset of ``rst_sample_n`` alone
   * - ``fade_status``
     - A lit seed sweep, six dark sweeps and four lit ones. While the
       estimator takes the dark sweeps it holds a segment every 32 cycles,
       and the bench clears bit 10 36 times, six in each sweep, 117 cycles
       apart and two cycles later in each sweep than in the one before, so
       that the clears fall at all 32 phases of the segment. Each
       clear is a write of 0x0000_0400 with a STATUS read right behind it,
       which must show bit 10 as 0, and a read 800 ns later must show it set
       again. Later, while the estimator takes lit sweeps, ``hresetn`` falls
       for four cycles with the bit set: STATUS must read 0x0000_0402 in the
       first cycle after it, CONTROL its reset value, the datapath must stop
       with every sweep delivered, and bit 10 must still be set once
       stopped.
     - a set that meets a clear, reset of ``hresetn`` alone
   * - every run, at ``+revision=base`` on the frozen RTL
     - the base revision's words, and bit 10 reads 0 in every read above,
       through every fade
     - the base revision's bit 10

.. list-table:: plan of the fade-hold runs, from ``python3 -m model.make_cases``
   :header-rows: 1

   * - run
     - stimulus cycles
     - words
     - delivered
     - dropped
     - zero-filled segments
   * - ``fade_hold``
     - 22,940
     - 8,192 (4 sweeps before the reset, 4 after)
     - 4
     - 0
     - 0
   * - ``fade_status``
     - 22,624
     - 11,264
     - 11
     - 0
     - 0

Running
-------

``make respin-bench`` runs the twelve runs in the simulator on the patched
copy of ``make respin-rtl``, ``make respin-bench-base`` runs them on the
frozen RTL at ``+revision=base``, and ``make respin-bench-bad-input`` runs
the respin's expectations on the frozen RTL, where each run must fail. The
runs and their plusargs are listed in ``tb/respin_bench.json``, which is the
``bench`` entry of the respin's design description for sign-off. Each of
the three targets takes under a minute.

Results
-------

The runs below were made at commit ``be17f37`` with two threads. ``respin-bench-1`` to ``respin-bench-bad-1`` ran in the simulator
through ``tools/bench.sh``, and ``respin-function-1`` is the sign-off
command's bench, coverage and mutant checks (Verilator) on the patched RTL,
with the respin bench as the ``bench`` entry of its design description. The
record is in the runs folder under ``respin_bench.rst``.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - run
     - what
     - result
   * - ``respin-bench-1``
     - ``make respin-bench``, patched RTL, respin cases
     - all twelve runs pass, 6.9 s for the twelve
   * - ``respin-bench-base-1``
     - ``make respin-bench-base``, frozen RTL, base cases
     - all twelve pass, and bit 10 reads 0 in every read of the fade-hold
       runs, after 36 clears too
   * - ``respin-bench-bad-1``
     - ``make respin-bench-bad-input``, frozen RTL, respin cases
     - all twelve fail, each on its words and on bit 10 (for example
       ``sweep 3 word 32: FADE_HOLD reads 0, expected 1`` in ``fade_hold``,
       and ``clear 0.0: STATUS 00000000 800 ns after it`` in
       ``fade_status``)
   * - ``respin-function-1``
     - ``signoff run`` of the respin's configuration, ``--only
       bench,coverage,mutants``
     - bench 16 of 16 items, coverage 99.1% of lines (1,600 of 1,614) and
       98.0% of branches (779 of 795), mutants 28 of 30 over all modules
       and 17 of 20 in control logic, all three passing

In ``respin-bench-1``, the probes of ``fade_hold`` read 0x0000_0000 after
word 40 of sweeps 1, 2, 4 and 5 and 0x0000_0400 after word 32 of sweep 3 and
word 64 of sweep 6, every one of the 36 clears of ``fade_status`` was
followed by a set, and STATUS read 0x0000_0402 in the first cycle after its
fabric reset (0x0000_0702 in ``fabric_reset``).

The five mutants that survive in ``respin-function-1`` are the five of the
base revision's draw, with the same reasons (see 'Mutant survivors' above).
The default draw put no mutant into the respin's new logic, so the mutant
check says nothing about it. That logic is checked by the fade-hold runs
and by the bad input of ``respin-bench-bad-1``, on which the frozen RTL
stands for a respin with the hold and the bit left out.

Open points of the respin bench
-------------------------------

* The bench can't see in which ``clk_sample`` cycle a clear reaches the
  sample domain, so it can't tell whether one of the 36 clears of
  ``fade_status`` met a fade hold in the same cycle. The clears are issued
  at all 32 phases of the segment, within the jitter of the ``hclk`` edges
  and the crossing, so one of them is likely to. Every one of them must read
  0 at once and 1 after the next hold, which the set-wins rule and the rule
  for later events both give.
* The generator's times of the fade holds rest on the interface document's
  figure of about 85 cycles into the frame, with 100 cycles of margin
  either way. A pipeline that took a sweep much later would fail the
  ``fade_status`` clears and the reads before a fabric reset.
* Not covered by a check of its own: a segment held only because its
  ``rho`` is zero with a level of 64 or more (which must set nothing), a
  dropped sweep or a zero-filled segment setting the bit (``stall_overflow``
  has both, but other holds set the bit anyway), averaging at AVG_SHIFT
  above 0 in the fade-hold runs (the ten base runs at the respin hold at
  AVG_SHIFT 0 to 8), a clear of bit 10 crossing at ``hresetn`` or at
  ``rst_sample_n``, and the revision test of the interface document's
  section 'Revisions' as software would run it.
* The bench ran on the patched RTL in the four-state simulator of
  ``tools/bench.sh`` and in Verilator under sign-off. It was not run on the
  respin's netlists (sign-off's gate-level check).
