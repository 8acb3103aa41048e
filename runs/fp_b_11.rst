fp-b-11: the floorplan of fp-b-9 with the second placement seed
================================================================

As ``fp-b-9`` (east pins inside C2 beside column E), with
``GLOBAL_PLACEMENT_ARGS="-random_seed 2"`` as in ``fp-b-8``, to see how often
this floorplan passes global routing, not to choose a seed.

Result
------

Global routing ended without an error. The first round left 1,778 tracks
over 115% and no gcell edge short of free tracks (0.3 tracks per crowded
gcell), with a peak of 150% of what detailed routing can fill near
(1393.8, 924.6) um. After the repair it left 2,364 tracks and 1 short edge
(0.4 tracks per crowded gcell), with a peak of 154% near (1393.8, 910.8) um.
Demand passed what detailed routing can fill on 5% of the die in both, and
the router rated the die as likely to close.

The overflow summed over gcells was 21,613 after the first round and 22,035
after repair (horizontal 8,936, vertical 13,099):

.. code-block:: text

         west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
  C4        0     91      4   1255      9      0      0      1      0
  R4        0      0    589      9   1186     26    308    209     56
  C3        3    931     54     33      5    963     61    527     37
  R3        4      0   1499     26    778     40   2755     36      6
  C2       94   2449     35     62    217   1300     43    103      0
  R2      440      0   1973      5   1820     62    898      0    526
  C1       15    475      0      0      1     13      0      0      0
  R1        0      0      0      0      0      0      0      3      0
  C0        0      0      0      0      0      0      0      0      0

Timing did not hold, though. The repair of the stage ended at +0.217 ns
setup and +0.100 ns hold by its own estimate, but the report after the last
incremental route reads -2.165 ns setup (22 endpoints) and -0.260 ns hold
(18 endpoints) on ``clk_sample``. The worst path runs from the stage-1 read
register ``u_fft.u_delay1.word[16]`` into the first butterfly through an
inverter that drives 0.643 pF with a slew of 2.16 ns, so a net of that path
came back from the reroute with a long detour.

Four draws of this floorplan
----------------------------

.. list-table::
   :header-rows: 1

   * - run
     - east pins
     - seed
     - global routing
     - tracks over 115%, after repair
     - overflow summed, after repair
     - setup / hold WNS at global route, ns
   * - ``fp-b-7``
     - 2.7 um below C2
     - 1
     - passed
     - 2,352, none short
     - 21,970
     - -0.193 / +0.071
   * - ``fp-b-8``
     - 2.7 um below C2
     - 2
     - passed
     - under the warning level
     - 20,314
     - -0.272 / +0.100
   * - ``fp-b-9``
     - inside C2
     - 1
     - failed after repair (GRT-0232)
     - 6,038, 583 short
     - 31,382
     - not reported
   * - ``fp-b-11``
     - inside C2
     - 2
     - passed
     - 2,364, 1 short
     - 22,035
     - -2.165 / -0.260

Three of four draws pass global routing with less overflow than the first
cut (4,322 tracks over 115%, 32,988 summed), but the margin is thin: where
the stretched IFFT or a detoured net misses timing, the repair of the stage
adds buffers into the crowded gaps, and one draw failed that way.

Not checked: no detailed routing and no sign-off check on any of them.
