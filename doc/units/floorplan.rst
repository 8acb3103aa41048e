Floorplan
---------

The block is laid out on a die of 2,720.5 x 2,052 um (5.58 mm\ :sup:`2`,
1.33:1), long along the data flow, which enters on the west edge and leaves on the
east edge. The 14 SRAM macros (3.42 mm\ :sup:`2`) stand in a grid of four
columns and four rows. The logic fills the channels between the rows, the
strips along the west and east edges and the gaps between the columns. The
scripts in ``flow/`` build the floorplan by query, from the macros' masters
and instance names and the ports' names, and ``flow/check_floorplan.tcl``
holds every placed database to the rules of this section. Coordinates are in
um from the die origin at the south-west corner.

Outline
~~~~~~~

The core keeps a 20 um margin on every side, rounded to the site grid of
0.46 x 2.72 um. It runs from x = 20.24 to 2,700.20 and from y = 21.76 to
2,031.84, which makes it 2,679.96 x 2,010.08 um (5.387 mm\ :sup:`2`).

.. list-table::
   :header-rows: 1

   * - area
     - mm\ :sup:`2`
   * - die
     - 5.582
   * - core
     - 5.387
   * - eight 32x512 macros (683.10 x 416.54 um)
     - 2.276
   * - six 32x256 macros (479.78 x 397.50 um)
     - 1.144
   * - macros with their 10 um halos
     - 3.707
   * - soft blockages at the gap mouths
     - 0.022
   * - placeable: core outside macros, halos and blockages
     - 1.658

Utilization is counted as the synthesized cells after scan replacement,
without tap cells, plus the spare pool at 1.5% of their area, over the
placeable area. The outline at RTL freeze follows from 58%. The plan's 85,000
cells at 12.5 um\ :sup:`2` a cell would fill 56% of the placeable area.

The synthesized cells take 0.960 mm\ :sup:`2` with the spare allowance, so
this outline starts at 57.8% (``fp-a-6``), and the die is 5,582,466
um\ :sup:`2` against the limit of 5,585,000. The first cut of
2,750 x 2,115 um started at 50.9%. It is the even shrink of ``outline-1``,
which with the full supply grid left 6,635 tracks over 115% of what detailed
routing fills with ease and stopped in global routing, as did the other two
outline runs (see Wire demand). Signals cross the macro grid only through
the channels and gaps on met1 to met4, and the via stacks of the met4 straps
took a large share of those tracks. With the straps that the drop budget
needs (see Power grid and IR plan) the outline finishes global routing
(``fp-a-1`` to ``fp-a-7``). ``flow/check_floorplan.tcl`` wants a start of
57% to 58%.

Macro grid
~~~~~~~~~~

The macros stand in four columns (W, W2, M and E from the west) and four rows
(R1 to R4 from the south). The data flows up column W and down column W2
through the FFT, across the reorder banks in column M, and out through
column E to the east edge.

.. list-table::
   :header-rows: 1

   * - row
     - W (32x512)
     - W2 (32x256)
     - M (32x512)
     - E (32x256)
   * - R4
     - ``u_fft.u_twiddle``, FS
     - ``u_fft.u_delay3``, N
     - ``u_reorder.u_bank3``, FS
     - ``u_estimator.u_state``, N
   * - R3
     - ``u_fft.u_delay2``, N
     - ``u_fft.u_delay4``, N
     - ``u_reorder.u_bank2``, FS
     - ``u_segment_buffer.u_spectrum_b``, FS
   * - R2
     - ``u_fft.u_delay1_upper``, N
     - ``u_fft.u_delay5``, N
     - ``u_reorder.u_bank1``, N
     - ``u_segment_buffer.u_spectrum_a``, N
   * - R1
     - ``u_fft.u_delay1_lower``, N
     - FFT stages 6 to 11 (logic)
     - ``u_reorder.u_bank0``, N
     - estimator (logic)

A macro is placed only as N or FS (R0 or MX in the database), never rotated,
because its data pins are met4 shapes meant for vertical access. In N, port
0's data and mask pins lie on the south edge and port 1's read data on the
north edge, so the orientations above turn each read port towards the channel
where its data is used: the reorder banks read into C1, C2 and C3, and both
spectrum memories read into C2 beside the combiner.

The top edge of every macro lies 0.8 um above a multiple of 6.9 um, as the
design review asks (finding R15): columns of these macros with their top
edges a few um higher above that grid are known to overflow in routing. With
rows 503.7 um apart (73 x 6.9 um) and the first top edge at 463.1 um
(67 x 6.9 + 0.8), the top edges are at
463.1, 966.8, 1,470.5 and 1,974.2 um. The 32x256 macros are 19.04 um shorter
than the 32x512 ones and are aligned by their top edges, so the channel below
them is 19.04 um taller. The columns start at x = 112.24 (W), 855.34 (W2),
1,395.12 (M) and 2,138.22 um (E), from a 92 um west strip and 60 um between
columns.

Every macro has a 10 um halo. The macro placer of the flow also soft-blocks
the macros and some strips beside them, the west strip beside
``u_fft.u_delay1_lower`` among them, where the resampler belongs, so
``flow/channel_blockages.tcl`` removes those blockages and keeps the halos.

Channel widths
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - channel
     - where
     - width um
     - rows outside the halos um
   * - C0
     - south edge to R1
     - 24.80
     - 14.80
   * - C1, C2, C3
     - between rows, under a 32x512 macro
     - 87.16
     - 67.16
   * - C1, C2, C3
     - between rows, under a 32x256 macro
     - 106.20
     - 86.20
   * - C4
     - R4 to the north edge
     - 57.64
     - 47.64
   * - west strip
     - west edge to column W
     - 92.00
     - 82.00
   * - gaps W-W2, W2-M, M-E
     - between columns
     - 60.00
     - 40.00
   * - east strip
     - column E to the east edge
     - 82.20
     - 72.20

The rows between macros are 503.7 - 416.54 = 87.16 um apart. C0 follows from
the first top edge: 463.1 - 416.54 - 21.76 = 24.80 um. Rows shorter than
14 um beside a macro get no tap cells, so C0 keeps 14.80 um of rows below the
halo, just enough for taps. The shrink from the first cut took 20.7 um
(3 x 6.9 um, to keep the top edges on their grid) from each of C1 to C3,
8 um from the west strip and 21.44 um from the east strip, and left the gaps
at 60 um, since the wire-demand tables show both directions near one bit per
usable track.

The gaps between macros that stand side by side carry one 32-bit bus per
delay line round the macro ends, with a register at each end. To keep room
for those wires where they turn out of a gap into a channel,
``flow/channel_blockages.tcl`` puts a soft blockage over the first 30 um of
each gap at both ends (40 x 30 um between the halos, 18 in all). The global
placer keeps cells out of them, and repair may still put buffers there.

Wire demand
~~~~~~~~~~~

Signals cross the macro grid only in the channels and gaps, on met1 to met4,
so the outline is set by how many wires must pass each of them against the
tracks that are left there. ``flow/wire_demand.py`` (``make wire-demand``)
measures both from a placed DEF and the LEFs. The tables below are its output
for the placement of run ``fp-a-0``, the first cut built from commit
``edacc76``. Regions are named as in the overflow maps: rows R1 to R4 and
channels C0 to C4 from the south, columns W, W2, M and E, the gaps between
them (gW-W2, gW2-M, gM-E) and the west and east strips. A row band spans
the tallest macro of its row, so for a 32x256 macro the region of its own row
and column holds the 19 um of channel just below it.

For each macro the script lists the connected signal pins on each face, where
the other ends of their nets sit (weighted so that each bit counts once), the
median distance to them, and how many bits have an end beyond the opposite
face, which must go round a macro end.

Past each macro row it counts the nets with pins both below and above the
middle of the row, and past each column the nets with pins both west and
east of its middle. Each such net must cross there at least once. It is
given to the passage (strip, gap, empty slot or channel) nearest the median
of its pins that lies inside its span, so the counts are a lower bound and
leave out the wires that run along a passage. The tracks are those of the
two layers that run across the cut (met2 and met4 past a row, met1 and met3
past a column). A track counts after the grid only if no supply shape comes
within its spacing anywhere along the cut: the met1 rails, the met4 straps,
and the via stack with its met2 and met3 pads that joins every strap to every
rail. The last track column applies the router's layer adjustments of
``flow/global_route_setup.tcl``.

The third table counts the cell pins per 6.9 um gcell and the wire of nets
that lie inside one gcell, which the global router does not see, and turns
them into the share of each layer that pin access takes. Every pin lands on
met1 with a pad of 0.64 um of track (the pad at met1's minimum area and the
spacing on both sides). A pin whose net rises above met1 takes a met2 pad of
0.76 um, and one whose net rises above met3 a met3 pad of 1.4 um for the
stacked via. The local wire is split evenly between met1 and met2. The shares
of the routed wire above each layer come from the layer table of the global
route of the same placement, and the tracks per gcell from the cut tables.

Macro faces
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - macro
     - face
     - bits
     - other ends by region (share)
     - median distance um
     - bits past a macro end
   * - ``u_fft.u_delay1_lower`` (R1/W, N)
     - S
     - 40
     - C0/W 78%, R1/west 10%, C1/W 6%
     - 73
     - 3
   * - ``u_fft.u_delay1_lower`` (R1/W, N)
     - N
     - 35
     - C1/W 92%, R2/gW-W2 6%, R1/W2 1%
     - 25
     - 1
   * - ``u_fft.u_delay1_lower`` (R1/W, N)
     - W
     - 10
     - R1/west 70%, R2/W 15%, C1/west 5%
     - 302
     - 1
   * - ``u_fft.u_delay1_lower`` (R1/W, N)
     - E
     - 6
     - R1/gW-W2 50%, C1/gW-W2 29%, R2/W 12%
     - 342
     - 0
   * - ``u_reorder.u_bank0`` (R1/M, N)
     - S
     - 40
     - C0/M 50%, C1/M 24%, R1/gW2-M 15%
     - 200
     - 12
   * - ``u_reorder.u_bank0`` (R1/M, N)
     - N
     - 35
     - C1/M 97%, R2/gM-E 1%, C2/M 1%
     - 56
     - 0
   * - ``u_reorder.u_bank0`` (R1/M, N)
     - W
     - 10
     - R1/gW2-M 30%, R2/gW2-M 26%, R2/M 25%
     - 540
     - 0
   * - ``u_reorder.u_bank0`` (R1/M, N)
     - E
     - 6
     - C1/M 50%, R1/gM-E 33%, C1/gM-E 17%
     - 343
     - 0
   * - ``u_fft.u_delay1_upper`` (R2/W, N)
     - S
     - 40
     - C1/W 56%, C1/west 12%, R2/west 11%
     - 193
     - 6
   * - ``u_fft.u_delay1_upper`` (R2/W, N)
     - N
     - 35
     - C2/W 92%, R2/gW-W2 6%, R1/W2 1%
     - 27
     - 1
   * - ``u_fft.u_delay1_upper`` (R2/W, N)
     - W
     - 10
     - R1/west 70%, R1/W 15%, C1/west 5%
     - 297
     - 1
   * - ``u_fft.u_delay1_upper`` (R2/W, N)
     - E
     - 6
     - C1/gW-W2 63%, R2/gW-W2 19%, R1/W 13%
     - 108
     - 0
   * - ``u_reorder.u_bank1`` (R2/M, N)
     - S
     - 40
     - C1/M 73%, C1/W2 14%, C1/gW2-M 5%
     - 79
     - 1
   * - ``u_reorder.u_bank1`` (R2/M, N)
     - N
     - 35
     - C2/M 95%, C1/M 4%, R2/gW2-M 0%
     - 32
     - 2
   * - ``u_reorder.u_bank1`` (R2/M, N)
     - W
     - 10
     - R2/gW2-M 51%, R1/M 25%, C2/M 14%
     - 278
     - 0
   * - ``u_reorder.u_bank1`` (R2/M, N)
     - E
     - 6
     - R2/gM-E 67%, C1/M 17%, C1/gM-E 8%
     - 14
     - 0
   * - ``u_fft.u_delay5`` (R2/W2, N)
     - S
     - 42
     - R2/W2 68%, C1/W2 28%, R2/gW-W2 2%
     - 45
     - 1
   * - ``u_fft.u_delay5`` (R2/W2, N)
     - N
     - 34
     - C2/W2 94%, R2/gW2-M 3%, R1/W2 1%
     - 18
     - 1
   * - ``u_fft.u_delay5`` (R2/W2, N)
     - W
     - 9
     - R2/gW-W2 100%
     - 21
     - 0
   * - ``u_fft.u_delay5`` (R2/W2, N)
     - E
     - 4
     - R2/gW2-M 100%
     - 19
     - 0
   * - ``u_segment_buffer.u_spectrum_a`` (R2/E, N)
     - S
     - 42
     - R2/E 84%, R2/gM-E 7%, C2/E 3%
     - 45
     - 2
   * - ``u_segment_buffer.u_spectrum_a`` (R2/E, N)
     - N
     - 34
     - C2/E 94%, C2/M 3%, R3/E 2%
     - 24
     - 1
   * - ``u_segment_buffer.u_spectrum_a`` (R2/E, N)
     - W
     - 9
     - R3/E 54%, C2/M 28%, C2/gM-E 19%
     - 530
     - 0
   * - ``u_segment_buffer.u_spectrum_a`` (R2/E, N)
     - E
     - 4
     - R2/east 75%, R3/E 25%
     - 194
     - 0
   * - ``u_fft.u_delay2`` (R3/W, N)
     - S
     - 40
     - C2/W 68%, R3/west 32%
     - 63
     - 0
   * - ``u_fft.u_delay2`` (R3/W, N)
     - N
     - 35
     - C3/W 92%, R3/gW-W2 6%, R1/W2 1%
     - 60
     - 1
   * - ``u_fft.u_delay2`` (R3/W, N)
     - W
     - 10
     - R3/west 90%, R1/W2 4%, C1/W2 1%
     - 70
     - 1
   * - ``u_fft.u_delay2`` (R3/W, N)
     - E
     - 6
     - R3/gW-W2 100%
     - 18
     - 0
   * - ``u_reorder.u_bank2`` (R3/M, FS)
     - S
     - 35
     - C2/M 98%, C1/M 1%, R2/gW2-M 0%
     - 25
     - 1
   * - ``u_reorder.u_bank2`` (R3/M, FS)
     - N
     - 40
     - C3/M 68%, C3/gW2-M 9%, R3/gW2-M 9%
     - 17
     - 6
   * - ``u_reorder.u_bank2`` (R3/M, FS)
     - W
     - 10
     - C2/M 34%, R4/M 30%, R3/gW2-M 15%
     - 403
     - 0
   * - ``u_reorder.u_bank2`` (R3/M, FS)
     - E
     - 6
     - R3/gM-E 42%, R4/M 33%, C2/M 25%
     - 270
     - 0
   * - ``u_fft.u_delay4`` (R3/W2, N)
     - S
     - 42
     - R3/W2 60%, R3/gW-W2 29%, C3/W2 10%
     - 186
     - 5
   * - ``u_fft.u_delay4`` (R3/W2, N)
     - N
     - 34
     - C3/W2 94%, R3/gW2-M 3%, R1/W2 1%
     - 66
     - 1
   * - ``u_fft.u_delay4`` (R3/W2, N)
     - W
     - 9
     - R3/gW-W2 100%
     - 32
     - 0
   * - ``u_fft.u_delay4`` (R3/W2, N)
     - E
     - 4
     - R3/gW2-M 100%
     - 55
     - 0
   * - ``u_segment_buffer.u_spectrum_b`` (R3/E, FS)
     - S
     - 34
     - R3/E 89%, C2/E 6%, C2/M 3%
     - 21
     - 0
   * - ``u_segment_buffer.u_spectrum_b`` (R3/E, FS)
     - N
     - 42
     - C3/E 87%, R3/E 7%, C2/E 3%
     - 65
     - 5
   * - ``u_segment_buffer.u_spectrum_b`` (R3/E, FS)
     - W
     - 9
     - R2/E 54%, C2/M 28%, C2/gM-E 19%
     - 511
     - 0
   * - ``u_segment_buffer.u_spectrum_b`` (R3/E, FS)
     - E
     - 4
     - R3/E 88%, R2/E 12%
     - 335
     - 0
   * - ``u_fft.u_twiddle`` (R4/W, FS)
     - S
     - 35
     - C3/W 92%, R4/gW-W2 6%, R1/W2 1%
     - 25
     - 1
   * - ``u_fft.u_twiddle`` (R4/W, FS)
     - N
     - 72
     - C4/W 100%
     - 44
     - 0
   * - ``u_fft.u_twiddle`` (R4/W, FS)
     - W
     - 10
     - C4/W 55%, R4/west 40%, C4/W2 0%
     - 205
     - 1
   * - ``u_fft.u_twiddle`` (R4/W, FS)
     - E
     - 6
     - R4/gW-W2 67%, C4/W 17%, C4/gW-W2 17%
     - 26
     - 0
   * - ``u_reorder.u_bank3`` (R4/M, FS)
     - S
     - 35
     - C3/M 91%, C2/M 7%, C1/M 1%
     - 28
     - 0
   * - ``u_reorder.u_bank3`` (R4/M, FS)
     - N
     - 40
     - C4/M 48%, C3/M 28%, R4/gW2-M 20%
     - 203
     - 11
   * - ``u_reorder.u_bank3`` (R4/M, FS)
     - W
     - 10
     - C2/M 34%, R3/M 30%, R3/gW2-M 10%
     - 666
     - 0
   * - ``u_reorder.u_bank3`` (R4/M, FS)
     - E
     - 6
     - R3/gM-E 67%, R3/M 33%
     - 531
     - 0
   * - ``u_fft.u_delay3`` (R4/W2, N)
     - S
     - 42
     - R4/W2 50%, R4/gW-W2 36%, C3/W2 7%
     - 176
     - 2
   * - ``u_fft.u_delay3`` (R4/W2, N)
     - N
     - 34
     - C4/W2 94%, R4/gW2-M 3%, R1/W2 1%
     - 62
     - 1
   * - ``u_fft.u_delay3`` (R4/W2, N)
     - W
     - 9
     - R4/gW-W2 100%
     - 21
     - 0
   * - ``u_fft.u_delay3`` (R4/W2, N)
     - E
     - 4
     - R4/gW2-M 100%
     - 21
     - 0
   * - ``u_estimator.u_state`` (R4/E, N)
     - S
     - 74
     - R4/E 61%, C3/M 18%, C3/E 12%
     - 50
     - 1
   * - ``u_estimator.u_state`` (R4/E, N)
     - N
     - 2
     - C4/E 53%, C3/M 7%, C3/E 7%
     - 579
     - 1
   * - ``u_estimator.u_state`` (R4/E, N)
     - W
     - 9
     - R4/gM-E 79%, C3/M 11%, C3/gM-E 10%
     - 24
     - 0
   * - ``u_estimator.u_state`` (R4/E, N)
     - E
     - 4
     - R4/east 100%
     - 14
     - 0

Pins, local wire and layer shares per gcell
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - place
     - gcells
     - pins per gcell, mean / 90%
     - local wire per gcell um, 90%
     - met1
     - met2
     - met3
     - met4
   * - channels
     - 18996
     - 10.0 / 18
     - 5.7
     - 0.13
     - 0.15
     - 0.10
     - 0.00
   * - gaps
     - 3725
     - 8.8 / 16
     - 5.3
     - 0.12
     - 0.13
     - 0.09
     - 0.00
   * - strips
     - 5902
     - 10.4 / 18
     - 6.4
     - 0.13
     - 0.15
     - 0.10
     - 0.00
   * - empty slots
     - 7982
     - 11.0 / 20
     - 6.6
     - 0.14
     - 0.16
     - 0.11
     - 0.00
   * - tracks left by the grid
     -
     -
     -
     - 0.80
     - 0.86
     - 0.59
     - 0.83
   * - wire above the layer
     -
     -
     -
     - 0.74
     - 0.44
     - 0.16
     -

Vertical wires past each macro row
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - cut
     - passage
     - width um
     - bits
     - tracks
     - after the grid
     - by layer
     - after adjustment
     - bits per track
     - pins per 100 um2
   * - R1
     - west
     - 120.2
     - 195
     - 392
     - 348
     - met2 261/234, met4 131/114
     - 249
     - 0.78
     - 15.8
   * - R1
     - W2
     - 599.8
     - 377
     - 1955
     - 1643
     - met2 1303/1109, met4 652/534
     - 1175
     - 0.32
     - 18.8
   * - R1
     - E
     - 663.8
     - 276
     - 2164
     - 1830
     - met2 1443/1236, met4 721/594
     - 1308
     - 0.21
     - 20.7
   * - R2
     - west
     - 120.2
     - 293
     - 392
     - 348
     - met2 261/234, met4 131/114
     - 249
     - 1.18
     - 12.8
   * - R2
     - gW-W2
     - 60.0
     - 147
     - 195
     - 166
     - met2 130/112, met4 65/54
     - 119
     - 1.24
     - 8.0
   * - R2
     - gW2-M
     - 60.0
     - 124
     - 195
     - 166
     - met2 130/112, met4 65/54
     - 119
     - 1.04
     - 9.7
   * - R2
     - gM-E
     - 60.0
     - 243
     - 196
     - 175
     - met2 131/118, met4 65/57
     - 125
     - 1.94
     - 10.8
   * - R2
     - east
     - 124.0
     - 256
     - 403
     - 350
     - met2 269/236, met4 134/114
     - 250
     - 1.02
     - 14.6
   * - R3
     - west
     - 120.2
     - 179
     - 392
     - 348
     - met2 261/234, met4 131/114
     - 249
     - 0.72
     - 13.0
   * - R3
     - gW-W2
     - 60.0
     - 123
     - 195
     - 166
     - met2 130/112, met4 65/54
     - 119
     - 1.04
     - 9.8
   * - R3
     - gW2-M
     - 60.0
     - 189
     - 195
     - 166
     - met2 130/112, met4 65/54
     - 119
     - 1.59
     - 11.1
   * - R3
     - gM-E
     - 60.0
     - 121
     - 196
     - 175
     - met2 131/118, met4 65/57
     - 125
     - 0.97
     - 12.1
   * - R3
     - east
     - 124.0
     - 94
     - 403
     - 350
     - met2 269/236, met4 134/114
     - 250
     - 0.38
     - 16.3
   * - R4
     - west
     - 120.2
     - 142
     - 392
     - 348
     - met2 261/234, met4 131/114
     - 249
     - 0.57
     - 15.4
   * - R4
     - gW-W2
     - 60.0
     - 141
     - 195
     - 166
     - met2 130/112, met4 65/54
     - 119
     - 1.19
     - 11.9
   * - R4
     - gW2-M
     - 60.0
     - 173
     - 195
     - 166
     - met2 130/112, met4 65/54
     - 119
     - 1.46
     - 9.4
   * - R4
     - gM-E
     - 60.0
     - 174
     - 196
     - 175
     - met2 131/118, met4 65/57
     - 125
     - 1.39
     - 9.5
   * - R4
     - east
     - 124.0
     - 154
     - 403
     - 350
     - met2 269/236, met4 134/114
     - 250
     - 0.62
     - 16.2

Horizontal wires past each macro column
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - cut
     - passage
     - width um
     - bits
     - tracks
     - after the grid
     - by layer
     - after adjustment
     - bits per track
     - pins per 100 um2
   * - W
     - C0
     - 46.6
     - 14
     - 205
     - 181
     - met1 137/125, met3 68/56
     - 110
     - 0.13
     - 3.6
   * - W
     - C1
     - 107.9
     - 187
     - 475
     - 343
     - met1 317/251, met3 158/92
     - 204
     - 0.92
     - 17.0
   * - W
     - C2
     - 107.9
     - 174
     - 475
     - 343
     - met1 316/250, met3 159/93
     - 204
     - 0.85
     - 14.9
   * - W
     - C3
     - 107.9
     - 213
     - 475
     - 347
     - met1 317/253, met3 158/94
     - 206
     - 1.03
     - 16.8
   * - W
     - C4
     - 78.7
     - 154
     - 346
     - 274
     - met1 231/195, met3 115/79
     - 165
     - 0.94
     - 11.0
   * - W2
     - R1
     - 590.0
     - 451
     - 2602
     - 1778
     - met1 1735/1323, met3 867/455
     - 1048
     - 0.43
     - 18.5
   * - W2
     - C2
     - 126.9
     - 272
     - 559
     - 399
     - met1 372/292, met3 187/107
     - 237
     - 1.15
     - 17.6
   * - W2
     - C3
     - 126.9
     - 151
     - 559
     - 403
     - met1 373/295, met3 186/108
     - 239
     - 0.63
     - 16.6
   * - W2
     - C4
     - 78.7
     - 103
     - 346
     - 274
     - met1 231/195, met3 115/79
     - 165
     - 0.63
     - 10.8
   * - M
     - C0
     - 46.6
     - 52
     - 205
     - 181
     - met1 137/125, met3 68/56
     - 110
     - 0.47
     - 4.5
   * - M
     - C1
     - 107.9
     - 192
     - 475
     - 343
     - met1 317/251, met3 158/92
     - 204
     - 0.94
     - 16.7
   * - M
     - C2
     - 107.9
     - 184
     - 475
     - 343
     - met1 316/250, met3 159/93
     - 204
     - 0.90
     - 14.4
   * - M
     - C3
     - 107.9
     - 212
     - 475
     - 347
     - met1 317/253, met3 158/94
     - 206
     - 1.03
     - 18.0
   * - M
     - C4
     - 78.7
     - 120
     - 346
     - 274
     - met1 231/195, met3 115/79
     - 165
     - 0.73
     - 10.4
   * - E
     - R1
     - 590.0
     - 513
     - 2602
     - 1778
     - met1 1735/1323, met3 867/455
     - 1048
     - 0.49
     - 20.2
   * - E
     - C2
     - 126.9
     - 182
     - 559
     - 399
     - met1 372/292, met3 187/107
     - 237
     - 0.77
     - 18.0
   * - E
     - C3
     - 126.9
     - 141
     - 559
     - 403
     - met1 373/295, met3 186/108
     - 239
     - 0.59
     - 16.0
   * - E
     - C4
     - 78.7
     - 114
     - 346
     - 274
     - met1 231/195, met3 115/79
     - 165
     - 0.69
     - 12.6

The macros' own buses stay short. Of the 1,294 connected macro pins, 71 have
an end beyond the opposite face, at most 12 on one face (the write face of
``u_reorder.u_bank0``), and the read and write data of each memory go mostly
to the channel or slot right at the face. The bits that pass the macro ends
are the logic-to-logic buses between the units, and they show in the cut
tables. Past the rows, the gaps carry about one bit per usable track or
more: gM-E past R2 needs 243 bits on 125 tracks and gW2-M past R3 189 on
119. The strips are lighter, except both strips past R2. Past the columns,
channels C1 to C4 need 0.59 to 1.15 bits per track, most in C2 under W2 and
in C3 under W and M. Most of these places are also among the worst in the
overflow map of ``fp-a-0`` (below) and in those of the outline runs.

The grid costs more than its share of area suggests. The via stacks under
the met4 straps, every 13.57 um, leave only 59% of the met3 tracks free along
a channel, because each met3 pad of a stack blocks the two met3 tracks next
to its rail, and the rails block a fifth of met1. In the gaps the straps and
their stacks take 14% of met2 and 17% of met4. The pins, on the other hand,
take far less than the router's adjustments set aside: at the 90th
percentile a gcell holds 16 to 20 pins and their access takes 12% to 16% of
met1 and met2 and at most 11% of met3, against adjustments of 50%, 35% and
15%.

Overflow of the first cut and the outline runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global router reports two figures: the tracks by which gcells ask for
more than 115% of what detailed routing can fill, with the gcell edges short
of free tracks, and the overflow over the adjusted capacity by region. The
outline runs' figures come from their records.

.. list-table::
   :header-rows: 1

   * - run
     - die um
     - start
     - tracks over 115%
     - gcell edges short
     - overflow H / V tracks
     - worst regions
   * - ``fp-a-0`` (first cut)
     - 2,750 x 2,115
     - 50.9%
     - 4,322
     - 3
     - 12,793 / 17,511
     - C3/M, R2/gM-E, C2/W, R3/gW2-M
   * - ``outline-1`` (even shrink)
     - 2,720.5 x 2,052
     - 57.8%
     - 6,635
     - 78
     - 15,324 / 19,476
     - C1/W, R2/east, C3/W, R3/gM-E
   * - ``outline-2`` (lower channels, wider gaps)
     - 2,753 x 2,030.5
     - 57.9% (design)
     - 13,739
     - 2,523
     - not recorded
     - not recorded
   * - ``outline-3`` (channels kept, edges taken)
     - 2,696.3 x 2,068.2
     - 57.7%
     - 12,454
     - 2,039
     - not recorded
     - C2/M, R3/gW2-M, R2/gM-E, R3/gW-W2

The maps give the overflow over the adjusted capacity in tracks by region,
rows from the north. That of
``fp-a-0`` is made by ``flow/overflow_map.py`` (``make wire-demand``) from the
router's last congestion report. The record of ``outline-2`` has no map.

.. code-block:: text

   fp-a-0      west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
   C4             0     11      0      2      0    206     17    301      0
   R4             0      0    980    151   1536     89   1779    132      6
   C3             0    147     34     26    197   3407    117    377      2
   R3             7      0   1061    366   2795    153     41    133      3
   C2           155   2853     36    933    133   1288    140    839    263
   R2           818     23    918     90    992     52   2998    102   2409
   C1             7    359      0      0     18    749      5     30     15
   R1             0      0      0      0      1      0      0      0      0
   C0             2      0      0      0      0      0      0      0      0

   outline-1   west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
   C4             0    355     10     11      3      1      2      1      0
   R4             0      0   2693     21   2290    102      0      7      0
   C3             0   2880     14     31     16    484     17     51      0
   R3             0      0     27     29    617     20   2839    398      5
   C2             4    213     47     66    142   2684    482   1474    125
   R2            42      4   1346     14   2080     99   2478     13   4362
   C1           242   4952     33     43     13    466      6      9      6
   R1            22      5     11     57      0      0      3      2      0
   C0            18    310      0      3      0      0      0      0      0

   outline-3   west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
   C4             0    510     25    112      3      9      0      0      0
   R4             0     20    287    263    296      7    216    599     87
   C3            18   1746    119   1326    127   2325     29   2728    152
   R3           227    220   3628    488   4249    168   2611    585     57
   C2            49   1335    140    474    158   6801    377   2173     68
   R2           662    201   3558    373   3450    294   3769    319     50
   C1           254   2036     24     18     92   1616      49     17      0
   R1            25      0      0      0      5      0      3      2      0

``outline-1`` shrank the channels by 20.7 um and kept the gaps, so its
overflow grew most in the channels (C1 and C3 under W) and in the east strip
past R2, where the estimator's products crowd a strip 21 um narrower. The
other two took room from one direction to give the other and lost in both.

Pin sides
~~~~~~~~~

Pins stay on their sides, each bus grouped and ordered by bit with bit 0
lowest (south on the west and east edges, west on the north and south
edges). West and east pins are met3, north and south pins met2, all on the
tracks of their layers.

.. list-table::
   :header-rows: 1

   * - side
     - ports, in order
     - pitch um
     - position
   * - west
     - ``rst_sample_n``, ``in_sweep_start``, ``in_delay``, ``in_phase``,
       ``clk_sample``, ``in_sample_a``, ``in_sample_b``
     - 8.16
     - centred on C1 (y = 506.7), beside the resampler and the first FFT stage,
       within rows R1 and R2 of column W
   * - east
     - ``out_ready``, ``out_valid``, ``out_last``, ``out_data``
     - 2.72
     - centred on C2 beside column E (y = 1,019.9), beside the output FIFO
   * - north
     - ``hresetn``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hready``, ``haddr``, ``hclk``, ``hwdata``, ``hrdata``,
       ``hreadyout``, ``hresp``
     - 12.42
     - centred over columns W and W2, above the register block in C4
   * - south
     - ``scan_en``, ``scan_mode``, then ``scan_in[i]`` and ``scan_out[i]``
       side by side for each chain
     - see below
     - ``scan_en`` and ``scan_mode`` at x = 30 and 45, chain 0 at x = 75,
       chain i below the middle of its strip

The scan buses are each ordered by bit but interleaved, so that the input
and the output of a chain sit together.

Regions and start densities
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each unit has a region of the floorplan, so that no path crosses more than
one macro column. The regions span the core from south to north and are cut
at the macro columns' edges. The start density counts the cells of the
floorplan database (synthesized cells after scan replacement, without taps)
at their placed sites, plus 1.5% of their area for the spare pool. No region
may start above 60%.

.. list-table::
   :header-rows: 1

   * - region
     - x um
     - placeable mm\ :sup:`2`
     - units in the plan
     - planned cells
     - planned start
     - start, ``place-5``
     - placed, ``place-5``
   * - west strip
     - 20.24 to 120.24
     - 0.190
     - input stage, resamplers
     - 8k
     - 52.6%
     - 53.3%
     - 58.1%
   * - bands W and W2 with their gap
     - 120.24 to 1,343.12
     - 0.704
     - FFT, register block (in C4 over W and W2)
     - 34k
     - 60.4%
     - 51.5%
     - 57.5%
   * - gap W2 to M and band M
     - 1,343.12 to 2,086.22
     - 0.310
     - reorder control, unpack and window, IFFT A
     - 12k
     - 48.4%
     - 47.7%
     - 55.6%
   * - band E with its R1 slot
     - 2,146.22 to 2,626.00
     - 0.393
     - estimator, segment-buffer control
     - 18k
     - 57.3%
     - 51.7%
     - 57.6%
   * - gap M to E and east strip
     - 2,086.22 to 2,146.22 and 2,626.00 to 2,729.64
     - 0.289
     - IFFT B, combiner, output FIFO
     - 13k
     - 56.2%
     - 49.4%
     - 55.7%

The planned start counts the plan's cell estimates at 12.5 um\ :sup:`2` a
cell over the placeable areas above, which the flow measures from the macro
grid. Measured so, the plan's 34k cells would start the bands W and W2 at
60.4%, just over the limit; the plan's own figure of 59% rests on a rounded
0.71 mm\ :sup:`2`. The first synthesis of the whole RTL settles it: the FFT
came out at 22,370 cells, and ``place-5`` starts that region at 51.5%. The
placed figures also count the tap cells and the buffers of placement.

The flow does not fence the units into their regions. The placer puts each
unit by its connections, and in ``place-5`` it did not follow the plan
everywhere: the resamplers sit in the bands W and W2 rather than in the west
strip, which holds a third of the FFT instead, IFFT A lies mostly in band E,
IFFT B in the bands W and W2, and the unpack stage in the east strip. Every
region still starts below 60%.

The table gives the regions of the first cut. At the locked outline
(``fp-a-6``) they have 0.167, 0.627, 0.264, 0.363 and 0.236 mm\ :sup:`2` of
placeable area, in the order of the table, and start at 60.1%, 57.9%, 54.8%,
60.1% and 55.5%. The west strip and band E go 0.1 point over the limit,
because the placer, with no fences, packs the resampler and the estimator
there a little tighter, and the floorplan check fails on those two rows.

Scan chains
~~~~~~~~~~~

``flow/scan_replace.tcl`` swaps every flip-flop for its scan twin after the
floorplan, with SCE on ``scan_en``, and ``flow/scan_stitch.tcl`` stitches 16
chains by location after global placement. Chain 0 holds the ``hclk``
registers. Chains 1 to 15 share the ``clk_sample`` registers, gated ones
included, in strips of equal count from west to east. Each chain runs up the
west half of its strip and down the east half, so it starts and ends at the
south edge below its strip, and no chain ends on the first stage of a
synchronizer. A buffer stands between each scan port and its chain.

Spare pool
~~~~~~~~~~

``flow/spares.tcl`` places the spare groups after global placement, before
the scan stitch, so the spare flops join the chains of their clock. Groups
stand along the centre lines of the west and east strips, the gaps between
columns and the channels, at most 250 um apart along a line. The two slots of
row R1 without a macro (columns W2 and E) get three lines each, since one line
would leave their middles about 220 um from a group. A group holds a tie
cell, a nand2, nor2, and2, or2, xor2, inverter and 2:1 mux, two scan flops
with reset on ``clk_sample`` and one on ``hclk``. The two groups nearest the
register block and the two nearest the estimator hold a second ``hclk``
flop. Every gate input and every flop's data input is tied low, every reset
high, and the flops shift on ``scan_en``. The gates and tie cells are
dont_touch. The flops are not, because the tree builder stops at a dont_touch
register.

Points inside a macro are not counted in the reach of the pool, because the
centre of a 32x512 macro lies 218 um from the nearest site.
``flow/check_spares.tcl`` (``make spares``) measures the pool's share of the
cell area (taps, fill and decap left out), the largest distance from any
site to a group, and writes the spare map. It fails outside 1.3% to 1.8% or
beyond 150 um. In ``route-1`` the pool had 116 groups and 1,280 cells, 1.56%
of the cell area, and no site lay more than 134.3 um from a group.

Clock trees
~~~~~~~~~~~

Both clocks run on a structure that ``flow/clock_tree.tcl`` builds in the
hook before the flow's tree step, which then keeps it (``CTS_ARGS =
-keep_tree``). The script finds its objects by query: the lanes from the
placed macros, the clock pins, the clock gates, the macros' clock pins and
the registers on port paths. It holds no coordinate of this floorplan, so it
follows the macro grid when that changes.

The structure follows the channels and gaps, because cells can only stand
there. The centre lines of the free spans between the macro columns (halos
included) and the core edges are the vertical lanes, and those between the
rows are the horizontal ones. On the first cut they lie at:

.. list-table::
   :header-rows: 1

   * - lanes
     - um
   * - vertical: west strip, gaps W-W2, W2-M and M-E, east strip
     - x = 65.2, 833.3, 1,373.1, 2,116.2 and 2,682.8
   * - horizontal: C0, C1, C2, C3 and C4
     - y = 29.2, 517.0, 1,041.4, 1,565.8 and 2,070.3

From each clock pin an entry cell at the core edge starts a trunk of
``clkinv_16`` that runs to the nearest lane, along it and along the hub's
lane to the hub, with cells at most 650 um apart. The hub is the lane
crossing nearest the centre of the clock's registers, gated ones included:
gap W2-M at C2 (1,373.1, 1,041.4) for ``clk_sample``, in the middle of the
die, and gap W-W2 at C3 (833.3, 1,565.8) for ``hclk``. A trunk with an odd
number of cells starts with a buffer, so the clock reaches the hub upright.
Inverters are used because at the slow corner a ``clkinv_16`` drives a
trunk stage of 0.1 to 0.15 pF in 0.15 to 0.2 ns, where a ``clkbuf_16`` takes
0.33 to 0.4 ns.

The clock gates stand at the hub: the nine gates on ``clk_sample`` and the
thirteen behind the combiner's datapath gate, which that gate drives
directly. Each gate's output, and the trunk's end for the registers on no
gate, is a root with a buffer at the hub and a fishbone of its own. Every
sink of a root goes to the nearest tap point: the lane crossings and points
along the lanes about 400 um apart. Registers, registers on port paths and
macro clock pins get separate taps at a point, so that a port register hangs
on a short branch near its pin and the delay rounds below can set the macros
apart from the registers. A group of more than 120 sinks is cut into slices,
each with its own tap. The fishbone runs from the hub along the hub's row
(the spine) and up and down the vertical lanes (the ribs), with a stop at
every lane crossing on the way to a tap. A stop has one inverter for each
run that leaves it and one for every three taps, all driven by the wire that
arrives there. A single inverter for all of them drove up to 0.43 pF at the
hub and took 0.51 ns (``clk-5``). Each tap is an inverter where the trunk
arrives inverted and a buffer where it arrives upright.

``clock_tree_synthesis -clk_nets`` then builds a tree under every tap and
under every gate behind a gate, with the skew limit of 0.4 ns that the stock
tree had. The structure's own nets are not listed, so the tree builder does
not buffer them again. It balances each tap's tree but not the taps against
each other, and before balancing the taps of ``clk_sample`` lie 2.0 to
4.1 ns from the pin (``clk-9``). Three rounds then put ``clkbuf_2`` delay
cells, about 0.2 ns each, ahead of every early tap, up to the latency that
95% of the clock's sinks reach at their taps: 3.89 ns for ``clk_sample`` and
3.23 ns for ``hclk`` in ``clk-9``. The target is set in the first round,
because a target taken anew each round crept up by 0.27 ns (``clk-4``). The rounds follow
every cell with one input and one output, the tree builder's ``clkinvlp``
cells among them. Last, every cell of the structure and of the trees below it
is set dont_touch, so that the repair after the tree leaves them as built.
``clk-1`` had no such setting, and after the repair its ``clk_sample``
registers spread over 2.87 ns.

The structure's nets get no non-default rule. Whether the tree builder gives
the upper levels of the trees below the taps its default rule was not
checked.

.. list-table:: clock trees after the tree step on the same placement, stock tree (``clk-0``) against ``clk-9`` (``flow/check_clocks.tcl``, placement parasitics)
   :header-rows: 1

   * - clock, corner
     - stock: min, mean, max insertion ns
     - stock: skew ns
     - ``clk-9``: min, mean, max ns
     - ``clk-9``: skew ns
   * - ``clk_sample``, slow
     - 3.980, 4.007, 4.066
     - 0.085
     - 3.615, 3.761, 3.969
     - 0.354
   * - ``clk_sample``, fast
     - 1.544, 1.635, 1.676
     - 0.131
     - 1.418, 1.535, 1.643
     - 0.226
   * - ``hclk``, slow
     - 3.290, 3.306, 3.344
     - 0.054
     - 2.996, 3.111, 3.492
     - 0.496
   * - ``hclk``, fast
     - 1.335, 1.397, 1.418
     - 0.083
     - 1.175, 1.259, 1.502
     - 0.326

The structure has 3,233 buffers and inverters (1,123 of them delay cells)
against the stock tree's 1,824. After global routing its worst setup slack
is -1.360 ns against -3.532 ns for the stock tree, the total -9.349 ns against
-5.188 ns, each on 28 endpoints, and hold +0.064 ns against +0.040 ns
(``clk-9``). It takes 0.25 ns off the mean insertion of ``clk_sample`` at
the slow corner, but leaves four times the stock tree's skew. That skew comes
from the taps above the 95% target, the 0.2 ns steps of the delay cells and
the spread inside each tap's tree; how much each adds was not measured. On the way to the latest taps the trunk to the hub takes
0.94 ns and a gate 0.45 to 0.57 ns (``clk-2``, ``clk-5``).

``flow/check_clocks.tcl`` (``make clocks``) reports the insertion delay and
skew of each clock at each corner, with that corner alone loaded, and the
range of the macros' clock pins. Sign-off's clocks check judges the registers
on port paths.

Routing and the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing sees half of met1, 65% of met2, 90% of met3 and 95% of met4,
because the cell pins and rails crowd the lower two layers, while met3 and
met4 lose only the stacked vias from the pins below, 7% of met3 where the
pins are densest (Wire demand). Lowering the met1 and met2 adjustments to
the pins' measured share made global routing worse (``fp-a-5``). The clock nets
route on met3 and met4. The block is close to its routing limit with every
signal between macro columns passing through a channel or a gap, so some
nets detour round the gap mouths, and a detour of a few hundred um turns a
short net into a slow one. Antenna diodes are placed on the global routes
with a 30% margin below the kit's ratios.

Timing after routing is read on wires extracted as sign-off extracts them:
the kit's calibre rules, the max set at the slow corner and the min set at
the fast one, with the cut resistances of the kit's nominal technology LEF
(``flow/extraction.tcl``). The platform's own rules, which the flow used
before, lie near the nominal set and its LEF gives the cuts no resistance,
so on the ``route-5`` layout the flow read +0.074 ns of setup where
sign-off read -0.103 ns (``signoff-3``). The estimates before routing use
per-corner wire values (``flow/layer_rc.tcl``): the platform's values with
the resistance scaled by the ratio of the max or min rules to the
platform's rules, and the capacitance by the ratio of the total extracted
capacitance (1.009 max, 0.803 min). Slew and load are repaired 20% inside
their limits before routing, because routed wires come out longer than
their global routes where a gap is crowded.

Detailed routing is followed by a scripted ECO stage (``flow/eco.tcl``,
``make eco``) on the routed database. It extracts the wires, and if setup,
hold, slew, load or the router's own check fails, it removes the fill and
repairs in up to four rounds. Each round mends slew and load, then setup,
then hold to a margin of 0.02 ns, routes the nets it changed, extracts them
again and is undone if it left timing worse. The rounds extract the max
rules for both corners, so hold is then read again at the fast corner on
the min extraction, and if it is under 0.02 ns a hold repair to 0.03 ns
adds buffers, which alone are legalized and routed. Antenna repair and routing then
repeat up to three times, because a rerouted net can break the antenna rule
on another layer, and the stage fails if a violation is left. The fill goes
back in last. The stage stops the flow if setup or hold came out worse than
it found them or the router reports any violation.

Sign-off's antenna check and the router's own check compute the same ratios
but not always the same diffusion credit. Where the wire leaves a macro input
through a via inside the pin shape whose pad stands out of the pin by 40 nm
or less, sign-off's check credits no diffusion on the pin's layer, even with
the driver joined through that layer or below, while every other macro input
with a joined driver keeps its credit, met4 jumpers on the way or not (run
``antenna-study-1``: of 759 macro pin layers with a joined driver, the 9
with such a via are uncredited, and in an edited copy of the layout, moving
one such via 100 nm sideways gave its input the credit and centring another
on its pin took it away). net8676 into ``din0[1]`` of
``u_segment_buffer.u_spectrum_a`` is one of the 9 and the only one with
enough met4 to fail without the credit (1,890.8 against 400, as in
``signoff-3``).

The antenna stage (``make antenna``) therefore runs sign-off's check on the
DEF after the ECO stage, with the platform's technology and cell LEF and the
annotated macro LEF copies in ``build/lib``. At every gate pin that fails,
it places a ``sky130_fd_sc_hd__diode_2``, for a macro pin in the first free
row outside the halo next to the pin, legalizes only the diodes, routes the
touched nets again and checks once more. A violation left after that stops
the flow, and so does a report that is missing or holds a line the reader
does not know. Note that the diode gets no credit on the pin's layer at such
a pin either. On net8676 it is the new route, with about 2.5 um of met4 in
place of 69 um, that passes, and the same route without the diode passes as
well (``antenna-1``).

The hold margin is small on purpose. With 0.05 ns the first ECO rounds
inserted about 400 hold buffers for endpoints that met hold narrowly, and
their new nets came back through the crowded gaps with detours that cost
more setup than they saved.

Sign-off's shift mode times ``rst_sample_n`` like any sample input, and
there its release must come after the reset synchronizer's own two flops
are clocked, about 4 ns down the tree. The functional constraints give the
flow (not sign-off) an early arrival of 0 ns on that port, so the hold
repair of the flow pads the path into the two flops. Through the
``scan_mode`` mux, which the timer disables under ``scan_mode`` = 0, no
other register sees it.

The metal-only respin
~~~~~~~~~~~~~~~~~~~~~

The respin is built from the base's final database and changes only wires
and vias from li1 up. Its patched RTL is synthesized with the base's script,
and ``flow/respin_change.py`` (``make respin-change``) compares that netlist
with the base netlist. Both are simulated over 2,048 random patterns from
their registers, inputs and macro outputs, which pair by name, so every net
gets a value that stands for its function. A register input whose value
differs has changed. Where a named net that keeps its value in the patched
netlist can take a new value at its driver and so mend changed registers
without touching any other, the new logic goes in at that driver. This is how
the reference register's enable ``ref_update`` takes the fade hold, and all
32 inputs of the register follow. Other changed inputs get their old net
joined with one new gate, or logic rebuilt from the patched netlist. The new
logic is written in the pool's seven gate types, every value that the base
layout already has is taken from it, and the result is checked again on a
second draw of patterns. The script stops on a new register that no spare
flop can stand for, and at 30 spare gates for one unit. Equivalence itself is
proved later, on the final netlist.

``flow/respin_eco.tcl`` (``make respin-eco``) then works on the routed
database. Each new gate goes to the nearest free spare of its kind from the
median of the pins it connects to, which keeps all but one wire short, and
``spare_choice.txt`` gives the group, the distance and the next free
candidate for each. A connection longer than 300 um gets a chain of spare
gates as repeaters, found by a shortest-path search over the free spares
with an estimated delay per hop (inverters first, AND and OR with joined
inputs if needed, never inverting overall). The spare gates leave their tie
nets, the touched nets lose their wires, and the incremental global route and
the detailed router wire them again. Antenna violations would be mended with
metal bridges only, since no diode may be added. The script fails if any cell
moved, changed master or came in, if a touched net has no wires, on router
violations, on more antenna nets than the base, on new slew or load misses
on the nets it wired, and on negative slack through a new cell.
``spares_used.txt`` lists the spare cells it wired. ``make respin-final``
writes the final database, DEF, netlist and GDS as the base's final stage
does, and ``make respin-compare`` compares the layers below li1 with the
base's GDS.

The base keeps the cross-power level register for this. Nothing reads it in
the base, so the floorplan step would remove it, 218 cells with its 8 flops and the logic
in front of them, as unloaded. ``flow/keep_respin_registers.tcl`` holds them
through that step, and ``flow/post_floorplan.tcl`` releases them before the
clock tree.

The status bit's sticky flop and its synchronizer sit in the register block,
about 3 mm (Manhattan) from the reference register. At the slow corner a
size-2 spare inverter takes 0.26 to 0.55 ns for each hop of up to 300 um, so
that wire alone takes about 6 ns of the 8.2 ns that the sample clock leaves,
and with the level logic in front the path misses by 1.6 ns
(``respin-eco-2``). With the fade event registered in a spare sample flop near
the middle of the wire it passes with 1.1 ns to spare (``respin-eco-3``).

Power grid and IR plan
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width um
     - pitch um
   * - met1
     - rails along the cell rows
     - 0.48
     - 2.72
   * - met4
     - vertical straps, one pair in each strip and gap and in the middle of
       each macro column, every fourth pair over the empty slots of row R1
     - 1.6
     - 27.14 over the slots
   * - met5
     - horizontal straps over the whole block, die edge to die edge
     - 3.2
     - 27.2 for each net

VDD and VSS straps alternate 13.6 um apart. The grid generator lays met4
straps every 13.57 um over all cell areas, and ``flow/pdn_trim.tcl`` then
removes all but those in the table with their via stacks. Each strap takes
three met4 tracks, and the via stack that joins it to every rail takes four
met2 tracks and the two met3 tracks beside each rail (see Wire demand). The
rails in the channels run the whole width of the core, so the straps in the
gaps and the strips feed them, and the middle pair of each column halves
their run to about 370 um. The record of run ``fp-a-1`` derives this from
the drop budget, and ``fp-a-6`` measures it: with the flow's own power
estimate the worst static drop is 3.09% on this grid against 1.14% on the
full one (``fp-a-0``), which scales to about 1.0% at the power of sign-off's
0.39% on the full grid. The met5 straps are the block's supply pins. Where they cross a macro they land on the met4 sides of its
``vccd1`` and ``vssd1`` ring. The chip's grid feeds the straps at their ends
on the west and east edges, so the drop analysis takes its sources there;
``flow/export_stage.tcl`` lists these points for each placed database.

We size met5 for a block power of 200 mW at 1.6 V, that is 125 mA on each
rail: 56 mW for the 14 macros at 4 mW each and an allowance for the logic,
which no run has measured yet. 74 straps of each net share the current. A
strap of length L fed from both ends with its load spread evenly drops
I R / 8 at its middle, where I is the strap's current and R its resistance.
With met5 at 0.0285 ohm a square, a 3.2 um strap across the 2,720.5 um die
has 24.2 ohm, and at 1.69 mA it drops 5.1 mV (0.32% of 1.6 V). A met1 rail
(0.26 ohm/um) that serves the two rows beside it draws j = 0.3 uA/um when
the logic's 144 mW spread evenly, and between straps D apart it drops
j r D\ :sup:`2` / 8, 1.3 mV (0.08%) at D = 370 um. Most of the 3% limit is
thus left for the places that draw several times the average. At the strap
ends each strap carries 0.84 mA, 0.26 mA/um, against the layer's limit of
10 mA/um. Each macro draws 2.5 mA through the
15 or so straps of each net that cross it, 0.17 mA a crossing, well under the
2.49 mA that a single via4 cut may carry.
