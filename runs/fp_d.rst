fp-d-1 to fp-d-8: the south band, units by script and the designed clock structure
===================================================================================

``make final`` with the layout options of release 1.1 at the working commits
between ``1cf3242`` and the landing of the options, each in a build folder
of its own. The grid, the outline, the netlist and the constraints are those
of ``route-7``. The runs ask whether the banded floorplan (``FLOORPLAN =
banded``), the unit regions (``UNIT_PLACEMENT = script``) and the designed
clock structure (``CLOCK_STRUCTURE = designed``) together close as well as
release 1.0's layout, and whether the antenna stage then passes at every
macro pin.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan, units
     - global-route overflow tracks
     - setup at global routing ns
     - after routing: setup ns, slew misses
     - after the ECO stage: setup ns, slew misses
   * - ``route-7`` (release 1.0, stock tree)
     - edge, free
     - 15,196
     - -1.309
     - -0.035, 1
     - +0.042, 0
   * - ``fp-d-1``
     - banded, free
     - not kept
     - -0.504
     - -0.083, 82
     - -0.479 (stopped)
   * - ``fp-d-2``
     - banded, first regions
     - 10,723
     - -0.022
     - +0.073, 73
     - -0.924 (stopped)
   * - ``fp-d-3``
     - as ``fp-d-2``, setup repair after the slew repair
     - 10,723
     - -0.022
     - +0.073, 73
     - -0.205, 39 (stopped)
   * - ``fp-d-4``
     - edge, first regions
     - 12,785
     - -0.656
     - -0.008, 28
     - +0.109, 15
   * - ``fp-d-5``
     - banded, free
     - 31,607
     - -1.402
     - -1.305, 129
     - -0.166, 20 (stopped)
   * - ``fp-d-6``
     - banded, second regions
     - 15,426
     - -0.750
     - +0.021, 67
     - +0.063, 2
   * - ``fp-d-7``
     - as ``fp-d-6``, the slew repair repeated
     - 15,426
     - -0.750
     - +0.021, 67
     - +0.063, 0

Setup is the flow's own figure at the slow corner on the place and route
tool's extraction, which reads about 60 ps below sign-off's. Slew misses
count pins over the slew or load limit. ``fp-d-1`` shared its build folder
with a rebuild of the placement that started while its ECO stage ran, so
only its figures up to the ECO stage's first line count.

Cause and fix
-------------

Every run with the designed structure came out of detailed routing with 28
to 129 pins over the slew limit, against one for the stock tree. They are
two-pin nets of 1.6 to 2.1 mm whose ends stand a few hundred um apart: in
``fp-d-4`` a net from (829, 1,387) to (829, 1,131) um in the gap between
columns W and W2 left the gap, ran east through the W2 slot to x = 1,399 and
came back. The gaps carry the delay lines' buses round the macro ends, and the
structure's ribs and stops stand in them too. The global route's overflow
beside row R3 in that gap was 1,148 tracks in ``fp-d-4`` and 2,390 in
``fp-d-2``, against 270 in ``route-7``.

The ECO stage's slew repair buffers without regard to timing. In ``fp-d-2``
it put a ``clkbuf_1`` into the reset tree, whose recovery path to
``u_fft.u_stage1.position[8]`` then missed by 0.924 ns. The stage now
repairs setup on the changed wires when the slew repair leaves it below what
the stage found (``fp-d-3``: -0.923 to -0.205 ns), and repeats the pair up to
three times while pins stay over the limit (``fp-d-7``: 67 to 5, then 2,
then none).

The first regions (``fp-d-2``, ``fp-d-4``) gave the estimator three quarters
of the W2 slot, so the FFT tail spilled into the gap between W and W2. The
second regions give the combiner the east part of the E2 slot and the
estimator the rest of it, which leaves the FFT tail 311 um of the W2 slot.
With no regions at all, the banded floorplan and the designed structure
overflowed by 31,607 tracks (``fp-d-5``), twice ``fp-d-6``.

The antenna stage passed with no violation in ``fp-d-6`` and ``fp-d-7``:
every pin of row R1's write faces now has rows in front of it, and the
stage found nothing to mend. In ``clk-12`` the same structure on the edge
floorplan left ``u_fft.u_delay5/din0[2]`` at 585.87 against 400. The
designed structure puts no cell in the band, because its lanes run only
where a free span is wider than 10 um, and the band has 8.8 um of rows below
the halos of row R1.

Sign-off's timing and electrical checks on the ``fp-d-6`` layout (``signoff
run --only timing,electrical``) read setup +0.135 ns in func at ss and hold
+0.095 ns at ff. They failed on two pins of a slew repair buffer, at 0.791
and 0.788 ns against 0.75, which ``fp-d-7`` mends. The flow's final timing
on OpenROAD's extraction read +0.134 ns.

The respin on the ``fp-d-7`` base stopped on five pins at 0.80 ns against
0.75: the status bit's NAND took ``u_sample_registers._136_``, the output of
a ``nor2b_2``, through 96 um of new wire. A base net with a NOR-type driver
now takes at most 70 um of new wire (the NOR's share of the 150 um that any
base net takes) before a repeater.

A second placement draw
-----------------------

``fp-d-8`` is ``fp-d-7``'s flow at commit ``96f8b79`` with the placer's
seed 2 (``PLACEMENT_DRAW=2``, 7 threads), taken to global routing. The units
kept their slots as in the default draw:

.. list-table::
   :header-rows: 1

   * - figure
     - ``fp-d-7`` (seed 1)
     - ``fp-d-8`` (seed 2)
   * - resampler, combiner, estimator, output FIFO inside their areas
     - 99.8%, 99.7%, 99.9%, 99.7%
     - 99.9%, 99.9%, 99.7%, 99.7%
   * - start utilization
     - 57.3%
     - 57.3%
   * - setup at placement ns
     - -1.647
     - -0.912
   * - setup after the clock structure ns
     - +0.378
     - +0.274
   * - global routing
     - 15,426 tracks of overflow, 14 gcell edges short; setup -0.750 ns
     - stopped after the repair of the placement's global route: 3% of the
       die over what detailed routing can fill, up to 270% near (855.6,
       1,131.6) um, 2,120 tracks over 115% and 239 gcell edges short; no
       setup figure

The second draw does not route. Its congestion sits at the south mouth of
the gap between columns W and W2 beside row R3, where ``fp-d-2`` and
``fp-d-4`` crowded too, and where the clock structure's lane crossing at
(827.3, 1,020.7) um puts a stop and a tap in front of the gap's buses. The
default draw routes with the same regions, so the layout of release 1.1
stands, but the margin of that gap mouth is small, and a change that moves
cells there should be judged at global routing first. Whether the tap at
that crossing or the FFT tail's cells take the room was not measured.

What was not run
----------------

The clocks check, spares check, the whole sign-off and the respin sign-off
were not run on these layouts. ``fp-d-1`` to ``fp-d-5`` are not kept.
