fp-a-0: the first cut to global routing, for the wire demand
============================================================

This run builds the first cut (2,750 x 2,115 um, start 50.9%) with the
scripts of commit ``edacc76``, which are those of ``route-5``, to global
routing (``make grt THREADS=4`` in the fp-a worktree, synthesis copied from
the same commit). It gives the placement that the first cut's wire-demand
tables below are measured on, and an overflow map made the same way as those
of the attempts at the locked outline.

After the repair of its stage, global routing left 4,322 tracks over 115%
and 3 gcell edges short of free tracks (0.6 tracks per crowded gcell).
Demand passed what detailed routing can fill on 6% of the die and peaked at
145% near (1393.8, 952.2) um. The router rated the die as likely to close.

The first global route read 4,043 tracks over 115% and no short edge, and
the repair after it added the rest. Overflow over the adjusted capacity
by region (``flow/overflow_map.py``), 12,793 tracks horizontal and 17,511
vertical:

.. code-block:: text

           west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
    C4        0     11      0      2      0    206     17    301      0
    R4        0      0    980    151   1536     89   1779    132      6
    C3        0    147     34     26    197   3407    117    377      2
    R3        7      0   1061    366   2795    153     41    133      3
    C2      155   2853     36    933    133   1288    140    839    263
    R2      818     23    918     90    992     52   2998    102   2409
    C1        7    359      0      0     18    749      5     30     15
    R1        0      0      0      0      1      0      0      0      0
    C0        2      0      0      0      0      0      0      0      0

In the overflow picture a macro is grey, and a gcell goes from yellow to red
with its overflow (red at 12 tracks and more).

.. image:: fp_a_0_overflow.png

.. image:: fp_a_0_layout.png

Timing at global routing, slow corner for setup and fast for hold:

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS ns
     - setup TNS ns
     - hold WNS ns
   * - clk_sample
     - -3.532 (18 endpoints)
     - -5.079
     - +0.040
   * - hclk
     - +1.908
     - 0
     - +0.156

The worst path runs inside ``u_combiner.u_weight_queue`` (operand register to
product register) and the next ones are 0.3 ns and less. This run was not
taken further, so whether detailed routing and the ECO stage recover it was
not checked here.

Wire demand of this placement
-----------------------------

``flow/wire_demand.py`` (commit ``47d4d9d``) measured this run's placement
with the first cut's regions: channels C0 to C4 from the south, columns W,
W2, M and E, the gaps gW-W2, gW2-M and gM-E, and the west and east strips.
The method is described in the floorplan document (Wire demand), and what
the tables say is summed up at the end of this record. In the cut tables, the tracks are those of the two
layers that run across the cut, "after the grid" counts those that no supply
shape blocks along the whole cut, "by layer" gives both counts for each
layer, and "after adjustment" applies the router's layer adjustments. In the gcell table, the
layer columns of each place give the share of the tracks left by the grid
that pin access and local wire take in a gcell at the 90th percentile of
pins and of local wire.

Macro faces of the first cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Pins, local wire and layer shares per gcell of the first cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Vertical wires past each macro row of the first cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Horizontal wires past each macro column of the first cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

What the tables say
-------------------

The macros' own buses stay short. Of the 1,294 connected macro pins, 71 have
an end beyond the opposite face, at most 12 on one face (the write face of
``u_reorder.u_bank0``), and the read and write data of each memory go mostly
to the channel or slot right at the face. The bits that pass the macro ends
are the buses between the units. Past the rows, the gaps carry about one bit
per usable track or more: gM-E past R2 needs 243 bits on 125 tracks and
gW2-M past R3 189 on 119. The strips are lighter, except both strips past
R2. Past the columns, channels C1 to C4 need 0.59 to 1.15 bits per track,
most in C2 under W2 and in C3 under W and M. Most of these places are also
among the worst in the overflow map above and in those of the outline runs
(``outline-1``, ``outline-3``).

Both directions thus stand near one bit per usable track, so neither the
channels nor the gaps can give room to the other. That is why the adopted
grid keeps this cut's row pitch of 524.4 um and its channels of 107.86 um,
and takes the area from the strips, C0 and C4. ``outline-2``, which lowered
the channels, confirmed it.
