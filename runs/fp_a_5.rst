fp-a-5: layer adjustments from the measured pin density
=======================================================

This run repeats ``fp-a-3`` (the same placement, compared file by file) with
the layer adjustments that the pin and local-wire shares of ``fp-a-1``
give, rounded up to the next 0.05: 0.15, 0.20, 0.10 and 0.05 on met1 to
met4, in place of 0.5, 0.35, 0.15 and 0.15 (derivation in the record of
``fp-a-1``).

.. list-table::
   :header-rows: 1

   * -
     - ``fp-a-3``, flow's adjustments
     - ``fp-a-5``, measured adjustments
   * - first route: tracks over 115%, edges short
     - 4,755, 0
     - 5,171, 0
   * - after repair: tracks over 115%, edges short
     - 5,618, 2
     - 6,340, 1
   * - overflow over the adjusted capacity H / V
     - 9,112 / 16,309
     - 727 / 4,871
   * - setup WNS clk_sample, slow corner
     - -1.930 ns
     - -1.274 ns

The overflow over the adjusted capacity falls by a factor of five only
because the capacity it counts against rose. The router's measure of what
detailed routing can fill (tracks over 115%) did not fall with the
adjustments but rose, so it does not count against the adjusted capacity.
With more of met1 and met2 offered, the router loads them in the crowded
gcells, where the pins need them too. The shares of the access model
are a floor for what detailed routing takes, not an estimate of it, so the
flow keeps 0.5, 0.35, 0.15 and 0.15. The measurement gives no ground to raise
them either. Map after the repair:

.. code-block:: text

           west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
    C4        0      0      0      0      0      0      0      0      0
    R4        0      0    655      0    390     32      0      0      0
    C3        0    165      0      0      0      1      0      0      0
    R3        0      0      0      0      2      1    761      7      0
    C2        0      0      1      0     10     75     46     20      0
    R2        0      0    176      0    780     46   1115      2    900
    C1       18    394      0      0      1      0      0      0      0
    R1        0      0      0      0      0      0      0      0      0
    C0        0      0      0      0      0      0      0      0      0

.. image:: fp_a_5_overflow.png

The layout is that of ``fp-a-3``. Nothing after global routing was run.
