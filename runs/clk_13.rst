clk-13: the designed clock structure against the stock trees
=============================================================

``make clock-figures-layout`` on the final layout of ``fp-d-7`` (commit
``96f8b79`` with ``FLOORPLAN=banded UNIT_PLACEMENT=script
CLOCK_STRUCTURE=designed``, 8 threads), and the same script on ``route-7``
(release 1.0, the tree builder's own trees). Each figure is read with one
corner loaded, on OpenROAD's extraction with the kit's calibre rules (max at
ss, min at ff). The activity is the one that sign-off's power check simulated
for the sustained workload on each layout (``signoff run --only power``),
and the clock figures' power equals that check's (228.5 and 241.1 mW at
ss). Slack is sign-off's own, from ``signoff run --only timing,electrical``
on each layout (``signoff-6`` for ``route-7``).

Insertion delay and skew
------------------------

"All" counts every register and macro clock pin, and the port registers are
those on paths to and from ports, which sign-off's clocks check judges.

.. list-table::
   :header-rows: 1

   * - clock, pins, corner
     - stock: min, mean, max ns
     - stock: skew ns
     - designed: min, mean, max ns
     - designed: skew ns
   * - ``clk_sample``, all, ss
     - 3.921, 4.020, 4.562
     - 0.640
     - 3.691, 3.932, 4.257
     - 0.565
   * - ``clk_sample``, port registers, ss
     - 3.932, 4.093, 4.257
     - 0.325
     - 3.832, 4.017, 4.155
     - 0.323
   * - ``hclk``, all, ss
     - 3.887, 4.035, 4.137
     - 0.250
     - 3.041, 3.173, 3.551
     - 0.509
   * - ``hclk``, port registers, ss
     - 4.013, 4.052, 4.137
     - 0.124
     - 3.137, 3.151, 3.322
     - 0.184
   * - ``clk_sample``, all, ff
     - 1.440, 1.518, 1.674
     - 0.234
     - 1.384, 1.519, 1.660
     - 0.276
   * - ``clk_sample``, port registers, ff
     - 1.468, 1.530, 1.586
     - 0.117
     - 1.462, 1.587, 1.644
     - 0.182
   * - ``hclk``, all, ff
     - 1.411, 1.482, 1.531
     - 0.120
     - 1.153, 1.237, 1.443
     - 0.290
   * - ``hclk``, port registers, ff
     - 1.471, 1.493, 1.528
     - 0.057
     - 1.204, 1.218, 1.309
     - 0.105

Power, cells and slack
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - stock (``route-7``)
     - designed (``fp-d-7``)
   * - clock network at ss, tree cells with their wires, mW
     - 27.08 (``clk_sample`` 25.10, ``hclk`` 1.99)
     - 37.23 (``clk_sample`` 34.80, ``hclk`` 2.43)
   * - of which the clock wires' switching, mW
     - 11.02
     - 10.56
   * - total power at ss, mW
     - 228.5
     - 241.1
   * - cells of the clock networks (``clk_sample``, ``hclk``)
     - 1,851, 152
     - 2,698, 270
   * - cells on a register's clock path, fewest and most (``clk_sample``)
     - 13 and 18
     - 11 and 18
   * - largest difference in cell count between two registers' paths
       (``clk_sample``, ``hclk``)
     - 5, 0
     - 7, 4
   * - most cells on one of two registers' paths and not the other's
     - 27, 18
     - 28, 22
   * - the tree builder's warning on paths that differ in cells
     - 20 cells
     - none (its trees under the taps are 0 to 3 cells deep)
   * - setup at ss, func, sign-off ns
     - +0.100
     - +0.135
   * - hold at ff, sign-off ns
     - +0.060
     - +0.095

Our script counts every cell on the path from the clock pin to a register's
clock pin, and reads 5 where the tree builder's warning says 20 for the stock
tree; the warning does not say how it counts, so both are given.

Where the designed structure is worse, and why
-----------------------------------------------

- Power, 10.2 mW more in the clock network and 12.6 mW more in all. The
  structure has 2,698 cells on ``clk_sample`` against 1,851: the trunk's
  ``clkinv_16`` stops and the ``clkbuf_16`` taps, whose internal power
  alone is 12.8 mW against 6.1, and 859 ``clkbuf_2`` delay cells that bring
  the early taps up to the 95% target. The wires switch about the same.
- Skew of ``hclk``, 0.509 ns against 0.250 at ss: its taps span 3.036 to
  3.391 ns after the delay rounds (target 3.130 ns), and the rounds only pad
  early taps in steps of about 0.2 ns, while the stock tree balances every
  sink. ``hclk``'s worst setup slack is +3.15 ns (the flow's figure after the ECO
  stage) and sign-off's port checks pass, so the skew costs nothing there. The same rounds leave ``clk_sample``'s
  skew at ff 42 ps above the stock tree's.
- Skew of the port registers at ff, 0.182 and 0.105 ns against 0.117 and
  0.057: sign-off's clocks check passes them (16 of 16).

The structure takes 0.09 ns off ``clk_sample``'s mean insertion at ss and
0.86 ns off ``hclk``'s, and gives 35 ps more setup and hold slack at
sign-off.
