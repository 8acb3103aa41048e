OFDR combiner interface
=======================

The combiner takes one pair of detector samples from the front end every
``clk_sample`` cycle, together with the phase word of the auxiliary
interferometer, and sends one complex distance spectrum a sweep on the east
side as a burst of 1,024 words with valid/ready handshake. Software sets it up
through a small AHB-Lite slave on the asynchronous fabric clock ``hclk``: it
loads the FFT's twiddle table, enables or disables the datapath, sets the
averaging weight, and reads status bits and two sweep counters. This document
gives everything that can be seen at the ports and in the registers. How the
block works inside is in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - used by
   * - ``clk_sample``
     - 110 MHz (9.09 ns)
     - west and east ports, the whole datapath
   * - ``hclk``
     - 50 MHz (20 ns)
     - AHB-Lite port, the registers, port 0 of the twiddle table

The two clocks are asynchronous to each other. In scan shift both carry
25 MHz.

``rst_sample_n`` resets the sample domain. It is asserted asynchronously and
released inside the block by a two-flop reset synchronizer, so the sample
domain leaves reset on the second ``clk_sample`` edge after the pin rises. In
scan mode (``scan_mode`` high) the synchronizer is bypassed. ``hresetn``
resets the fabric domain. As AMBA requires, it is asserted asynchronously and
released synchronously to ``hclk`` by the system, and the block uses it
directly, so a transfer can start in the first ``hclk`` cycle after it rises.
Both clocks must run while either reset is asserted. ``rst_sample_n`` must be
held low for at least four ``clk_sample`` cycles, so that the fabric domain
sees the reset. At power-up both resets must be held low together for at least
three ``hclk`` cycles. Later, ``hresetn`` alone may be as short as one ``hclk``
cycle.

Ports
-----

.. list-table::
   :header-rows: 1

   * - side
     - port
     - width
     - dir
     - clock
     - description
   * - west
     - ``clk_sample``
     - 1
     - in
     -
     - ADC clock of the front end
   * - west
     - ``rst_sample_n``
     - 1
     - in
     - async
     - sample-domain reset, active low
   * - west
     - ``in_sample_a``, ``in_sample_b``
     - 14 each
     - in
     - ``clk_sample``
     - two's complement detector samples of channels a and b, one pair every
       cycle
   * - west
     - ``in_phase``
     - 16
     - in
     - ``clk_sample``
     - unsigned fractional delay of the grid point behind this sample, in
       units of 1/65,536 of a sample interval
   * - west
     - ``in_delay``
     - 4
     - in
     - ``clk_sample``
     - integer part of that delay in samples, 0 to 15
   * - west
     - ``in_sweep_start``
     - 1
     - in
     - ``clk_sample``
     - high with the first sample of a sweep
   * - east
     - ``out_data``
     - 32
     - out
     - ``clk_sample``
     - ``{imag[15:0], real[15:0]}`` of one combined bin
   * - east
     - ``out_valid``
     - 1
     - out
     - ``clk_sample``
     - ``out_data`` and ``out_last`` hold a word
   * - east
     - ``out_last``
     - 1
     - out
     - ``clk_sample``
     - last of a sweep's 1,024 words
   * - east
     - ``out_ready``
     - 1
     - in
     - ``clk_sample``
     - the sink takes the word
   * - north
     - ``hclk``
     - 1
     - in
     -
     - AHB fabric clock
   * - north
     - ``hresetn``
     - 1
     - in
     - ``hclk``
     - fabric reset, active low
   * - north
     - ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hready``
     - 1, 2, 1, 3, 1
     - in
     - ``hclk``
     - AHB-Lite address phase controls
   * - north
     - ``haddr``
     - 12
     - in
     - ``hclk``
     - byte address within the 4 KB window
   * - north
     - ``hwdata``
     - 32
     - in
     - ``hclk``
     - write data
   * - north
     - ``hburst``, ``hprot``
     - 3, 4
     - in
     - ``hclk``
     - unread (see below)
   * - north
     - ``hrdata``
     - 32
     - out
     - ``hclk``
     - read data
   * - north
     - ``hreadyout``, ``hresp``
     - 1, 1
     - out
     - ``hclk``
     - transfer done, ERROR response
   * - south
     - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, also the test enable of every clock gate
   * - south
     - ``scan_mode``
     - 1
     - in
     -
     - held high for test and low in function, bypasses the reset synchronizer
   * - south
     - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - own chain's clock
     - 16 scan chains, each inside one clock domain

``hburst``, ``hprot`` and ``htrans[0]`` are not read. Every beat of a burst
carries its own address and control on ``haddr`` and ``htrans``, so the slave
handles a burst as a run of single transfers, treats SEQ like NONSEQ, and
behaves the same for every protection level. ``scan_out`` is tied low in the RTL and is driven once the
flow has stitched the chains.

Samples are taken on every ``clk_sample`` edge. The block never stalls its
input side.

Register map
------------

Every register is 32 bits wide and must be accessed as a word (``hsize`` of
``3'b010``) at a word-aligned address. Bits that the tables do not name read
as 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset value
   * - 0x000
     - ID
     - read-only
     - 0x4F46_4452
   * - 0x004
     - CONTROL
     - read and write
     - 0x0000_0040
   * - 0x008
     - STATUS
     - read, write 1 to clear
     - see STATUS
   * - 0x00C
     - SWEEPS_DELIVERED
     - read-only
     - 0
   * - 0x010
     - SWEEPS_DROPPED
     - read-only
     - 0
   * - 0x800 to 0xFFC
     - TWIDDLE[0] to TWIDDLE[511]
     - read and write while STOPPED is set
     - not reset

ID reads the ASCII characters ``OFDR``.

CONTROL
~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset
     - description
   * - 0
     - ENABLE
     - 0
     - the datapath frames sweeps
   * - 7:4
     - AVG_SHIFT
     - 4
     - the estimator averages across sweeps with weight 2\ :sup:`-AVG_SHIFT`,
       legal values 0 to 8

A value of AVG_SHIFT above 8 is stored and read back as 8. CONTROL is held in
the fabric domain, so a read returns the last value written even while that
value is still on its way to the sample domain (see PENDING).

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - field
     - access
     - description
   * - 0
     - STOPPED
     - read-only
     - the datapath is stopped, and the twiddle table may be accessed
   * - 1
     - PENDING
     - read-only
     - the last CONTROL value written has not yet been taken by the sample
       domain
   * - 2
     - SAMPLE_RESET
     - read-only
     - the sample domain is in reset
   * - 8
     - OVERFLOW
     - write 1 to clear
     - a sweep was dropped or sent with lost segments
   * - 9
     - EARLY_START
     - write 1 to clear
     - an ``in_sweep_start`` arrived with ENABLE set while a frame was in
       progress
   * - 10
     - FADE_HOLD
     - write 1 to clear
     - respin: the estimator held the phase reference of a segment because its
       averaged cross-power was below the fade floor. Base revision: reads 0.

STOPPED, SAMPLE_RESET and the sticky bits follow the sample domain through
two-flop synchronizers, so a change there shows in STATUS within three
``hclk`` cycles. Writing 0 to
any bit, or 1 to a read-only bit, has no effect. While the sample domain is
in reset, STATUS reads 0x0000_0007. Once it has left reset and taken CONTROL,
and before the first enable, STATUS reads 0x0000_0001.

SWEEPS_DELIVERED and SWEEPS_DROPPED
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SWEEPS_DELIVERED counts the sweeps whose ``out_last`` word has been taken by
the sink, including sweeps sent with lost segments. SWEEPS_DROPPED counts the
sweeps dropped whole. Both are 32-bit counters in the sample domain that wrap
and are cleared only by the sample-domain reset. A read copies the addressed
counter in the sample domain and brings the copy across, so it returns the
count at some instant between the read's address phase and its completion.

TWIDDLE
~~~~~~~

Word ``i`` of the twiddle table is at ``0x800 + 4 * i``. The table holds a
quarter wave of ``W_2048``, with the contents and word format given in the
specification, section 'FFT and reorder', under 'Twiddle table'. The table
is not reset, so software must load all 512 words before the first enable. It
can be written and read back only while STOPPED is set, because the FFT reads
it from the other port while the datapath runs.

Bus responses
-------------

The slave samples an address phase when ``hsel``, ``htrans[1]`` and ``hready``
are high. IDLE and BUSY transfers get a zero-wait OKAY response and have no
effect. Every output (``hrdata``, ``hreadyout`` and ``hresp``) comes straight
from a flip-flop.

.. list-table::
   :header-rows: 1

   * - transfer
     - wait states
   * - write to CONTROL or STATUS
     - 0
   * - write to TWIDDLE
     - 0
   * - read of ID, CONTROL or STATUS
     - 1
   * - read of TWIDDLE
     - 4
   * - read of SWEEPS_DELIVERED or SWEEPS_DROPPED
     - 4 to 9
   * - any transfer answered with ERROR
     - 1, the first cycle of the two-cycle ERROR response

A counter read waits for the copy to cross from the sample domain. The count
of wait states depends on the phase between the clocks, and it is largest for
a counter read that follows another one at once, because the second copy
starts only after the first handshake has returned to idle.

The following transfers get the two-cycle ERROR response (``hreadyout`` low
with ``hresp`` high, then both high) and change nothing:

* an address from 0x014 to 0x7FC, or an address with ``haddr[1:0]`` not zero
* ``hsize`` other than ``3'b010``
* a write to ID, SWEEPS_DELIVERED or SWEEPS_DROPPED
* a read or write of TWIDDLE while STOPPED is clear
* a read of SWEEPS_DELIVERED or SWEEPS_DROPPED while SAMPLE_RESET is set, or
  while the copy for such a read is still pending when the sample domain
  enters reset. In that second case the ERROR response starts within four
  ``hclk`` cycles of the reset's assertion instead of waiting for its end.

The slave samples the next address phase during the second cycle of an ERROR
response, as AHB-Lite allows, and handles it normally.

Operation
---------

Start-up and twiddle load
~~~~~~~~~~~~~~~~~~~~~~~~~

After both resets the datapath is disabled and STOPPED is set. Software loads
the 512 twiddle words, writes CONTROL with ENABLE set and the wanted
AVG_SHIFT, and can wait for PENDING to clear. The first ``in_sweep_start``
that the sample domain sees after ENABLE has reached it starts the first
valid sweep. That sweep seeds the estimator's averages, and every later sweep
is averaged with weight 2\ :sup:`-AVG_SHIFT`.

ENABLE reaches the sample domain through its own two-flop synchronizer, within
three ``clk_sample`` cycles after the end of the write's data phase, and
STOPPED clears as soon as the sample domain has seen it, before any sweep is
framed.

Changing the averaging weight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CONTROL write sets PENDING. The written value is carried to the sample
domain by a request and acknowledge handshake. When no frame is in progress
the sample domain takes AVG_SHIFT at once, and otherwise in the cycle after
the frame's last sample, which is the first sample of the next frame when
frames run back to back. PENDING clears at most six ``hclk`` cycles after the
write when no frame is in progress and no earlier value is still crossing,
and at most 16 cycles after it when one is. While sweeps arrive back to back
it can stay set for up to one sweep period (2,048 ``clk_sample`` cycles) more.
PENDING is also set while the sample domain is in reset.

The estimator reads AVG_SHIFT when a sweep's spectrum reaches it, which
happens early in the frame after next from the sweep's own frame. A value
taken with the first sample of frame N therefore applies from the sweep
framed as frame N - 2 on, and a value taken while no frame is in progress
applies to every sweep whose spectrum has not yet reached the estimator. A
value written while STOPPED is set applies to every sweep after the next
enable, and because the first valid sweep after an enable seeds the averages,
an AVG_SHIFT written together with ENABLE applies to every sweep that is
averaged. Software that needs a defined switch point changes AVG_SHIFT only
while STOPPED is set.

Disable and reload
~~~~~~~~~~~~~~~~~~

When software clears ENABLE, the frame in progress completes as a valid
sweep. The sample domain then runs invalid flush frames until every valid
sweep has left the block on the east port or been dropped, and then sets
STOPPED. Software polls STATUS until STOPPED is set, and may then reload the
table and enable again. While ENABLE is clear, ``in_sweep_start`` frames
nothing, so once the flush has ended the FFT never reads the table. If ENABLE
is set again during the flush, the flush frame in progress completes, no
further flush frame starts, and framing resumes with the first
``in_sweep_start`` after that frame. That sweep seeds the averages, and
STOPPED stays clear throughout.

Software must finish its table accesses before it sets ENABLE. STOPPED is
checked as last synchronized into ``hclk``, which lags the sample domain by up
to three ``hclk`` cycles. A table access issued in that window after an
ENABLE write is not checked against the FFT's reads, and the data it reads or
writes is undefined.

Status bits and write-1-to-clear
--------------------------------

OVERFLOW, EARLY_START and, in the respin, FADE_HOLD are set in the sample
domain and stay set until software clears them. FADE_HOLD is set by every
fade hold, that is by every segment from 1 to 31 of a valid sweep whose
averaged cross-power lies below the floor that the specification gives in
its section 'Respin: fade hold'. The sample domain sets it one ``clk_sample``
cycle after the estimator's fade hold, at least 17 cycles before the first
word of that segment can be on the east port, and also when the sweep is
later dropped. So when no clear of bit 10 is written or crossing, a STATUS read
whose address phase comes at least three ``hclk`` cycles after the sink has
taken the first word of a held segment returns bit 10 set. This holds for
segments sent with their data, while a segment sent as zeros after an
overflow gives no such bound. In the base
revision bit 10 has no set source, reads 0, and a write of 1 to it only runs
an empty clear. A write to STATUS with a 1 in a sticky bit clears that
bit and leaves the others alone. The clear is sent to the sample domain by a
request and acknowledge handshake carrying the mask of bits to clear. Clears
written while a handshake is running are collected into one mask, which is
sent once that handshake has returned to idle.

A STATUS read that follows a clear shows the cleared bits as 0, even while
the handshake is still running. An event that the sample domain records in
the same ``clk_sample`` cycle as the clear, or later, sets the bit again,
because a set wins over a coincident clear. Such a bit reads as 1 once the
handshake has finished, at most ten ``hclk`` cycles after the write, or 20
when the clear had to wait for an earlier one. A fade hold is recorded in
the ``clk_sample`` cycle after the one in which the estimator holds the
segment, so a hold in the cycle just before the clear is taken also sets the
bit again. An event
recorded before the clear reaches the sample domain is cleared with it, so
whether an event that happens while the clear is crossing survives is free.

Sweeps and the output stream
----------------------------

A sweep is the 2,048 samples that start with the sample that comes with
``in_sweep_start``. An ``in_sweep_start`` that arrives while ENABLE is set and
a frame (a sweep or a flush frame) is in progress is ignored and sets
EARLY_START, and the frame in progress is not disturbed. While ENABLE is clear,
and while the sample domain is in reset, ``in_sweep_start`` is ignored and
sets nothing.

The block sends one sweep's result as a burst of 1,024 words, in order of
segment and of bin within the segment, at one word per cycle while
``out_ready`` is high. A word moves on a ``clk_sample`` edge with ``out_valid``
and ``out_ready`` both high. While ``out_valid`` is high and ``out_ready`` is
low, ``out_data`` and ``out_last`` hold, and ``out_valid`` stays high.
``out_last`` is high with the 1,024th word of every sweep that is sent. At
most one sweep is sent every 2,048 cycles, so a sink that takes one word per
cycle during the burst never holds up the stream. The number format of
``out_data`` and the latency from a sweep's start to its first output word
are given in the specification, section 'Segment buffer, combiner and output
stream'.

The sink may hold ``out_ready`` low without loss for a number of cycles a
sweep that the same section derives as the stall budget. A sweep that would
not fit is handled as follows. If none of its words has left yet, it is
dropped whole, SWEEPS_DROPPED counts it and OVERFLOW is set. If some of its
words have already left, it is sent whole with 1,024 words and ``out_last``,
the lost segments are sent as zeros, SWEEPS_DELIVERED counts it and OVERFLOW
is set. Only valid sweeps are sent, so invalid sweeps, flush frames and
sweeps framed while disabled never raise ``out_valid``.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1

   * - reset
     - what happens
   * - ``hresetn`` alone
     - CONTROL returns to its reset value, so ENABLE clears, the datapath
       stops as after a disable, and AVG_SHIFT 4 is sent to the sample domain
       with PENDING set. A clear that the sample domain has not yet taken is
       dropped without clearing anything. The sample domain is not reset, so
       the sticky bits (FADE_HOLD included) and the counters are kept, and so
       are the table contents. STATUS is read correctly from the first cycle after the
       reset. A table
       write in its last cycle before the reset asserts may be lost.
   * - ``rst_sample_n`` alone
     - The datapath, the sticky bits (FADE_HOLD included) and the counters
       are reset, and
       AVG_SHIFT in the sample domain returns to 4. ``out_valid`` falls at
       once and stays low, so a sweep cut short by the reset has no
       ``out_last``. STATUS shows SAMPLE_RESET and STOPPED, and PENDING stays
       set until CONTROL has been sent again after the reset. The fabric
       sends it as for a CONTROL write whose data phase ends on the first
       ``hclk`` edge from which SAMPLE_RESET reads clear, so the bounds of
       'Changing the averaging weight' apply from that edge. The fabric
       registers are kept. If ENABLE is set, framing resumes with the first
       ``in_sweep_start`` after the reset, and that sweep seeds the averages.
       Counter reads get ERROR, and a counter read that was waiting gets
       ERROR at once. The table can be accessed during the reset.

A reset of either domain returns every handshake between the domains to idle,
so no transfer hangs and the next one works normally.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two CONTROL writes in consecutive cycles, or a CONTROL write while an
       earlier value is crossing
     - the last value written reaches the sample domain, and PENDING stays
       set until it has. An intermediate value may be skipped, and bits of
       two values are never mixed.
   * - CONTROL, STATUS or TWIDDLE read right after a write to the same
       address
     - the read returns the value written (STATUS as described under
       write-1-to-clear)
   * - AVG_SHIFT arriving in the sample domain during a frame
     - taken in the cycle after the frame's last sample, which is the first
       sample of the next frame when frames run back to back
   * - ENABLE cleared during a frame
     - the frame completes as a valid sweep
   * - ENABLE set while ``in_sweep_start`` arrives
     - free: the sweep is framed if ENABLE has already reached the sample
       domain, and ignored otherwise
   * - sticky event and clear of the same bit in one ``clk_sample`` cycle,
       for each of OVERFLOW, EARLY_START and FADE_HOLD
     - the bit stays set
   * - fade hold of a segment in the ``clk_sample`` cycle in which the sample
       domain takes a clear of FADE_HOLD, or in the cycle before
     - FADE_HOLD stays set and reads 1 once the handshake has finished
   * - sticky event while a clear of that bit is crossing
     - free: the event is cleared if it came before the clear arrived, and
       kept otherwise
   * - clear of one sticky bit while another bit's event arrives
     - the other bit is set and stays set
   * - clear written while another clear is crossing
     - both masks take effect, the second when the first handshake has ended
   * - counter event and the copy for a read in one cycle
     - free: the read returns the count before or after the event
   * - TWIDDLE access and the FFT's read of the table
     - cannot meet while STOPPED is set, and a table access while STOPPED is
       clear gets ERROR
   * - ``hresetn`` and a clear that is crossing
     - free: the clear takes effect if the sample domain has taken it, and is
       dropped otherwise. No bit outside the written mask is ever cleared.
   * - ``rst_sample_n`` and a clear that is crossing
     - the clear is taken after the reset, and can clear an event recorded in
       the first three cycles after the release
   * - ``rst_sample_n`` and a waiting counter read
     - ERROR at once
   * - ``hresetn`` and a waiting counter read
     - the transfer is abandoned, and the next counter read works normally
   * - status read while the bit changes in the sample domain
     - free: the read returns the old or the new value

Revisions
---------

The block exists in two revisions with the same ports, pins, timing budgets,
register map and reset values. The respin adds the fade hold of the
specification's section 'Respin: fade hold' and gives STATUS bit 10 its set
source. ID reads 0x4F46_4452 in both, because the respin changes metal only
and leaves the register block's constants as they are.

Software tells the revisions apart by FADE_HOLD. With the laser off, every
segment from 1 to 31 of a sweep lies below the fade floor, so the following
test is enough:

#. Load the table, enable the datapath and write 0x0000_0400 to STATUS.
#. Let the front end send at least one sweep with the laser off, and wait
   until SWEEPS_DELIVERED or SWEEPS_DROPPED has counted it.
#. Read STATUS. Bit 10 set means the respin, and bit 10 clear the base
   revision.

In normal operation the respin sets bit 10 whenever any segment fades, so
software that sees the bit set at any time is talking to the respin.
