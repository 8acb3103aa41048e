fp-b-1 and fp-b-2: the plan's grid at the locked outline, measured by macro face and by unit
============================================================================================

These two runs start attempt B at the locked outline, where macro slots and
orientations follow the connectivity and each unit is kept where its wires
are short. Both use the outline of ``outline-1`` (2,720.5 x 2,052 um, rows
503.7 um apart, a 92 um west strip and 60 um gaps), now written once in
``flow/grid.tcl`` for the macro placement and the pins, with the power grid,
halos, layer adjustments and placement settings of the first cut
(``PLACE_DENSITY`` 0.63 as in ``outline-1``). Each went through ``make grt``
with four threads from the synthesized netlist of the frozen RTL.

Measurement before the runs
---------------------------

We read a placement of the first cut (2,750 x 2,115 um, the plan's grid) from
the main line's build folder, and followed every signal pin of each macro
through buffers and inverters to the cells at its other end
(``flow/macro_faces.tcl``, summed by ``flow/macro_faces.py``). The table
gives the face that each bus leaves from, the channel where most of its other
ends sit and their mean Manhattan distance from the pin. The other ends of a
write bus include the pins of the macros that share it. An earlier read of
another placement of the same cut gave distances within 3% of these.

.. list-table::
   :header-rows: 1

   * - macro, slot, orientation
     - write face
     - write ends, mean um
     - read face
     - read ends, mean um
   * - ``u_fft.u_delay1_lower``, W R1, N
     - C0
     - C2, 1,055
     - C1
     - C2, 692
   * - ``u_fft.u_delay1_upper``, W R2, N
     - C1
     - C2, 571
     - C2
     - C2, 100
   * - ``u_fft.u_delay2``, W R3, N
     - C2
     - C2 and C3, 287
     - C3
     - C3, 280
   * - ``u_fft.u_delay4``, W2 R3, N
     - C2
     - C3, 486
     - C3
     - C3, 149
   * - ``u_fft.u_delay5``, W2 R2, N
     - C1
     - C1, 83
     - C2
     - C1, 455
   * - ``u_reorder.u_bank0``, M R1, N
     - C0
     - C2, 1,169
     - C1
     - C1, 124
   * - ``u_reorder.u_bank3``, M R4, FS
     - C4
     - C1 and C2, 1,565
     - C3
     - C2, 580
   * - ``u_segment_buffer.u_spectrum_a``, E R2, N
     - C1
     - C1 and C2, 385
     - C2
     - C1 and C2, 383
   * - ``u_estimator.u_state``, E R4, N
     - C3 (read-modify-write)
     - C3 (``din0``), 362
     - C3
     - C4 (``dout0``), 452

The shared write bus of the stage-1 pair went from C2 down past two macro
rows to the lower macro's face in C0, and the first butterfly sat in C2. The
reorder banks' shared write bus reaches C0, C1, C3 and C4, so it spans the
whole column whatever the orientation: mirroring banks 0 and 3 would gather
the writes in C1 and C3 but send two read buses two rows to the unpack stage,
which saves nothing.

By unit, the placer did not follow the plan's regions. In the earlier
placement the estimator's solver stood at (1,253, 1,516) um in column W2 and its power products at
(2,336, 1,677) um, 1,080 um apart with 260 nets between them; IFFT A sat in
the free slot of column E and IFFT B in the east strip, where the plan puts
the estimator and the combiner.

Runs
----

``fp-b-1`` (commit ``d571c41``) mirrors the upper stage-1 delay (FS), so that
both stage-1 read faces meet in C1 beside the first butterfly and the write
bus needs one row less. ``fp-b-2`` is the same commit with that macro back in
N, the plan's orientation, as the reference at this outline.

.. list-table::
   :header-rows: 1

   * - run
     - stage-1 upper delay
     - tracks over 115%, first global route
     - gcell edges short
     - overflow, sum over gcells
     - result
   * - ``fp-b-1``
     - FS
     - 13,325
     - 3,994
     - 46,340 (horizontal 21,287, vertical 25,053)
     - GRT-0116 at the first global route
   * - ``fp-b-2``
     - N
     - 11,202
     - 3,782
     - 36,420 (horizontal 12,007, vertical 24,413)
     - GRT-0116 at the first global route

In ``fp-b-2`` demand passed what detailed routing can fill on 7% of the die,
with a peak of 362% near (1393.8, 1407.6) um and 1.3 tracks per crowded
gcell, and the router rated the die as not likely to close. The 1,379 nets
that must cross the edge of the area from (117.3, 862.5) to (2070.0, 1462.8)
um found only 931 tracks across it at these settings.

Both are far worse than ``outline-1`` (6,635 tracks, 78 edges short), which
ran the same outline with the scripts of commit ``a1eb693``. The mirrored
macro moved the overflow in column W from C1 (1,366 to 653 tracks) to C2 and
C3, and the placement as a whole came out different, so the two runs do not
separate the orientation from the placer's draw.

Overflow by region of ``fp-b-2`` (``flow/congestion_regions.py`` on the
report of the first global route), in tracks:

.. code-block:: text

         west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
  C4        0    351      0      1      0      3      2      8      0
  R4        0      0    555     30    293     13     62    108      0
  C3       26   1004     85    165    140    665     65    352      0
  R3       27    297   4315   1508   4099    549   3833    338      0
  C2       90   1293     62    443     37   2251    325   1088      5
  R2       27      0   1955      4   2103    366   3197    241   1245
  C1       34   1366      1      0     28   1267     47     26      3
  R1        1      0      3      0      0      0     11      6      1
  C0        0      0      0      0      0      0      0      0      0

What limits it
--------------

``flow/congestion_nets.tcl`` traced every net through the overflowed gcells
to its driver and loads. Counted once per net and gcell, the largest shares
in ``fp-b-2`` were nets inside one unit that the placer had spread over
several columns: IFFT A 24,285 (it stood partly in the gaps of columns W and
W2), the estimator's power products to the rest of the estimator 21,828, the
reorder control 18,562, the resamplers 11,316, the estimator's own top 9,127
and its solver 7,731. The delay buses of the FFT came after these, 1,200 to
3,300 each. So the gaps overflow because whole units straddle them, more
than because of the buses that the plan routes round the macro ends.

Not checked: neither run reached timing at global route, and their layouts
were not drawn.
