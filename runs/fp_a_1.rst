fp-a-1: the locked outline with supply straps from the drop budget
====================================================================

This is the first run of attempt A at the locked outline, in which the
macro grid stays as it is and the routing resources come from
budgets instead of stock values. The outline is that of ``outline-1``, the
best of the three outline runs, because the wire-demand tables of
``fp-a-0`` show both directions near one bit per usable track, so neither
can give up room to the other.

.. list-table::
   :header-rows: 1

   * -
     - first cut
     - ``fp-a-1``
   * - die um
     - 2,750 x 2,115
     - 2,720.5 x 2,052 (5,582,466 um\ :sup:`2`, 1.33:1)
   * - row pitch um, channels C1 to C3 under a 32x512 macro um
     - 524.4, 107.86
     - 503.7, 87.16
   * - west strip, gaps, east strip um
     - 100, 60, 103.64
     - 92, 60, 82.20
   * - ``PLACE_DENSITY``
     - 0.60
     - 0.63
   * - met4 straps of the core grid
     - 837, every 13.57 um
     - 90 (see below)

Derivation
----------

**Straps.** The drop budget is 3% of 1.60 V, 48 mV, and ``signoff-2`` read
0.39% with the full grid. The met4 straps over a channel feed only the met1
rails, and a rail in a channel runs the whole width of the core, across
every gap and strip. It can therefore be fed from the straps in the gaps and
strips alone. A rail fed at both ends, D apart, with its load spread evenly
drops

    dV = j r D\ :sup:`2` / 8,

with r = 0.125 ohm/sq over 0.48 um = 0.26 ohm/um and j the current per um of
rail. Taking the power that the flow's own analysis gives at its default
activity (561 mW, more than twice sign-off's estimate) spread over the
1.658 mm\ :sup:`2` of placeable area, a rail that serves the two rows beside
it (5.44 um) draws j = 1.15 uA/um. Between the gaps, D is at most about
770 um, which gives 22 mV (1.4%) on top of the drop of the met5 straps, and
D may reach 800 um before the rails alone take 1.5%. At the rail ends
0.44 mA flows, against 1.34 mA that a 0.48 um met1 rail may carry and
1.45 mA for the five cuts of a via1 stack. So each gap and each strip keeps
the VDD and the VSS strap nearest its middle, and the channels over the macro
columns keep none. This assumes the average current density, and ``fp-a-3``
measured two to three times that under the estimator, so ``fp-a-6`` adds a
pair in the middle of each column. The empty slots of row R1 keep every fourth pair, which the budget
does not need (their rows run 570 um between two gaps) and which we kept to
be safe. The width stays 1.6 um: a strap carries current only to the
nearest met5 crossing, 27.2 um away, and its via4 (a 0.8 um cut with its
enclosure) needs 1.18 um of met4. ``flow/pdn_trim.tcl`` (``POST_PDN_TCL``)
removes the other straps with their via stacks and pads.

In this run the script kept every segment of a kept slot strap, also those in
channels C2 to C4 over columns W2 and E, so 90 straps stayed and met3 there
kept only 94 of 156 tracks. ``fp-a-3`` runs it as intended.

**Layer adjustments.** ``flow/wire_demand.py`` measured on this placement
16 to 20 pins per gcell at the 90th percentile and 5.5 to 7.3 um of wire in
nets that lie inside one gcell. With the access model of the floorplan
document (a met1 pad for each pin, a met2 pad for a pin whose net rises
above met1, a met3 pad where it rises above met3), pin access and local wire
take 0.12 to 0.14 of met1, 0.14 to 0.16 of met2, 0.06 to 0.07 of met3 and
nothing on met4. This run keeps the flow's 0.5, 0.35, 0.15 and 0.15.
``fp-a-5`` tries the measured shares on all four layers, rounded up to 0.15,
0.20, 0.10 and 0.05, and ``fp-a-8`` on met3 and met4 alone.

**Halos.** They stay 10 um. The busiest face (the read face of
``u_estimator.u_state``) carries 74 bits, one pin per 6.5 um, and the bits
leave the faces for the channel or slot right in front of them (71 of 1,294
macro bits pass a macro end). A 10 um halo keeps 29 met1 and 14 met3 tracks
free of rails and pins along every face, and it is counted outside the
placeable area, so a narrower halo would lower the start below 57%, which the
floorplan rules fail, and a wider one would need a larger die.

Result
------

Global routing completed. The first route left 3,018 tracks over 115% and 5
gcell edges short of free tracks (0.5 tracks per crowded gcell), and the
repair of the global-route stage after it 4,272 tracks and 15 short edges
(0.6 tracks per crowded gcell). In both, demand passed what detailed routing
can fill on 6% of the die. It peaked at 155% near (1393.8, 1421.4) um after
the first route and at 152% near (1393.8, 1435.2) um after the repair. The
router rated the first result as likely to close, and the second as one
that may close or stay open, depending on the technology.

``outline-1`` at the same outline with the full grid left 6,635 tracks over
115% and 78 short edges and stopped, and the first cut (``fp-a-0``) leaves
4,322 and 3. Overflow over the adjusted capacity by region, after the
repair, 10,504 tracks horizontal and 9,875 vertical (``outline-1``: 15,324
and 19,476):

.. code-block:: text

           west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
    C4        0      1      2      0      0      2      0      0      0
    R4        0      0      0      3     35      7      2      2      0
    C3        0     21      5     10    132   1024     56     15      0
    R3        0      0    793    175   1144     77   3376    352      0
    C2        3    751    148    318     29   3412    495    873     16
    R2        0      0    901      2    684     18   2245      1    426
    C1       65   2432     28      2      1    248     14      6      0
    R1        3      0     17      0      0      0      5      1      0
    C0        0      0      0      0      0      1      0      0      0

.. image:: fp_a_1_overflow.png

.. image:: fp_a_1_layout.png

Setup at the slow corner after the global-route repair: clk_sample -1.116 ns
(26 endpoints, 25 of them from the estimator's power accumulators to its
solver, and ``scan_en`` to one clock gate at -0.473 ns), hclk +2.800 ns.
Hold at the fast corner: +0.061 and +0.132 ns.

The floorplan check (``make check-floorplan``) reads a start of 57.8% of
1.658 mm\ :sup:`2` and fails three rules: the west strip starts at 60.3% and
band E at 60.4% (limit 60%), and the east pins (``channel_c2`` at 1,010.4 um)
reach below channel C2 beside column E, which ``fp-a-3`` mends.

What limits it: the gap between columns M and E past rows R2 and R3, channel
C2 under column M and channel C1 under column W, where the west pins and
the first FFT stage sit. Detailed routing was not run. The drop of this grid
was not analysed, since its C0 strip over column W held a met5 piece that
the trimmed grid left floating (``fp-a-3``).
