fp-a-2: wider channel C1 and gap M-E, taken from C4 and the east strip
======================================================================

This run changed four things on ``fp-a-1`` at once, which was a mistake: it
ran ``flow/pdn_trim.tcl`` as intended (slot straps only over the slots, 30
straps kept), gave channel C1 back the 107.86 um of the first cut and took
the 20.7 um from C4, which had tracks to spare in ``fp-a-1``, widened the
gap between M and E to 72 um, the gap with the most bits per track, and the
west strip to 94 um, both taken from the east strip (68.2 um). The die and
the start stayed.

Global routing failed. It left 13,015 tracks over 115% and 837 gcell edges
short of free tracks (1.1 tracks per crowded gcell), and demand passed what
detailed routing can fill on 10% of the die, with a peak of 205% near
(1311.0, 883.2) um. The 1,242 nets that must cross the edge of the area from
(0.0, 0.0) to (2720.5, 890.1) um found only 977 tracks across it at these
settings. The router rated the die as not likely to close and stopped with
``GRT-0116``.

Overflow over the adjusted capacity after the first global route, 21,866
tracks horizontal and 22,705 vertical:

.. code-block:: text

           west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
    C4        0     19      0      0      0      0      0      0      0
    R4        0      3     50    124     50      0      8     50      0
    C3        4    930     44    408      1   1595     39    115      0
    R3        0      2    109    135   2264    109   3139    693    240
    C2       58    652     25     20     45   3517    479   2503    259
    R2       86    200   3278    437   3504    288   4770     33   3728
    C1      164   3471      4     32     63   6581    168      2      1
    R1        6      0      1      3     12      3     10      0      0
    C0        2      2      0      0      0     33      0      0      0

.. image:: fp_a_2_overflow.png

.. image:: fp_a_2_layout.png

The cause is the placement, not the widths. ``flow/wire_demand.py`` counts
the nets that must cross each macro row and column. The placer put the units
so that 1,206 nets cross row R2, against 726 in ``fp-a-1`` and 986 in
``fp-a-3``, and 1,277 cross row R1. The wider C1 and gap M-E took more cells
of their own, so C1 under M overflowed by 6,581 tracks. The geometry went
back to that of ``fp-a-1`` for the next runs, and no single change of this
run was tried alone. Nothing after global routing was run.
