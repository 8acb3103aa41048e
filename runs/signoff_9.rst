signoff-9: make signoff with the balanced clock option, stopped at the antenna stage
====================================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8 CLOCK_STRUCTURE=balanced
GAP_MOUTH_DEPTH=45`` ran in a fresh clone of commit ``be3f113`` under the
work folder, with an empty build folder. The flow reached the antenna stage
in 13 minutes and stopped there, so no sign-off check ran and the respin was
not built.

The flow on the way
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup ns (func, ss)
     - hold ns (ff)
     - notes
   * - after the tree
     - +0.296
     - +0.165
     - 22 gates placed at their registers; 9 clock cells left in mouths by
       legalizing, 0 after moving them with the rest locked; 2,146 clock
       cells firm and dont_touch
   * - global routing
     - +0.078
     - +0.085
     -
   * - detailed routing
     - +0.157
     - +0.057
     - 0 router violations
   * - ECO stage
     - +0.057
     - +0.055; shift +0.123
     - 2 slew or capacitance misses left after three rounds

Why it stopped
--------------

The antenna check after the ECO stage found two pins of
``u_fft.u_delay5.u_macro`` over the limit on met4: ``din0[3]`` at 3,873.20
and ``din0[24]`` at 3,524.40 against 400. The stage puts a buffer before
such a pin in the first row below the macro's halo. There is no row there:
the floorplan database has rows under row R1 only in the strips and gaps
(for example at y = 5.44 um: 20.24-103.96, 807.76-847.32, 1,347.34-1,386.90,
1,886.92-1,926.48 and 2,630.28-2,679.96 um), though the rows of the first
floorplan step run the whole width. The tap step cuts them below the R1
macros. So the buffer for ``din0[3]`` landed 159.29 um from the aimed point,
at (841.34, 29.92) um in the gap W-W2, and its pin still read 429.60 against
400::

    antenna_net36193 u_fft.u_delay5.u_macro/din0[3] met4 Side_area 429.60 400.00

Release 1.1's build shows the same rows, so the three rows in front of every
write face of R1, which the banded floorplan was meant to give (finding F6),
do not exist in its layout either. Release 1.1 passed because its antenna
check found nothing to mend. This is finding H10 of the design review, and
it is open.

Gap mouths
----------

On the ECO stage's database ``flow/check_clock_mouths.tcl`` found 17 of 18
items passing: every cell of the tree stood outside the mouths, but
``antload62``, a buffer that the router's antenna repair had put on a clock
net, stood in the south mouth of gap E2-E.

Figures taken past the stage
----------------------------

To measure the layout, the clone's build was taken on by hand past the
antenna stage with the one violation left (the stage's database and DEF
moved into place), then ``make clock-figures``. These figures are not
signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-9``'s layout
     - ``fp-e-2``
     - target
   * - clock network at ss mW (``clk_sample``, ``hclk``)
     - 27.83 (25.15, 2.68)
     - 28.11 (25.70, 2.41)
     - 27.1 at most
   * - block at ss mW
     - 230.8
     - 230.9
     - 228.5 at most
   * - ``clk_sample`` skew, all pins, ss / ff ns
     - 0.372 / 0.172
     - 0.497 / 0.198
     - 0.565 / 0.276 at most
   * - ``hclk`` skew, all pins, ss / ff ns
     - 0.444 / 0.140
     - 0.227 / 0.123
     - 0.250 / 0.120 at most
   * - mean arrival at ss, ``clk_sample`` / ``hclk`` ns
     - 4.213 / 4.345
     - 4.241 / 3.647
     -
   * - cells of the clock networks (``clk_sample``, ``hclk``)
     - 1,831, 320
     - 1,989, 235
     -
   * - largest difference in cell count between two registers' paths
     - 6, 1
     - 5, 0
     -

Moving the clock gates to their registers took ``clk_sample``'s skew at ss
from 0.497 to 0.372 ns and its network from 25.70 to 25.15 mW, which equals
release 1.0's stock tree (25.10 mW). ``hclk`` went the other way: its tree
grew from 235 to 320 cells and its skew at ss from 0.227 to 0.444 ns. Its
287 registers are 164 round the AHB pins in C4 and single spare flops all
over the die, and with the mouths closed its far branches took longer
routes; which of its branches is late was not measured.

What was not run
----------------

No check of ``signoff run`` ran on this layout, and the respin was not
built. The ECO stage's two slew or capacitance misses would have met
sign-off's electrical check.
