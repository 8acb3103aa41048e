equal-1 to equal-8: a clock structure of equal depth, built by our own script
==============================================================================

The designed structure of release 1.1 reaches its taps through as many
trunk stops as lie between a tap and the hub, so its taps arrive 2.0 to
4.1 ns after the pin before balancing, and 859 ``clkbuf_2`` delay cells then
pad the early ones (``clk-9``, ``clk-13``). These runs tried a structure
in which every tap lies at the same depth below a head cell by construction,
with cells sized from their loads and no cell added for delay above the taps
(``CLOCK_STRUCTURE=equal_depth``, ``flow/clock_equal_depth.tcl`` and
``flow/clock_plan.py``).

The plan groups the registers of each root (the clock pin and each clock
gate's output) into taps, and builds nodes of up to four loads above them
until every item of a root stands at one depth. A clock gate is an item of
its parent root, one stage high above its own tree, so the gated and free
registers of a clock meet the head through the same number of stages. The
head is fed by a trunk from the pin. The tree builder then builds a tree
below each tap, and a sizing pass resizes the structure's cells towards the
registers' mean arrival. Each run took the default placement of the banded
floorplan (commit ``68bf5b0`` with the script as it stood, 6 threads) to the
tree step. The figures are read after the tree step with placement
parasitics at the slow corner, over every register and macro clock pin.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``clk_sample`` registers, min to max ns
     - mean ns
   * - ``equal-1``
     - ``clkbuf`` cells at every stage, 110 registers a tap
     - 3.9 to 7.7 (the tree builder: 3.76 ns apart)
     - 6.08
   * - ``equal-2``
     - inverters where the polarity allows, a gate drives at most two
       loads, 64 registers a tap, sizing towards the clock's mean from the
       head down
     - 3.87 to 6.58
     - 4.69
   * - ``equal-3``
     - a gate drives one node beside it; no sizing
     - 3.50 to 7.64
     - 4.59
   * - ``equal-4``
     - below the top, loads of one node lie within 500 um, a lone item gets
       a repeater 400 um towards the clock's middle; sizing from the deepest
       parents up, towards the median of siblings
     - 3.61 to 5.35
     - 4.39
   * - ``equal-5``
     - taps of at most 64 registers within 300 um; nodes within 400 um;
       sizing from the head down towards the parent's mean
     - 3.59 to 5.15
     - 4.27
   * - ``equal-6``
     - taps of at most 128 registers within 450 um, nodes within 600 um,
       repeaters every 500 um
     - 3.31 to 4.57
     - 4.15
   * - ``equal-7``
     - ``equal-6`` with six loads a node
     - 3.06 to 4.96
     - 4.10
   * - ``equal-8``
     - ``equal-6``, every tap a buffer, a tap may take a clock delay buffer
       (``clkdlybuf4s``) in place of its ``clkbuf``, two sizing passes
     - 3.48 to 4.91
     - 4.43

The same figures for the clock networks at the same stage, read with
OpenSTA's report_power at 10% input activity (a comparison only; sign-off's
power figures come from ``make clock-figures-layout``):

.. list-table::
   :header-rows: 1

   * - layout after the tree step
     - ``clk_sample`` registers, 1st to 99th percentile ns
     - clock network mW
   * - release 1.1's structure (``CLOCK_STRUCTURE=designed``)
     - 3.74 to 4.06 (3.73 to 4.07 min to max)
     - 44.5
   * - the tree builder alone (``CLOCK_STRUCTURE=stock``)
     - 4.23 to 4.28 (4.21 to 4.34 min to max)
     - 32.3
   * - ``equal-5``
     - 3.69 to 4.83
     - 45.8
   * - ``equal-6``
     - 3.67 to 4.52
     - 44.3
   * - ``equal-8``
     - 3.89 to 4.82
     - 43.3

Why it falls short
------------------

- Equal depth does not give equal delay. A stage's delay follows its load,
  and the loads differ by a factor of ten between a node that joins four
  taps 100 um apart and one whose loads lie 1,000 um apart. In ``equal-1`` a
  ``clkbuf_16`` took 0.34 to 0.91 ns depending on its load, and a size-4
  gate driving 0.33 pF took 1.5 ns (``equal-2``).
- The free registers of ``clk_sample`` (2,189, the spare flops among them)
  lie all over the die, while each gated root lies in its unit. Joined by
  count alone, the free root's lower nodes spanned the die and its taps came
  2 ns after the gated ones (``equal-3``). Joining only near neighbours
  (``equal-4`` onwards) took that to under 1 ns, at the cost of 138 to 245
  repeaters.
- The tree builder builds nothing below a tap of one to three registers
  (the spare flops), so those taps come 0.1 to 0.2 ns early, and below a
  tap whose registers spread over 2,000 um it built a tree 1 ns slower.
- Sizing has a range of 0.1 to 0.3 ns a stage. It narrowed the spread by
  0.1 to 0.4 ns, but the offsets between whole roots are larger, and the
  pass leaves the clock gates at their synthesized size.
- The clock network draws as much as release 1.1's: the structure adds
  600 to 1,200 cells above the taps, and the taps of few registers cost a
  cell each.

The best spread reached, about 0.85 ns between the 1st and 99th percentile
(``equal-6``), is six times the tree builder's own, which reaches every
register of ``clk_sample`` within 0.14 ns on the same placement and draws
27% less. ``equal-8`` was taken to the final layout (blockages of 60 um at the gap
ends, 4 threads) and measured with ``make clock-figures``: its clock
networks drew 38.9 mW (release 1.1: 37.2) and the block 242.5 mW, and
``clk_sample``'s skew over all pins was 1.506 ns at ss and 0.574 ns at ff,
``hclk``'s 0.904 and 0.349 ns. After the ECO stage the flow read setup
+0.042 ns and hold +0.058 ns with 20 slew or capacitance misses left.

What was not run
----------------

``equal-1`` to ``equal-7`` were not taken past the tree step, and no
sign-off check ran on any of these runs. The power figures of this record are estimates
at the tree step and are not comparable with sign-off's.
