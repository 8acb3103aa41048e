mouth-1: what takes the south mouth of the W-W2 gap in the second placement draw
================================================================================

The second placement draw of release 1.1 (``fp-d-8``, the placer's seed 2)
stopped in global routing at up to 270% near (855.6, 1,131.6) um, in the gap
between columns W and W2 just above its south mouth beside row R3. The clock
structure has a lane crossing with a stop and a tap in channel C2 below it,
at (827.3, 1,020.7) um, so either the clock cells or the logic could have
taken the room.

We rebuilt ``fp-d-8`` (commit ``68bf5b0``, ``PLACEMENT_DRAW=2``, 6 threads)
and the default draw to the tree step, and counted the cells and their pins
in the gap between the halos from the end of the R3 macros to 106 um above
them (x 807 to 848 um, y 1,064 to 1,200 um). The congestion report of the
second draw's global route puts its largest overflow in the same place: 326
and 334 tracks over capacity in the 50 um tiles at (800, 1,100) and (800,
1,150), and 250 at the gap's north mouth (800, 1,400).

.. list-table::
   :header-rows: 1

   * - cells in the gap mouth
     - default draw
     - second draw (``fp-d-8``)
   * - cells of the clock networks
     - 8
     - 7
   * - cells of ``u_fft.u_twiddle512_table`` (the FFT's twiddle ROM)
     - 0
     - 309
   * - cells of ``u_fft.u_twiddle512``
     - 120
     - 2
   * - other FFT cells (delay-line control, stage 4)
     - 44
     - 2
   * - repair buffers
     - 62
     - 94
   * - cell area um\ :sup:`2`
     - 2,882
     - 2,305
   * - cell pins
     - 1,675
     - 2,972

The clock cells are not the cause: there are as many in both draws. The
second draw puts 309 cells of the twiddle ROM's logic into the mouth, where
the default draw puts the twiddle multiplier's larger cells. The ROM's small
gates carry 1.8 times the pins in less area, and their nets join the buses
that turn there from C2 into the gap.

The floorplan's soft blockages at the ends of each gap reached 30 um into
the gap. With ``GAP_MOUTH_DEPTH=60`` they reach 60 um, and the same second
draw with the tree builder's trees (``CLOCK_STRUCTURE=balanced``) routed
globally with 13,012 tracks of overflow on 7,555 gcell edges before repair
(68 edges short of tracks) and in detail with no violation, setup -1.359 ns
(``fp-e-3``). At 60 um the start density of columns W and W2 with their gap
and slot is 60.2%, over the floorplan's 60%, so the option takes 45 um:
59.3% there and 57.6% over the core. The second draw then routed in detail
with no violation at setup +0.235 ns and hold +0.084 ns (``fp-e-6``).

The structure's own cells are now kept out of every gap mouth, 60 um into
the gap and 45 um into the channel in front of it (``flow/gap_mouths.tcl``),
and ``make check-clock-mouths`` holds it on the database after the tree.

What was not run
----------------

The second draw with 60 um blockages and release 1.1's designed clock
structure was taken to detailed routing once, with no violation and setup
-0.323 ns before the ECO stage, but not further. Neither that draw nor
``fp-e-6`` was taken through the ECO stage or sign-off.
