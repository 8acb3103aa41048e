Flow bring-up on a generated top
================================

Before the top level was wired, we brought the layout flow up on a generated
top that had the real port list, the 14 SRAM wrappers at their real instance
paths and about 91,000 cells of registered multiply-accumulate lanes (9,566
flip-flops, 0.79 mm\ :sup:`2` of cells). The generator and its netlist stayed
in the build folder and are not part of the project. Its logic is not the
design's, so its slack says nothing about the RTL; the runs served to find
faults of the flow and of its checks, and each fault below was mended in the
scripts before the first run of the real RTL.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - clk_sample WNS ns
     - TNS ns
     - hclk WNS ns
     - hold ns
   * - ``trial-1``
     - first placement
     - -2.088
     - -346.1
     - 0.342
     - 0.055
   * - ``trial-2``
     - 0.75 ns slew limit on the design, macro placer's blockages removed
     - -0.918
     - -115.7
     - 0.555
     - 0.100

Faults found and mended
-----------------------

The floorplan check and the sign-off early run found these, each of which
the check reported as a FAIL or the flow stopped on:

- The scan stitch hook ran inside a procedure of the flow, so its table of
  clock domains was local and the rule "no chain ends on a synchronizer's
  first stage" saw no domains. Chain 0 ended on
  ``u_status_sync.stage1[7]``. The table is now global, and the source of a
  flop's data is traced through buffers and inverters.
- The scan ports were stitched after the flow had buffered the other ports,
  so they had no buffer. The stitch now puts a buffer between each scan port
  and its chain, and joins the new cells to the supplies (the check first
  reported 128 unconnected supply pins).
- Pins placed at the die edge stood half outside the die (x from -0.4 to
  0.4 um); they are now moved onto the boundary.
- ``set_max_transition`` on the SRAM address pins is refused by the timer,
  which takes a limit only on the design, ports and clocks. The SDC now sets
  0.75 ns on the whole design. That also cut the worst slack from -2.09 to
  -0.92 ns, since long nets got buffers earlier.
- The macro placer soft-blocks every macro with its halo and some strips
  beside them, among them the west strip beside ``u_fft.u_delay1_lower``
  (0.04 mm\ :sup:`2` where the resampler belongs). A hook now removes them;
  the west strip's placeable area went from 0.151 to 0.190 mm\ :sup:`2`.
- The check's chain tracer counted an inverter on a flop's output as part of
  the chain, and crashed on ``bufinv`` cells, whose output is Y; a crash of
  the check ends with a non-zero exit and counts as a failure.

The check was seen failing on damaged databases later, on ``place-5``.

Not checked here: routing, drop, and the figures of the real design.
