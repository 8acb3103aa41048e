fp-a-8: measured adjustments on met3 and met4 only
==================================================

``fp-a-5`` showed that offering the router more of met1 and met2 makes it
load them where the pins need them. The access model gives met3 a share of
0.07 for the stacked vias and met4 none, so this run keeps 0.5 and 0.35 on
met1 and met2 and sets met3 to 0.10 and met4 to 0.05, on the placement of
``fp-a-6`` (the same file), so that the adjustments alone differ.

.. list-table::
   :header-rows: 1

   * -
     - ``fp-a-6``, 0.5 / 0.35 / 0.15 / 0.15
     - ``fp-a-8``, 0.5 / 0.35 / 0.10 / 0.05
   * - first route: tracks over 115%, edges short
     - 4,476, 1
     - 4,967, 0
   * - after repair: tracks over 115%, edges short
     - 6,168, 5
     - 6,243, 1
   * - router's resource met3 / met4
     - 395,557 / 388,490
     - 404,610 / 432,616
   * - demand on met4 after repair
     - 125,902
     - 127,082
   * - setup WNS clk_sample, slow corner
     - -2.477 ns (70 endpoints)
     - -1.049 ns (24 endpoints)
   * - hold WNS clk_sample / hclk, fast corner
     - +0.097 / +0.172 ns
     - +0.094 / +0.174 ns

The router took little of the met4 it was offered (1% more wire there), the
tracks over 115% stayed within 1%, and the short edges fell from 5 to 1. The
``u_unpack`` path that ``fp-a-6`` read at -2.477 ns reads -0.207 ns here,
and the worst are a twiddle product in ``u_ifft_b`` (-1.049 ns), one path
from ``u_reorder`` to ``u_unpack`` (-1.002 ns) and the estimator's
accumulators to its solver (-0.961 ns, 17 endpoints). The router
rated it as a die that may close or stay open, depending on the technology.
This is the
configuration that attempt A ends with, and the flow keeps these
adjustments. Overflow over the adjusted capacity after the repair, 7,856
tracks horizontal and 13,081 vertical (not comparable with runs at other
adjustments):

.. code-block:: text

           west      W  gW-W2     W2  gW2-M      M   gM-E      E   east
    C4        0     61      4      1      0      0      0      0      0
    R4        0      0   1933      1   1358     53      0      0      0
    C3        0   1459      3      0      3    149      4      4      0
    R3        0      0      2      1    180     12   2189    158      0
    C2        2     10     23      2     61   1407    375    430     29
    R2        3      4    932      7   1514     77   2105     17   2605
    C1      133   3400      3      6      1     12      4      1      0
    R1        8      0      1      0      0      0      1      0      0
    C0        8    181      0      0      0      0      0      0      0

.. image:: fp_a_8_overflow.png

The layout is that of ``fp-a-6``, and so are the floorplan check and the
static drop. Nothing after global routing was run.
