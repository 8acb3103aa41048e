fp-c-1: a new macro grid at the locked outline, free slots side by side
=======================================================================

``outline-1`` to ``outline-3`` shrank the plan's grid and failed global
routing. This attempt keeps four columns and four rows of macros, but changes
which memories stand in which column and where the two free slots go, so that
the logic gets one larger field in the middle of the die. It was judged at
global routing on the locked outline of 2,700 x 2,068 um
(5,583,600 um\ :sup:`2`, 1.31:1), with the RTL, constraints and all other
scripts of commit ``edacc76``.

Measurements first
------------------

``flow/unit_links.py`` on a placed main-line build of the first cut
(``route-5`` scripts) gives the bits on each macro face and where their other ends sit, and each
unit's centre and spread. In orientation N:

.. list-table::
   :header-rows: 1

   * - macro
     - south face
     - north face
     - west and east faces
   * - delay lines (6)
     - write data 32, mask 4 and four address bits, from the stage's own logic
     - read data 32, into the stage's butterfly, and the read clock
     - write address 7 and the write controls (west), read address 3 to 5 and
       the read select (east)
   * - twiddle table
     - AHB load and read-back (32 + 32), register block
     - read data 32, first twiddle multiplier
     - as above
   * - reorder banks (4)
     - write data 32, one bus shared by all four banks, from FFT stage 11
     - read data 32 each, into the unpack stage
     - as above
   * - spectra A and B
     - write data 32 from IFFT A or B
     - read data 32, into the combiner
     - as above
   * - estimator state
     - read and write data 32 + 32 (port 0 only)
     - port 1 unused
     - as above

So every macro but the estimator state has live buses on both faces, and its
stage must reach round one end of it. The largest units of the first cut are
spread over several channels: IFFT B by 440 um (rms distance of its cells from
their centre), the estimator's solver by 450 um and its power products by
410 um, the resampler by 390 um. In the first cut's overflow map (``fp-c-0``
below, and ``outline-1``) the rows next to the two free slots of row R1 carry
almost no overflow, while the gaps beside rows R2 to R4 and channels C2 and C3
carry most of it. The free slots were giving room where little was needed.

Arrangement
-----------

.. list-table::
   :header-rows: 1

   * - row
     - W (32x512)
     - W2 (32x256)
     - E2 (32x256)
     - E (32x512)
   * - R4
     - ``u_fft.u_twiddle``, FS
     - ``u_fft.u_delay3``, N
     - ``u_segment_buffer.u_spectrum_b``, FS
     - ``u_reorder.u_bank3``, FS
   * - R3
     - ``u_fft.u_delay2``, N
     - ``u_fft.u_delay4``, N
     - ``u_segment_buffer.u_spectrum_a``, N
     - ``u_reorder.u_bank2``, FS
   * - R2
     - ``u_fft.u_delay1_upper``, N
     - free
     - free
     - ``u_reorder.u_bank1``, N
   * - R1
     - ``u_fft.u_delay1_lower``, N
     - ``u_fft.u_delay5``, N
     - ``u_estimator.u_state``, FS
     - ``u_reorder.u_bank0``, N

The two narrow columns stand side by side, so their free slots in row R2 and
the gap between them make one field of about 1,020 x 672 um for the FFT tail,
the estimator (whose state macro faces the field with its only live port) and
the reorder control beside the banks. The banks move to the east side, the
spectra read into C3, where the combiner and the east pins are.

Outline, widths and pitch
-------------------------

The core is 2,659.72 x 2,023.68 um (x = 20.24 to 2,679.96, y = 21.76 to
2,045.44), the 20 um margin rounded to the site grid.

Across: the macros take 2 x 683.10 + 2 x 479.78 = 2,325.76 um. The three gaps
stay at 60 um, as the kit's notes advise between SRAMs, which leaves
153.96 um for the strips. The west strip gets 94 um, which with 84 um of rows
holds 0.17 mm\ :sup:`2`, about what the resampler needs at 58%. The east strip
gets 59.96 um (49.96 um of rows) for the banks' east-side read address pins and
the output pins; the estimator's power products, which crowded it in the first
cut, now belong in the field.

Up: the four rows of 32x512 macros take 4 x 416.54 = 1,666.16 um. Row R1
stands on the core's south edge, so channel C0 goes: its first top edge is
442.4 um (64 x 6.9 + 0.8), 4.10 um above the edge for the 32x512 macros, and
421.7 um (61 x 6.9 + 0.8), 2.44 um above it, for the 32x256 macros, both inside
their halos. The first cut's C0 held 14.8 um of rows and almost no overflow.
The row pitch stays 524.4 um (76 x 6.9), since ``outline-2`` showed that the
channels can't give up height, so C1 to C3 stay 107.86 um (126.90 um under a
32x256 macro), and the top edges are 966.8, 1,491.2 and 2,015.6 um, each 0.8 um
above a multiple of 6.9 um. Channel C4 is what is left,
2,045.44 - 2,015.6 = 29.84 um with 19.84 um of rows, enough for the register
block (9,000 um\ :sup:`2` of cells) over column W. In sum
4.10 + 1,666.16 + 3 x 107.86 + 29.84 = 2,023.68 um.

Compared with the first cut, the die lost 50 um of width from the strips and
47 um of height from C0 and C4. ``make check-floorplan`` on the placed
database reads a start of 57.6% of 1.669 mm\ :sup:`2` and every region under
60%. Its only failure is the east pin band, which still expects the pins in
C2 of the old column E.

The scan pins along the south edge move into the strips and gaps beside
row R1, each chain's pair to the opening nearest the middle of its strip
(``flow/pins.tcl``), and the spare pool skips channels without a row outside
the halos (``flow/spares.tcl``). ``PLACE_DENSITY`` is 0.63, as in
``outline-1``: global placement counts 58.3% with the taps.

Result
------

Global routing closed with every gcell edge inside its free tracks. The first
route left 19,130 tracks over the adjusted capacity on 10,780 gcell edges, with
4.2% of the die above 100% and 136% at the tightest gcell, near
(1,311, 1,628) um. After repair and antenna diodes it ended at 20,599 tracks
on 11,395 edges. The router's own lines for this and the other runs of
attempt C are in ``tools/logs/fp_c_global_route.txt``.

``fp-c-0`` is the first cut of commit ``edacc76`` (2,750 x 2,115 um) taken
to global routing with the same tools, as a reference. Its numbers equal those
of the main-line build of the same first cut.

.. list-table::
   :header-rows: 1

   * -
     - ``fp-c-0``, first cut
     - ``outline-1`` (record)
     - ``fp-c-1``
   * - die um
     - 2,750 x 2,115
     - 2,720.5 x 2,052
     - 2,700 x 2,068
   * - tracks over the adjusted capacity, first route
     - 30,765
     - not recorded
     - 19,130
   * - share of the die above 100%, tightest gcell
     - 5.9%, 146%
     - 7%, 172%
     - 4.2%, 136%
   * - tracks over 115% (router's warning), edges short
     - 4,043 (4,322 and 3 at the end)
     - 6,635 and 78
     - below the router's warning
   * - total wire length m
     - 7.43
     - not recorded
     - 6.63
   * - setup WNS at global routing, slow corner ns
     - -3.532
     - not reached
     - -1.489 (estimator, 151 endpoints)
   * - hold WNS, fast corner ns
     - 0.040
     - not reached
     - 0.103

The router gives the tracks over 115% only where more than about 5% of the die
is above 100%, so ``fp-c-1`` has no such figure.

Overflow left after global routing, in tracks, by region (summed from the last
congestion report by ``flow/overflow_regions.py``; rows of the 32x512 macros
and the channels between them, columns, gaps and strips from the west):

.. code-block:: text

           west      W  gW-W2     W2 gW2-E2     E2  gE2-E      E   east
    C4        0    865     10     66      1      2     28    109      0
    R4        0      0      6    371   1304    277   2607      0      0
    C3       16    338     19   1296      6    985    375   4181      0
    R3       45    109   1698    102   1094      4   1008      0      0
    C2      179   1286      3     10      0      0      0    295      1
    R2      208      0      0      3      0      1      0      0      0
    C1       23    667      0      0      0      0      0    438      1
    R1        0      0      0      0      0      0      2      0      3
    overflow 20042 tracks on 7297 congested gcells

The same sum for ``fp-c-0`` is 30,304.

What limits it
--------------

The field is almost free of overflow, but the upper half is not. Rows R3 and
R4 are both full, so channel C3 sits between eight macros with only the thin
C4 above, and it has to hold the combiner: the spectra read into C3, the east
pins are there, and the combiner (about 120,000 um\ :sup:`2`) spreads along
C3 from W2 to the east edge (`fp_c_1_units.png <fp_c_1_units.png>`__, drawn
from the placed DEF by ``flow/unit_map.py``: combiner purple, estimator red,
FFT green, IFFT A yellow, IFFT B olive, reorder and unpack orange, resampler
blue). C3 under the banks alone carries 4,181 tracks, all horizontal. The
gaps beside R3 and R4 carry the write buses that the banks and spectrum B take
from C4.

The setup misses are the estimator's solver, which stretches from the field
to C3 towards the combiner's weight queue.

Next: ``fp-c-2`` gives one free slot to each half, so that the combiner gets
a slot of its own between the spectra.

Not checked: no detailed routing. The congestion map
(`fp_c_1_congestion.png <fp_c_1_congestion.png>`__, drawn by
``flow/overflow_regions.py`` from the last congestion report) and the unit
picture are from the global route and the placement of this run.
