fp-a-7: fp-a-6 with another placement seed
==========================================

The configuration of ``fp-a-6``, placed with ``GLOBAL_PLACEMENT_ARGS =
-random_seed 2``, to see how far the figures move with the placement alone.
A first try that set the seed through the place-and-route tool's own variable
did not reach the placer (same placement as ``fp-a-6``) and is not counted.

Global routing completed. The first route left 5,831 tracks over 115% and 8
gcell edges short, and the repair after it 6,656 tracks and 9 edges. The
router rated the result as a die that may close or stay open, depending on
the technology.

809 nets cross row R2 and 931 row R3 (983 and 750 in ``fp-a-6``), and the
worst places moved from the gap between M and E and the east strip to the
gaps on both sides of column W2. Overflow over the adjusted capacity after
the repair, 10,251 tracks horizontal and 18,282 vertical:

.. code-block:: text

           west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
    C4        0      0      1      1      3     69      0      0      0
    R4        0      0   1787     33   2867    146   1248    260      1
    C3        2    976     91     80    178   1661    206    544      4
    R3       20      0   1748      4   3108    146   1483     29    157
    C2       51   2523     11     13    234   1979     10     40      6
    R2        1      0   2797      6   1497     74   1081      1     10
    C1       45    633      6      0      1    659      0      2      0
    R1        0      0      0      0      0      0      0      0      0
    C0        0      0      0      0      0      0      0      0      0

.. image:: fp_a_7_overflow.png

.. image:: fp_a_7_layout.png

Setup at the slow corner: clk_sample -2.526 ns (101 endpoints, 32 in the FFT's
first twiddle product at -2.526 ns, 40 in the estimator at -0.802 ns), hclk
+2.898 ns. Hold: +0.003 and +0.045 ns. Nothing after global routing was run.
