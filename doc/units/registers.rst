Register block and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block is split by clock. ``ahb_registers`` (``u_registers``)
runs on ``hclk``. It holds the AHB-Lite slave, CONTROL, the status view and
port 0 of the twiddle table, and it answers every transfer from fabric flops.
``sample_registers`` (``u_sample_registers``) runs on ``clk_sample`` with the
block's internal reset ``rst_n``. It holds what must live in the sample domain:
the averaging weight and enable seen by the datapath, the sticky status bits
and the two sweep counters. Everything that passes between the two goes
through ``synchronizer`` instances or is data held steady behind a
synchronized request or acknowledge. The registers and their behaviour at the
bus are specified in the interface document. This section covers how the two
halves work together and how long each crossing takes.

Ports between the halves
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from
     - meaning
   * - ``control_enable``
     - 1
     - ``u_registers``
     - CONTROL.ENABLE, a level
   * - ``control_request``, ``control_acknowledge``
     - 1, 1
     - each side
     - four-phase handshake for the averaging weight
   * - ``control_avg_shift``
     - 4
     - ``u_registers``
     - AVG_SHIFT held for the handshake
   * - ``clear_request``, ``clear_acknowledge``
     - 1, 1
     - each side
     - four-phase handshake for status clears
   * - ``clear_mask``
     - 3
     - ``u_registers``
     - sticky bits to clear, held for the handshake (bit 0 is STATUS bit 8)
   * - ``snapshot_request``, ``snapshot_acknowledge``
     - 1, 1
     - each side
     - four-phase handshake for a counter read
   * - ``snapshot_select``
     - 1
     - ``u_registers``
     - 0 for SWEEPS_DELIVERED, 1 for SWEEPS_DROPPED, held for the handshake
   * - ``snapshot_count``
     - 32
     - ``u_sample_registers``
     - copy of the selected counter, held until the next snapshot
   * - ``stopped_flag``, ``released``, ``sticky``
     - 1, 1, 3
     - ``u_sample_registers``
     - STOPPED, the reset state (0 in reset, 1 after) and the sticky bits,
       at the ports ``sample_stopped``, ``sample_released`` and
       ``sample_sticky`` of ``u_registers``

``u_sample_registers`` also connects to the datapath. It takes
``frame_active`` (a frame, real or flush, is in progress in this cycle, the
input stage's ``frame_advance``), ``frame_first``, ``stopped``, and the pulses
``early_start``, ``overflow``, ``sweep_delivered`` and ``sweep_dropped``. It
drives ``enable`` and ``avg_shift[3:0]``. ``avg_shift`` changes only on the
edge that ends a cycle with ``frame_active`` low or ``frame_first`` high, so it
is steady from the cycle after ``frame_first`` to the end of the frame, and a
user samples it there. The twiddle table port is ``tw_read``, ``tw_write``,
``tw_addr[8:0]``, ``tw_wdata[31:0]`` and ``tw_rdata[31:0]`` on ``hclk``,
connected to port 0 of ``u_fft.u_twiddle``.

Bus side
^^^^^^^^

The slave decodes the address phase and registers its decision, so
``hreadyout``, ``hresp`` and ``hrdata`` are flop outputs. With 11 ns input and
output budgets in a 20 ns period, a path from an AHB input to an AHB output
would have no time left. Writes to CONTROL and STATUS take effect on the edge
that ends their data phase. A table write goes out on ``tw_write`` in the
following cycle, because ``hwdata`` arrives too late in the data phase to
reach the macro. Register reads load ``hrdata`` in one wait state, after any
write in the cycle before has landed, so a read right behind a write returns
the new value without a bypass. A table read waits one cycle so that it never
meets a posted write, issues ``tw_read``, and loads ``hrdata`` from the
wrapper's read register two cycles later.

.. list-table:: data phase of each transfer, one row a cycle
   :header-rows: 1

   * - transfer
     - cycles after the address phase
   * - register write, table write
     - 1 (the table is written in the next cycle)
   * - ID, CONTROL, STATUS read
     - ``REGISTER``, then done
   * - table read
     - ``TABLE_ISSUE``, ``TABLE_READ`` (``tw_read`` high), ``TABLE_WAIT``,
       ``TABLE_LOAD``, then done
   * - counter read
     - ``COUNT`` until the snapshot is back, then done
   * - ERROR
     - ``ERROR`` (``hresp`` high, ``hreadyout`` low), then done with
       ``hresp`` high

Crossings
^^^^^^^^^

We use two kinds of crossing. A level that may change at any time goes
through a two-flop ``synchronizer`` and comes straight from a flop on the
sending side. A multi-bit value is held in a flop on the sending side from the
edge that raises a request until that request's acknowledge has fallen again,
and the receiving side loads it only when its synchronized request (or
acknowledge) is high. The sending side never changes the value while the
receiver can be loading it, so every bit is taken from the same write.

.. list-table::
   :header-rows: 1

   * - what
     - direction
     - scheme
   * - ENABLE
     - fabric to sample
     - level through ``u_sample_registers.u_enable_sync``
   * - AVG_SHIFT
     - fabric to sample
     - ``control_avg_shift`` held, taken by ``avg_shift`` when the synchronized
       ``control_request`` is high, ``control_acknowledge`` is low, and no frame
       is in progress or the frame starts
   * - status clears
     - fabric to sample
     - ``clear_mask`` held, applied to ``sticky`` in the cycle in which the
       synchronized ``clear_request`` is high and ``clear_acknowledge`` is low
   * - counter read
     - both ways
     - ``snapshot_select`` held by the fabric, ``snapshot_count`` loaded with
       the acknowledge and held until the next request, loaded into
       ``hrdata`` when the synchronized ``snapshot_acknowledge`` is high
   * - STOPPED, reset state, sticky bits
     - sample to fabric
     - one synchronizer per bit in ``u_registers``
   * - ``rst_sample_n``
     - pin to sample
     - ``reset_sync`` at the top, bypassed by ``scan_mode``

The synchronizers on the fabric side have no reset. They keep following the
sample domain while ``hresetn`` is low, so STATUS is right in the first cycle
after the reset, and a handshake cannot restart while the sample side still
holds its acknowledge from before the reset. On the sample side, the enable's
synchronizer has no reset either: a sample reset leaves CONTROL.ENABLE in the
fabric, so ``enable`` already equals it in the first cycle after the release,
and a sweep start there is framed. The request synchronizers on the sample side
are reset by ``rst_n``. The held values (``control_avg_shift``,
``clear_mask``, ``snapshot_select`` and ``snapshot_count``) have no reset
either, so that a reset of the sending side alone never changes them under a
receiver that is loading them.

Each handshake returns to idle after a reset of either side. The fabric
starts a transfer only while its own request is low and the synchronized
acknowledge is low. A fabric reset drops the request, the sample side drops
its acknowledge once it sees that, and the fabric then sees the acknowledge
fall. A sample reset drops the acknowledge at once. If the fabric's request is
still high after the release, the sample side takes it again, which repeats a
configuration or a clear and takes a fresh snapshot, and is harmless in each
case.

Configuration
^^^^^^^^^^^^^

Every CONTROL write updates the fabric shadow (``control_enable`` and
``avg_shift_shadow``) and sets ``control_dirty``. When ``control_dirty`` is
set, the handshake is idle and the sample domain is out of reset, the fabric
copies the shadow into ``control_avg_shift``, raises ``control_request`` and
clears ``control_dirty``. A write in the same cycle sets ``control_dirty``
again, so the last value written is always sent. ``control_dirty`` is also set
while the synchronized reset state shows the sample domain in reset, which
resends CONTROL after every sample reset, and by ``hresetn``, which sends the
reset value. PENDING is ``control_dirty``, ``control_request`` or the
synchronized reset state, so it rises in the same cycle as SAMPLE_RESET.

ENABLE does not wait for the handshake. It is a single bit, it must reach the
input stage even when no sweep arrives, and a disable must not wait for a
frame boundary. It arrives within three ``clk_sample`` cycles of the write,
always before the acknowledge of the same write, because the request rises at
least one ``hclk`` cycle after ENABLE changes.

Status clears
^^^^^^^^^^^^^

A STATUS write ORs bits 10 to 8 of ``hwdata`` into ``clear_next``. When
``clear_next`` is not zero and the handshake is idle, the fabric copies it to
``clear_mask``, raises ``clear_request`` and clears ``clear_next``, keeping the
bits of a write in the same cycle. In the sample domain each sticky bit is
``set | (sticky & ~clear)``, so a set wins over a clear in the same cycle.

The fabric hides a bit from reads from its clear until the handshake that
carries it has returned to idle, that is while it is in ``clear_next``, or in
``clear_mask`` with ``clear_request`` or the synchronized
``clear_acknowledge`` high. The sample domain clears the bit in the cycle in
which it raises ``clear_acknowledge``, so when the acknowledge has fallen
again the bit's synchronizer has long shown the cleared state, and an event
after the clear shows as a 1.

Bit 2 of ``sticky`` (STATUS bit 10) has its set input tied low and is built
like the others. Synthesis keeps its flops, its synchronizer and its clear
path, because every register stays as written, so the respin only connects a
set source to it, registered once in a spare sample flop (section 'Respin:
fade hold').

Counters
^^^^^^^^

Each counter is a ``sweep_counter``, two 16-bit halves where the upper half
counts when a flop shows the lower half at all ones. This keeps the
incrementers at 16 bits and the count consistent in every cycle. A counter
read raises ``snapshot_request`` from the ``COUNT`` state with
``snapshot_select`` set from the address. The sample domain copies the
selected counter into ``snapshot_count`` and raises the acknowledge in the
same cycle. The fabric loads ``hrdata`` from ``snapshot_count`` when it sees
the acknowledge, drops the request and ends the transfer. If the synchronized
reset state falls while the fabric waits, it drops the request and answers
with ERROR.

Timing of the crossings
^^^^^^^^^^^^^^^^^^^^^^^

A synchronizer's output follows its input on the second or third edge of its
own clock after the change, which is at most 27.3 ns on ``clk_sample`` and
60 ns on ``hclk``. The handshake figures below follow from that, counting
``hclk`` edges from the edge that ends the write's data phase (E0) or the
counter read's address phase.

.. list-table::
   :header-rows: 1

   * - event
     - at most
   * - ENABLE at the input stage
     - 3 ``clk_sample`` cycles after E0
   * - ``control_request`` raised
     - E1, when the handshake is idle
   * - AVG_SHIFT taken, no frame in progress
     - 36.4 ns after E1, before E3
   * - synchronized acknowledge high, request dropped
     - E5, E6 (PENDING clear)
   * - handshake idle again
     - E10
   * - status clear: bit hidden until
     - E10, or E20 when the clear waited for an earlier one
   * - counter read whose address phase comes ten or more ``hclk`` cycles
       after the previous counter read's
     - 4 to 6 wait states
   * - counter read right after another one
     - up to 9 wait states
   * - ERROR after ``rst_sample_n`` falls during a counter read
     - 3 ``hclk`` edges for the reset state, then the two ERROR cycles

While frames run back to back, AVG_SHIFT waits for the next ``frame_first``,
so the handshake can stay open for up to 2,048 ``clk_sample`` cycles. The
unit bench measures the wait states and the time to clear PENDING in every
run (see below).

Held data is loaded no earlier than the third edge of the receiving clock
after its request or acknowledge rose, which is at least 18.2 ns after the
held value changed on the ``clk_sample`` side and 40 ns on the ``hclk`` side.
The 9.0 ns maximum delay that the constraints put on every crossing keeps
each held value well inside that window, with the hold check cut.

Crossing entries for sign-off
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Names are the synthesized register names after flattening.

.. list-table::
   :header-rows: 1

   * - scheme
     - from
     - reason
   * - synchroniser
     - ``u_registers.control_enable``, ``u_registers.control_request``,
       ``u_registers.clear_request``, ``u_registers.snapshot_request``
     - fabric levels and requests into two-flop synchronizers in
       ``u_sample_registers``
   * - synchroniser
     - ``u_sample_registers.stopped_flag``, ``u_sample_registers.released``,
       ``u_sample_registers.sticky``,
       ``u_sample_registers.control_acknowledge``,
       ``u_sample_registers.clear_acknowledge``,
       ``u_sample_registers.snapshot_acknowledge``
     - sample-domain levels and acknowledges into two-flop synchronizers in
       ``u_registers``, one per bit
   * - qualified
     - ``u_registers.control_avg_shift``, ``u_registers.clear_mask``,
       ``u_registers.snapshot_select``
     - held from request to the fall of the acknowledge, loaded only while
       the synchronized request is high
   * - qualified
     - ``u_sample_registers.snapshot_count``
     - held from the acknowledge to the next request, loaded into ``hrdata``
       only while the synchronized acknowledge is high
   * - reset
     - ``rst_sample_n``
     - asynchronous assertion, released through ``reset_sync``; in the
       ``func`` mode only, since ``scan_mode`` bypasses the synchronizer in
       shift

Unit bench
^^^^^^^^^^

``tb/units/registers_tb.sv`` runs both halves, the reset synchronizer and the
twiddle table wrapper with the kit's macro model, with ``clk_sample`` at
9.09 ns and ``hclk`` at 20 ns and a random phase between them. The block holds
no arithmetic, so there is no model function, and the checks are written from
the interface document. A stand-in for the input stage leaves STOPPED on an
enable and returns to it 40 cycles after a disable, and the tests drive the
frame signals and the event pulses directly. ``make -f tb/units/registers.mk``
builds the bench twice, once with ``rtl/synchronizer.sv`` and once with
``tb/units/synchronizer.sv``, a model in which every change reaches the first
stage after a random skew of up to 3 ns, so that each crossing settles on the
second or the third edge. Each build runs every seed.

The tests cover register access and reset values, every ERROR case with its
two-cycle shape and a transfer in its second cycle, table writes and reads
with a read right behind each write, bursts of CONTROL writes in consecutive
cycles, AVG_SHIFT held through a frame, write-1-to-clear with events before,
with and after the clear, clears collected during a handshake, fabric resets
and sample resets at random points of every handshake, the first cycle after
each reset, the counters past the 16-bit carry, and random traffic. A monitor
checks in every ``hclk`` cycle that the sample side holds CONTROL whenever
PENDING is clear, and another that ``enable`` equals CONTROL.ENABLE in the first
``clk_sample`` cycle after ``rst_n`` rises when ENABLE has been steady for four
cycles.

.. list-table:: measured with seeds 1 to 40 in both builds
   :header-rows: 1

   * - figure
     - RTL synchronizer
     - skew model
     - bound above
   * - wait states, register read
     - 1
     - 1
     - 1
   * - wait states, table read
     - 4
     - 4
     - 4
   * - wait states, counter read whose address phase comes ten or more
       ``hclk`` cycles after the previous counter read's
     - 4 to 6
     - 4 to 6
     - 4 to 6
   * - wait states, counter read behind another
     - 7
     - 7
     - 9
   * - wait states, counter read ended by a sample reset
     - 4
     - 4
     -
   * - edge after the write at which PENDING falls, idle handshake
     - E5
     - E5
     - E6
   * - the same, behind an earlier value
     - E12
     - E12
     - E16
   * - ``clk_sample`` edges until ENABLE arrives
     - 2
     - 3
     - 3

Three rules of the handshakes cannot be seen at the ports with these two
clocks, so no bench run can show them failing. Ending the hide of a cleared
bit at the fall of ``clear_request`` instead of the acknowledge would change
nothing, because two synchronizers fed from the same edge settle at most one
edge apart and the request falls one edge after the acknowledge is seen.
Starting a transfer without waiting for the acknowledge to fall, or resetting
the acknowledge synchronizers with ``hresetn``, would change nothing either,
because every low phase of a fabric request lasts at least one ``hclk`` cycle,
which the faster sample clock always sees. We keep all three, since they hold
for any ratio of the clocks and cost no cells beyond a few gates.
