fp-b-8: the floorplan of fp-b-7 with a second placement seed
=============================================================

``fp-b-7`` is one draw of the global placer, and earlier runs at this
outline moved by a factor of two between placements that differed only a
little (``fp-b-1`` and ``fp-b-2``). This run repeats commit ``30ef6c7`` with
``GLOBAL_PLACEMENT_ARGS="-random_seed 2"``, to see whether the floorplan
holds, not to choose a seed.

Result
------

Global routing ended without an error and gave no congestion warning in any
round. In its first round the tightest area, from (1393.8, 1794.0) to
(1421.4, 1821.6) um, asked for 161% of what detailed routing can fill, and
4.8% of the die was above 100%.

.. list-table::
   :header-rows: 1

   * - 
     - ``fp-b-7``
     - ``fp-b-8``
   * - overflow summed over gcells, after repair
     - 21,970
     - 20,314
   * - setup WNS at the slow corner, global route, ns
     - -0.193
     - -0.272 (clk_sample, 8 endpoints, TNS -0.957)
   * - hold WNS at the fast corner, ns
     - +0.071
     - +0.100

Overflow by region after repair, in tracks:

.. code-block:: text

         west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
  C4        0      7      0    183     15     85      0      0      0
  R4        0      0    784     19   1815     84    153    278    367
  C3        2    508     45     28      7    424     86    716     57
  R3      359     13    777      3    423      9   3141      1     11
  C2      187   2641      0      8     60   1935     79     10      0
  R2      138     10    168      0   1258     52   1089      1    424
  C1       13   1698      0      0      0     38      0      1      0
  R1        1      0      0      0      0      0      0      0      0
  C0        2    101      0      0      0      0      0      0      0

The placer swapped the two IFFTs: IFFT B took the free slot of column W2
beside the FFT's last stages, and IFFT A was stretched along C3 and C4. The
worst places are the same as in ``fp-b-7`` (the gap M to E at R3, C2 of
column W). The setup misses are inside the FFT's first stage (-0.272 ns, from
the stage-1 delay's read register) and in the resamplers (-0.171 ns).

Not checked: no detailed routing, no sign-off check. The floorplan check
gives the same results as for ``fp-b-7`` (listed there).
