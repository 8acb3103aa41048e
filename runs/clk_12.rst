clk-12: the designed clock structure on the adopted grid
========================================================

``make eco CLOCK_STRUCTURE=designed THREADS=8`` and then ``make final`` at
commit ``d539f3f``, in a build folder of its own, on the grid of ``route-7``.
The runs ``clk-0`` to ``clk-11`` were all made on the first cut. This one
asks whether the structure of ``flow/clock_tree.tcl`` serves the adopted
grid as it stands. The script found its lanes by query and needed no change::

    clock_tree: lanes at x = 62.2, 827.3, 1367.1, 1906.9, 2655.0 and y = 496.3, 1020.7, 1545.1, 2035.5
    clock_tree: clk_sample enters at (22.2, 471.6), hub at (1367.1, 1020.7)
    clock_tree: hclk enters at (489.7, 2041.4), hub at (827.3, 1545.1)
    clock_tree: 304 trunk cells, 273 taps
    clock_tree: clk_sample round 3, taps 3.594 to 4.008 ns, target 3.694 ns
    clock_tree: 2847 cells of the clock structure kept from repair

.. list-table::
   :header-rows: 1

   * - figure (flow's own timing)
     - stock tree (``route-7``)
     - designed (``clk-12``)
   * - setup WNS / TNS at global routing ns
     - -1.309 / -2.387 (2 endpoints)
     - -1.012 / -6.650 (16 endpoints)
   * - setup WNS after the ECO stage ns
     - +0.042
     - +0.198
   * - hold WNS after the ECO stage ns
     - +0.100
     - +0.103
   * - router violations, slew or load misses after the ECO stage
     - 0, 0
     - 0, 0
   * - antenna stage
     - passes
     - fails: one net left

The antenna stage stopped. ``net18491`` into ``u_fft.u_delay5.u_macro/din0[2]``
read 2,652.27 against 400 on met4, and the stage's buffer found no free site
near that pin, which lies on the write face towards the south die edge, so
legalization moved it 147 um away and the wire it left still read 585.87::

    antenna: antenna_buffer42532 on net18491 at (844.56, 38.08) um for u_fft.u_delay5.u_macro/din0[2], 157.43 um from the aimed point
    antenna: antenna_net36522 at u_fft.u_delay5.u_macro/din0[2] on met4, side area ratio 585.87 against 400.00

The pin lies on the south face of ``u_fft.u_delay5``, whose bottom edge
stands at y = 24.2 um, 2.4 um above the core's, so no row lies below the
pin. Its driver stands west of the macro at (840.9, 225.8) um, and any wire
to the pin runs along the south face. Whether that wire's met4 run passes
depends on how the router takes it, and with the stock tree it did. A fix
needs rows or a free site at such faces, or a layer change on the run to the
pin, which are floorplan or routing changes.

A second try added a diode beside any macro pin's buffer that landed more
than 20 um from its aimed point (``signoff_antenna_2`` at (843.64, 38.08) um).
OpenROAD's check gave the same 585.87 against 400 and did not credit it, so
that change was not kept.

The designed structure gave 156 ps more setup slack than the stock tree at
the same stage on this grid. It is not adopted here: the antenna stage needs
a second way to mend a pin with no free site beside it (a diode there, or a
buffer on the route's own path), and adopting it changes the base layout
that both revisions' sign-off runs and the respin's ECO have judged. The
clocks check, sign-off and the respin were not run on this layout.
