fp-e-1 to fp-e-9: the tree builder's balanced tree with the gap mouths kept free
================================================================================

The equal-depth trials (``equal-1`` to ``equal-8``) did not balance, while the
tree builder's own tree reached every register of ``clk_sample`` within
0.14 ns on the same placement at 27% less clock power. These runs take that
tree, built from each clock pin with the clock gates inside it, and add what
the floorplan asks of it: no clock cell in a gap mouth, the clock cells kept
as built through repair, and deeper soft blockages at the gap ends, so that
the second placement draw routes. All runs are on the banded floorplan with
the units placed by script, 8 threads unless stated, at working states of
commit ``be3f113`` (``CLOCK_STRUCTURE=balanced``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``fp-e-1``
     - tree builder's tree (``-max_skew 0.4``), then clock cells found in a
       mouth moved to the nearer end of the box; blockages 60 um deep; 6
       threads
     - routed with no violation, setup -0.218 ns; the ECO stage's slew repair
       changed the tree and took setup to -1.167 ns, then -1.887 ns, and the
       stage stopped on it
   * - ``fp-e-2``
     - ``fp-e-1`` with every clock cell dont_touch after the tree
     - GDS; the ECO stage ended at setup +0.048 ns, hold +0.117 ns, no slew
       miss (the flow's figures); 14 clock cells still in mouths, put back
       by later legalizing
   * - ``fp-e-3``, ``fp-e-4``
     - the second placement draw (seed 2) of ``fp-e-1`` and ``fp-e-2``, 4
       threads, to detailed routing
     - routed with no violation; setup -1.359 and -0.684 ns after detailed
       routing, -1.352 and -2.324 ns after global routing
   * - ``fp-e-5``
     - the clock gates moved to the middle of the registers they drive before
       the tree; hard blockages over the mouths while the tree is built,
       removed before legalizing
     - stopped after the tree step (setup +0.328 ns, hold +0.165 ns): one
       ``hclk`` inverter in the C4 part of a mouth after legalizing
   * - ``fp-e-6``
     - ``fp-e-5`` with blockages 45 um deep, second draw, 6 threads, to
       detailed routing
     - routed with no violation; setup +0.164 ns after global routing, +0.235
       ns after detailed routing, hold +0.084 ns; one leaf buffer left in the
       south mouth of gap W-W2 after the tree step
   * - ``signoff-9``
     - commit ``be3f113``: ``fp-e-5`` with blockages 45 um deep, and a cell
       left in a mouth moved out with every other cell locked and the mouths
       closed, then all clock cells firm; default draw, ``make signoff``
     - stopped at the antenna stage; see `signoff_9.rst <signoff_9.rst>`__
   * - ``fp-e-7``
     - ``signoff-9``'s settings with the south band's rows and taps put back
       (``BAND_ROWS=kept``, commit ``814be58``), default draw, to the GDS;
       then ``signoff run --only timing,electrical,clocks,antenna``
     - antenna stage: 4 buffers within 2.4 um of their aimed points, 0
       violations left; the ECO stage ended at setup +0.133 ns, hold
       +0.103 ns, no slew miss (the flow's figures); no clock cell in a
       mouth on the final database (18 of 18); sign-off: setup +0.199 ns
       (func, ss), hold +0.032 ns (shift, ff), clocks 16 of 16, antenna
       passed, electrical failed on one pin (``rebuffer24103/A`` at
       0.778 ns against 0.75); the floorplan check failed on 31 logic cells
       in the band's new rows
   * - ``fp-e-8``
     - ``fp-e-7``'s settings, second draw, 6 threads, to detailed routing
     - routed with no violation; setup -0.022 ns and hold -0.016 ns before
       the ECO stage
   * - ``fp-e-9``
     - commit ``d08f887``: the logic in the band's rows moved out after the
       placement's legalizing, default draw
     - placement: 141 cells moved out of the band, floorplan check 233 of
       233; the ECO stage ended at setup +0.038 ns, hold +0.078 ns, no slew
       miss; antenna stage with no violation left; no clock cell in a mouth
       (18 of 18); sign-off (``--only timing,electrical,clocks,antenna``):
       all 9 checks passed, setup +0.043 ns (func, ss), hold +0.103 ns (ff)

Clock figures of ``fp-e-2``
---------------------------

``make clock-figures`` on the final layout of ``fp-e-2``, with the activity of
sign-off's power check on that layout, against release 1.0's stock trees
(``route-7``, edge floorplan) and release 1.1 (``fp-d-7``), from ``clk-13``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-7``
     - ``fp-d-7``
     - ``fp-e-2``
   * - clock network at ss mW
     - 27.08
     - 37.23
     - 28.11
   * - block at ss mW
     - 228.5
     - 241.1
     - 230.9
   * - ``clk_sample`` skew, all pins, ss / ff ns
     - 0.640 / 0.234
     - 0.565 / 0.276
     - 0.497 / 0.198
   * - ``hclk`` skew, all pins, ss / ff ns
     - 0.250 / 0.120
     - 0.509 / 0.290
     - 0.227 / 0.123
   * - cells of the clock networks (``clk_sample``, ``hclk``)
     - 1,851, 152
     - 2,698, 270
     - 1,989, 235
   * - largest difference in cell count between two registers' paths
     - 5, 0
     - 7, 4
     - 5, 0

The ECO stage of ``fp-e-2``, from its log::

    eco before: setup WNS -0.066 ns, hold WNS 0.059 ns, 13 slew or capacitance misses
    eco slew repair 1: setup WNS 0.048 ns, hold WNS 0.117 ns, 0 slew or capacitance misses
    eco after: 0 router violations
    eco shift after: hold WNS 0.117 ns

.. image:: fp_e_2_units.png
   :alt: final layout of fp-e-2, each unit in its own colour

Clock figures of ``fp-e-7``
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``fp-e-7``
     - target
   * - clock network at ss mW (``clk_sample``, ``hclk``)
     - 28.39 (26.02, 2.37)
     - 27.1 at most
   * - block at ss mW
     - 231.3
     - 228.5 at most
   * - ``clk_sample`` skew, all pins, ss / ff ns
     - 0.557 / 0.197
     - 0.565 / 0.276 at most
   * - ``hclk`` skew, all pins, ss / ff ns
     - 0.309 / 0.128
     - 0.250 / 0.120 at most
   * - mean arrival of the port registers at ss, ``clk_sample`` / ``hclk`` ns
     - 4.269 / 3.978
     - within sign-off's clocks check (passed)
   * - cells of the clock networks (``clk_sample``, ``hclk``)
     - 1,615, 182
     -

Sign-off's partial run on ``fp-e-7``, from its output::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer24103/A 0.7778 ns (at most 0.75)
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=9.09 setup_slack_ns=0.19904 hold_slack_ns=0.03197

Clock figures and sign-off of ``fp-e-9``
----------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``fp-e-9``
     - target
   * - clock network at ss mW (``clk_sample``, ``hclk``)
     - 28.94 (26.58, 2.36)
     - 27.1 at most
   * - block at ss mW
     - 232.9
     - 228.5 at most
   * - ``clk_sample`` skew, all pins, ss / ff ns
     - 0.466 / 0.176
     - 0.565 / 0.276 at most
   * - ``hclk`` skew, all pins, ss / ff ns
     - 0.220 / 0.148
     - 0.250 / 0.120 at most
   * - mean arrival of the port registers at ss, ``clk_sample`` / ``hclk`` ns
     - 4.326 / 3.754
     - within sign-off's clocks check (passed)
   * - setup, func ss, sign-off ns
     - +0.043
     - +0.136 at least, never under +0.100
   * - hold, sign-off ns
     - +0.103 (ff)
     - met

Sign-off's partial run on ``fp-e-9``, from its output::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=9.09 setup_slack_ns=0.042923 hold_slack_ns=0.10258

Its worst setup path runs inside the resampler, from
``u_resampler.u_coefficients.coefficient_2[0]`` to
``u_resampler.u_channel_a.lower[2][22]``; why it lost 0.156 ns against
``fp-e-7``, whose layout differs only by the band's logic moved out, was not
analysed. The figures of ``fp-e-2``, ``signoff-9``'s layout, ``fp-e-7`` and
``fp-e-9`` spread over 27.8 to 28.9 mW and +0.04 to +0.20 ns of setup, so a
single layout of the option does not settle a target.

.. image:: fp_e_9_units.png
   :alt: final layout of fp-e-9, each unit in its own colour

Figures from the floorplan document
-----------------------------------

The clock figures table of the floorplan document set ``fp-e-2``,
``signoff-9``'s layout and ``fp-e-9`` beside the releases, from ``make
clock-figures`` on the final layouts. Besides the figures above and in the
record of ``signoff-9``, it gave the mean arrival of ``clk_sample``'s port
registers at ss, 4.351 ns on ``fp-e-2`` and 4.345 ns on ``signoff-9``'s
layout, and the cells of the clock networks of ``fp-e-9``, 1,645 on
``clk_sample`` and 188 on ``hclk``. The 4.345 ns equals the mean arrival of
``hclk`` over all pins in the record of ``signoff-9``, and which of the two
figures that layout really has was not checked.

Causes
------

- The ECO stage repairs slew on the extracted wires with the tool's own
  command, which also buffers and resizes clock nets when nothing stops it.
  In ``fp-e-1`` that moved whole branches and cost 0.95 ns of setup in the
  first round. Release 1.1's structure was dont_touch for the same reason.
- Moving a clock cell out of a mouth and legalizing afterwards did not hold:
  where the rows beside a mouth are full the legalizer puts the cell back.
  Hard blockages while the tree is built keep most cells out. Since
  ``be3f113`` the few that legalizing still leaves there are moved with every
  other cell locked and the mouths closed, and the clock cells are then
  firm, so that no later legalizing moves them.
- Blockages 60 um deep let the second draw route, but took the start density
  of columns W and W2 with their gap and slot to 60.2%, over the floorplan's
  60%. At 45 um it is 59.3% (57.6% over the whole core) on the second draw
  (``fp-e-6``), which routes with no violation and with positive setup.
- The clock network of ``fp-e-2`` draws 1.0 mW more than release 1.0's stock
  trees: ``hclk`` has 235 cells against 152 and 2.41 mW against 1.99, and
  ``clk_sample`` 25.70 mW against 25.10. ``fp-e-2``'s clock gates stood
  where the placer left them, near their enable logic.

What was not run
----------------

``fp-e-1`` to ``fp-e-6`` and ``fp-e-8`` had no sign-off check; ``fp-e-7`` and
``fp-e-9`` had the partial ones above. The respin was not built on any of them, and no whole
sign-off of the option has run.
