Segment buffer, combiner and output stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The segment buffer keeps the local spectra of each channel in a 256-word
memory, as eight slots of 32 words, with segment ``s`` in slot ``s mod 8``.
A segment waits there until its coefficients are known. For every segment the
combiner folds the phase reference into the two weights once, as
``c_a = ref * w_a`` and ``c_b = ref * w_b``, and keeps them in a weight queue
of eight entries, one for each slot. It then forms ``y = c_a * a + c_b * b``
for every word the buffer reads, which is ``ref * (w_a * a + w_b * b)`` with
the rounding given below. The words pass through a six-word output FIFO to
the east pins, where a sweep leaves as a burst of 1,024 words, segment by
segment and in natural index order within a segment.

The buffer is written by ``spec_index``, so the order in which the inverse
FFT sends the words of a segment does not matter. Because that order is free,
a slot can only be handed to a new segment once all 32 words of the old one
have been read. This rule sets the stall budget below.

Ports
^^^^^

The inputs from the inverse FFTs are the ``spec_*`` stream and those from the
estimator are the weights and reference pulses, both as in the stream tables.
Only ``spec_tag[0]`` is used. ``spec_sweep_last`` is read only by an
assertion.

.. list-table:: combiner ports outside the stream tables
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``out_data``
     - 32
     - out
     - ``{imag[15:0], real[15:0]}`` of one word, a register at the pin
   * - ``out_valid``, ``out_last``
     - 1, 1
     - out
     - registers at the pins, ``out_last`` with the 1,024th word of a sweep
   * - ``out_ready``
     - 1
     - in
     - the sink takes the word on the pins at this edge
   * - ``sweep_delivered``
     - 1
     - out
     - one-cycle pulse in the cycle after the edge that took an ``out_last``
       word
   * - ``sweep_dropped``
     - 1
     - out
     - one-cycle pulse in the cycle after a sweep was dropped whole
   * - ``sweep_retired``
     - 1
     - out
     - ``sweep_delivered`` or ``sweep_dropped``, so one pulse for every valid
       sweep
   * - ``overflow``
     - 1
     - out
     - one-cycle pulse in the cycle after a drop or a zero-filled segment

``out_ready`` feeds only its own register and the load enable of the pin
registers, and ``out_data``, ``out_valid`` and ``out_last`` come straight from
flip-flops, so no east port path has logic beyond the pin registers' own.

The top connects the two units with the signals below, all on ``clk_sample``.

.. list-table:: segment buffer to combiner
   :header-rows: 1

   * - signal
     - width
     - dir
     - meaning
   * - ``coefficient_start``, ``coefficient_slot``
     - 1, 3
     - to combiner
     - register outputs, one pulse a segment of a valid sweep, 33 cycles after
       its ``spec_segment_last`` cycle, with the slot ``s mod 8``
   * - ``coefficient_ready``
     - 1
     - to buffer
     - the segment's coefficients are computed, and its first word may be
       read from the next cycle on
   * - ``slot_accepted``
     - 8
     - to combiner
     - bit ``k``: the last segment judged for slot ``k`` was written there
   * - ``read_allow``
     - 1
     - to buffer
     - the output FIFO can take one more word
   * - ``read_valid``
     - 1
     - to combiner
     - the buffer reads a word in this cycle
   * - ``read_first``, ``read_last``, ``read_zero``, ``read_slot``
     - 1, 1, 1, 3
     - to combiner
     - with ``read_valid``: first word of a segment, last word of a sweep,
       word of a zero-filled segment, slot
   * - ``read_a_re``, ``read_a_im``, ``read_b_re``, ``read_b_im``
     - W each
     - to combiner
     - the memories' read registers, two cycles after ``read_valid``
   * - ``sweep_drop``, ``segment_zero``
     - 1, 1
     - to combiner
     - a sweep is dropped, or a segment zero-filled, in this cycle

Arithmetic
^^^^^^^^^^

Weights and references are Q1.15 within plus or minus 32,767. The
coefficients of a segment are exact complex products rounded once and
saturated to plus or minus 32,767:

``c_re = sat((ref_re * w_re - ref_im * w_im + 2**14) >> 15)``

``c_im = sat((ref_re * w_im + ref_im * w_re + 2**14) >> 15)``

Each output part is the exact sum of four products of a ``W``-bit sample with
a coefficient, rounded once and saturated the same way:

``y_re = sat((c_a_re a_re - c_a_im a_im + c_b_re b_re - c_b_im b_im + 2**(W-2)) >> (W-1))``

``y_im = sat((c_a_re a_im + c_a_im a_re + c_b_re b_im + c_b_im b_re + 2**(W-2)) >> (W-1))``

The output is Q1.15 whatever ``W`` is, and a word of a zero-filled segment is
0. For example, with ``W = 16``, ``a = 16,384 + 0j`` (one half),
``b = 0``, ``w_a = 23,170 + 23,170j`` and ``ref = 0 - 32,767j``, the
coefficient is ``c_a = 23,169 - 23,169j`` and the word is
``y = 11,585 - 11,584j``, that is ``0xD2C0_2D41``. A coefficient saturates
only when the reference and the weight are both near full scale in both
parts, which a unit reference and normalized weights never are. An output
can saturate when both channels are near full scale and add in phase.

The products are split by coefficient byte, so that no stage holds more than
a byte product or a short sum. Every coefficient register holds the eight
radix-4 Booth digits of its coefficient, formed in front of the register, so
the products start from ready digits. Digit ``d`` is
``-2 c[2d+1] + c[2d] + c[2d-1]`` (with ``c[-1] = 0``). Digits 0 to 3 add up
to the low byte read as a signed value, and digits 4 to 7 to
``c[15:8] + c[7]``, so that the two byte products still add up to
``d * c``. Stage 1 forms each byte product from four rows, one a digit, and a
term that is subtracted enters with the sign of every digit turned. Stage 2
adds all byte products and the rounding constant in two column slices, below
and above bit ``W - 1``, and keeps only the carry of the low slice. Stage 3
adds that carry to the high slice and saturates, and the FIFO registers the
result. No adder is wider than 24 bits. The coefficient products use the same
three stages with ``W = 16``. For example, ``c = 23,169`` (``0x5A81``) has the
digits 1, 0, 0, -2, -1, -1, 2, 1 from digit 0 up, which give ``-127`` for the
low byte and ``91`` for the high byte, and ``91 * 256 - 127 = 23,169``.

Segment buffer
^^^^^^^^^^^^^^

The stream is registered at the buffer input, and every word is written to
its memories in the cycle after it was at the input, at address
``{s[2:0], spec_index}``. Memory ``u_spectrum_a`` holds ``{a_im, a_re}`` and
``u_spectrum_b`` holds ``{b_im, b_re}``, each part sign-extended to 16 bits.
Port 0 writes, port 1 reads.

Each segment of a valid sweep is judged in the cycle in which its first word
is in the input register. A slot is free if the last word of the segment it
held was read in an earlier cycle. The judgement has three outcomes.

* The slot is free. The segment is written and the slot is busy until its
  last word is read.
* The slot is busy and the sweep has started to leave, that is a word of it
  was read in an earlier cycle or is read in this one. The segment is
  zero-filled. Nothing of it is written, and its 32 words are sent as zeros
  in their places.
* The slot is busy and the sweep has not started. The whole sweep is dropped.
  Its slots are freed, and its later segments, weights and coefficients are
  ignored.

A sweep that is dropped at segment ``s`` below 8 holds slots 0 to ``s - 1``,
and one dropped later holds all eight. At most two valid sweeps are in the
buffer at once, the one being read and the next, because a sweep that has
not started by the judgement of its ninth segment finds slot 0 busy with its
own segment 0. Zero-filled segments hold no slot, so eight segments later the
slot can be free again. A sweep that is just too late thus loses its segments
in runs of eight, and a late segment can be written again after a run of
zeros.

The reader sends the buffered sweeps in order, one word a cycle, in natural
index order. It reads word ``m`` of segment ``s`` when the segment's
coefficients are ready (or the sweep is complete and the next one has begun),
when ``read_allow`` is high, and when every earlier word has been read. A
zero-filled segment goes through the same steps without a memory read. Port 0
never writes the address that port 1 reads in that cycle, because a slot is
written only after its last read.

Coefficients and the weight queue
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The estimator sends a segment's weights at most 20 cycles and its reference
at most 32 cycles after the segment's ``spec_segment_last`` cycle, which we
call ``T`` here. Both wait in one of two registers picked by the segment
number's lowest bit, since the next segment with the same parity arrives 64
cycles later. Our design needs both by ``T + 32``, so weights that come late
within their own window cost nothing.

``coefficient_start`` comes in ``T + 33`` from a counter that restarts with
every ``spec_segment_last``. The queue then feeds ``c_a_re``, ``c_a_im``,
``c_b_re`` and ``c_b_im`` into one two-term product in cycles ``T + 33`` to
``T + 36``. The parts leave the product in ``T + 36`` to ``T + 39`` into a
shift register, which holds all four at the end of ``T + 39``, and the slot's
entry is written from it at the end of ``T + 40`` if ``slot_accepted`` says
the segment was written. Writing the entry a cycle after the last part keeps
the saturation of that part away from the 64 entry bits of all eight slots.
``coefficient_ready`` is high in ``T + 39``, so the first word of segment
``s`` can be read in ``T + 40``. In the cycle after that read, ``T + 41`` at
the earliest, the combiner loads the entry, turned into Booth digits, into its
coefficient register, or zero for a zero-filled segment. Words of the segment
before it are still in the products then and keep their own coefficients.
Concurrent assertions fail a simulation in which a segment's weights or
reference are not in by its ``coefficient_start``, or in which a weight or
reference part is -32,768.

.. list-table:: timing of one segment, from its ``spec_segment_last`` cycle ``T``
   :header-rows: 1

   * - cycle
     - event
   * - ``T - 30``
     - first word in the input register, segment judged
   * - ``T + 20``, ``T + 32``
     - last cycles for the weights and the reference
   * - ``T + 33``
     - ``coefficient_start``
   * - ``T + 39``
     - ``coefficient_ready``, all four parts in the shift register at its end
   * - ``T + 40``
     - queue entry written at its end
   * - ``n >= T + 40``
     - read of the segment's first word
   * - ``n + 2``
     - memory read registers hold the word, stage 1
   * - ``n + 4``
     - stage 3, the FIFO takes the word at its end
   * - ``n + 6``
     - the word is on the pins at the earliest

Without a backlog the first word of a sweep is on the pins 46 cycles after
the ``spec_segment_last`` of its segment 0, which is 77 cycles after its
``spec_sweep_first`` word was at the buffer input. Its last word follows
1,023 cycles later, in cycle 1,100 after that first input word. At the ports,
without a backlog, the first word of a sweep is on ``out_data`` 161 cycles
after the first cycle of the frame after next, that is 162 cycles after the
``in_sweep_start`` of that frame is on the pin (4,258 cycles after the
sweep's own start when sweeps run back to back).

Output FIFO and pins
^^^^^^^^^^^^^^^^^^^^

A word moves on an edge with ``out_valid`` and ``out_ready`` both high. The
pin registers load whenever ``out_ready`` is high or ``out_valid`` is low, so
``out_valid`` does not wait for ``out_ready``, and a word held on the pins
stays put while ``out_ready`` is low. Because ``out_ready`` is only
registered, the FIFO learns one cycle late that the pins took a word. It keeps
its pointers as of the last cycle and corrects them with that registered
take.

The FIFO hands the reader credit. ``read_allow`` is high while fewer than six
words are counted, a word being counted from its read until it has moved from
the FIFO into the pin registers. At full rate six words are counted in every
cycle: four in the products, one moving into the pin registers and one whose
move is not yet known. So six entries carry one word a cycle, and every
cycle of ``out_ready`` low holds the reads back by one cycle.

The pointers count 0 to 5 in three bits. The head entry is picked by
comparing the pointer with each of the six indices, so the values 6 and 7,
which the pointers never take, would read entry 0 rather than an undefined
word. An assertion holds both pointers below six.

Stall budget
^^^^^^^^^^^^

The stall budget is the number of cycles in which ``out_ready`` may be low
during one sweep's burst, for a sink that otherwise takes every word, with no
word lost. It is 154 cycles.

Segment ``s + 8`` is judged in ``T + 226``, with ``T`` the
``spec_segment_last`` cycle of segment ``s``, so the last word of segment
``s`` must be read by ``T + 225``. Read at full rate from ``T + 40``, it is
read in ``T + 71``. That leaves 154 cycles by which the reads may fall
behind. A sweep reads at the rate its segments become ready, so it cannot
catch up within its burst, and the cycles of every stall add up. The FIFO
adds nothing, because at full rate all six of its credits are in use.
Segments 24 to 31 need their slots back only when the next sweep's segments 0
to 7 arrive, about a thousand cycles later, so stalls near the end of a burst
can be far longer.

For example, the sink may hold ``out_ready`` low for 154 cycles from the cycle
in which the first word of a sweep reaches the pins. At 155 cycles the last
word of segment 0 is read one cycle too late for segment 8, which is
zero-filled with segments 9 to 15.
Segments 16 to 23 find their slots free and are sent, and segments 24 to 31
are zero-filled again, because the reads are still one cycle behind.

A stall that starts before a sweep has been read from the buffer can also
drop it. The earlier sweep still holds a slot when the new sweep's segment 0
to 7 comes, or the FIFO is full with the earlier sweep's last words when the
new sweep's segment 8 comes.

Events
^^^^^^

``overflow`` pulses once for a drop and once for every zero-filled segment,
in the cycle after the judgement. ``sweep_dropped`` pulses in the same cycle
as the drop's ``overflow``. ``sweep_delivered`` pulses in the cycle after the
edge that took an ``out_last`` word, also for a sweep with zero-filled
segments. ``sweep_retired`` is the OR of the two. A drop and a delivery never
fall in one cycle. A drop needs a sweep that has not started although its
first segment has been ready, so the reader has lacked credit since then. The
pins then hold an older word with more behind it, never the earlier sweep's
last word. An assertion checks that in every simulation.

Clocks and reset
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - clock gate
     - enable
     - clocks
   * - ``u_segment_buffer.u_input_gate``
     - ``spec_valid`` or a word in the input register
     - input register, memory port 0
   * - ``u_segment_buffer.u_control_gate``
     - a word in the input register, a pending or starting coefficient
       sequence, ``coefficient_ready``, a sweep in the buffer, or a read in the
       last cycle
     - judgement, slots, reader, memory port 1 and its read registers
   * - ``u_combiner.u_datapath_gate``
     - a weights or reference pulse, a coefficient sequence in progress up to
       its entry write, ``read_valid``, or a word in the products
     - coefficient sequence and products, word flags
   * - ``u_combiner.u_coefficient_gate``
     - the first word of a segment, one cycle after its read
     - coefficient register
   * - ``u_combiner.u_weight_queue.g_entry[k].u_gate``
     - the write of entry ``k``
     - queue entry ``k``
   * - ``u_combiner.u_weight_queue.g_parity[p].u_weight_gate``,
       ``u_reference_gate``
     - a weights or reference pulse of parity ``p``
     - the waiting weights and reference

The output FIFO, the pin registers, the ``out_ready`` register and the event
registers run on the free clock. The read side stays clocked while a sweep is
in the buffer and until its last word has entered the FIFO, so no word is
stranded. Every gate takes ``scan_en`` as test enable.

``rst_n`` clears the slots, the reader, the queue sequence, the FIFO pointers
and the pin registers. The memories, queue entries and datapath registers are
not reset, and nothing reads them before a valid sweep has written them. A
reset during a burst loses every sweep in the buffer, and ``out_valid`` falls
at once. A sweep whose first word comes in the first cycle after the reset is
taken.

Model and verification
^^^^^^^^^^^^^^^^^^^^^^

``model/combiner.py`` gives ``combine(a, b, weights, refs, width)``, the 1,024
words of one sweep, and ``stream(sweeps, ready)``, a cycle-level model of the
buffer, the reader and the FIFO. ``stream`` takes each sweep's first input
cycle, its tag and its words, with sweeps at least 2,048 cycles apart, and the
``out_ready`` value of every cycle, counted from the first cycle after reset. It
returns the words taken by the sink with their cycles, the cycles of the four
event pulses, and which sweeps were dropped and which segments zero-filled.
``stall_budget()`` derives the budget from the model's constants.

``tb/units/combiner_tb.sv`` drives both units together, with the kit's memory
model and a behavioural clock gate, from files that
``tb/units/combiner_cases.py`` writes into the build folder. The bench checks
every word, its ``out_last`` and its cycle, and the cycle of every event
pulse, against ``stream``. It also fails when a held word changes while
``out_ready`` is low, when a control output is unknown after reset, and on
any assertion in the RTL. The generator checks that each directed case has
the outcome it was written for, using the model.

.. list-table:: unit bench cases
   :header-rows: 1

   * - case
     - what it covers
   * - ``plain``
     - three valid sweeps and an invalid one, ``out_ready`` high, words in
       bit-reversed and in random index order
   * - ``sink_waits``
     - ``out_ready`` low when a burst begins, high every other cycle for 300
       cycles, low for three cycles on an ``out_last`` word
   * - ``budget``
     - a stall of 154 cycles at its worst place, with no loss, then 155,
       which zero-fills segments
   * - ``late_weights``
     - weights at ``T + 20`` and references at ``T + 32`` with a stall of
       154 cycles, then both at ``T + 1``
   * - ``zero_fill``
     - a stall of 700 cycles after words have left, with ``out_last`` kept
   * - ``drop_whole``
     - a sweep dropped at its segment 0 while the earlier sweep holds slot 0,
       and one dropped at its segment 8 with the FIFO full
   * - ``tail_overlap``
     - a sweep's last segments read after the next sweep has begun, no loss
   * - ``double_drop``
     - one stall over two sweeps, both dropped, the stalled sweep's slots
       kept
   * - ``first_read_race``
     - a sweep's first read in the cycle that judges its segment 8, which
       counts as started, and one cycle later, which drops it
   * - ``random``
     - eight sweeps, one invalid, under random stalls of 1 to 900 cycles
   * - ``extremes``
     - full-scale samples and coefficients, saturation in both directions
   * - ``reset``
     - a reset in the last word of a burst, and a sweep in the first cycle
       after it

``make -f tb/units/combiner.mk`` builds the bench for every W from 12 to 16
and runs every case. In the run made for this section all 60 runs passed. A
short four-state simulation of the ``reset``, ``random``, ``first_read_race``
and ``extremes`` cases at W of 12 and 16 passed as well, with no unknown
control output after reset. Each check was seen to fail once. A changed
expected word failed ``plain``, a control register left without reset failed
the four-state run, a reference one cycle late failed the timing assertion,
and 27 hand-made RTL mutants (in rounding, saturation, coefficient timing and
order, credit, slot release, judgement, zero-fill, events and the pin
handshake) each failed at least one case. The cases ``sink_waits``,
``tail_overlap``, ``double_drop`` and ``first_read_race``, and the segment 0
drop in ``drop_whole``, were added because mutants had survived the first
set. The mutants were run by hand and are not part of the make file.

For the Booth-digit products and the queue entry write in ``T + 40`` the 60
runs and the four-state runs were repeated, and all passed. Four more
hand-made mutants each failed ``plain``, ``extremes`` and ``random``: the sign
of one subtracted term, the sign of the negated queue operand, a wrong digit
code, and the entry written one cycle later again, which the earliest reads
in ``plain`` catch in every word. A FIFO pointer that wraps one entry late
fails the assertion that both FIFO pointers stay below six.

Synthesis of each unit alone with the block's synthesis script, at the slow
corner, the sample period, 0.27 ns of setup uncertainty and a 5% derate, gave
the cells below. The combiner's worst slack by ideal clocks before any repair
is -0.62 ns at W of 14 and -0.66 ns at W of 16, in the byte products and the
coefficient product, and the segment buffer's is -1.07 ns, in its reader
control. Synthesis sizes every adder to just meet its own estimate of the
layout, so the combiner's figures mostly show how far that estimate lies from
the ideal-clock timing. The combiner synthesized with a late derate of 1.20
and timed at 1.05 reaches +0.36 ns at W of 14 and +0.54 ns at W of 16, for
1.5% and 3.3% more cells. The segment buffer's path has no adder, and there
the same derate leaves -0.51 ns, from control signals with fanouts of up to
30 that layout buffers.

.. list-table:: cells of the unit synthesis
   :header-rows: 1

   * - part
     - W = 14
     - W = 16
   * - segment buffer, with its memories' read registers and two clock gates
     - 572
     - 580
   * - two output products
     - 4,895
     - 5,632
   * - coefficient product
     - 1,493
     - 1,500
   * - weight queue without its product
     - 1,193
     - 1,192
   * - output FIFO and pins
     - 932
     - 933
   * - coefficient register, word flags, events
     - 841
     - 881
   * - 14 clock gates of the combiner and the queue
     - 31
     - 31
   * - memory macros
     - 2
     - 2
   * - total
     - 9,959
     - 10,751
