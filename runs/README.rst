Runs
====

Each run up to ``place-5`` went from synthesis to placement with ``make place``,
and ``route-1`` on to the GDS. Slack of the placement runs is
at placement, before the clock tree and timing repair, with ideal clocks,
scan flops, clock gates, 5% OCV and the uncertainties of
``constraints/func.sdc``: setup at the slow corner (ss, 1.60 V, 100 C), hold
at the fast one. Cell area counts the standard cells at placement, taps and
placement buffers included, without the 3.42 mm\ :sup:`2` of macros. Global placement ended at a density
overflow of 0.099 to 0.100 in every run. The routed runs give their slack with
propagated clocks on extracted wires, and their cell area after routing.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS clk_sample / hclk ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - cell area mm\ :sup:`2`
   * - ``trial-1``, ``trial-2`` (`flow_trial.rst <flow_trial.rst>`__)
     - generated top, not the design
     - placement
     - -2.088 / 0.342, then -0.918 / 0.555
     - -346.1, then -115.7
     - 0.055, then 0.100
     - not routed
     - not routed
     - not kept
   * - ``synth-first``, ``synth-width-2`` (`synth_width.rst <synth_width.rst>`__)
     - commits ``ddd33a7`` and ``59ae065``
     - synthesis
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - not placed
   * - ``place-1`` (`place_1.rst <place_1.rst>`__)
     - first whole RTL, W = 16
     - placement
     - -1.950 / 2.992
     - -272.8
     - 0.056
     - not routed
     - not routed
     - 1.131
   * - ``place-2`` (`place_2.rst <place_2.rst>`__)
     - as ``place-1``
     - placement
     - -2.223 / 3.145
     - -246.0
     - 0.073
     - not routed
     - not routed
     - 1.110
   * - ``place-3`` (`place_3.rst <place_3.rst>`__)
     - estimator and combiner under rework, W = 16
     - placement
     - -0.907 / 3.410
     - -35.3
     - 0.058
     - not routed
     - not routed
     - 1.107
   * - ``place-4`` (`place_4.rst <place_4.rst>`__)
     - W = 14, before the timing restructure
     - placement
     - -0.913 / 3.261
     - -20.0
     - 0.058
     - not routed
     - not routed
     - 0.979
   * - ``place-5`` (`place_5.rst <place_5.rst>`__)
     - commit ``d2f18fa``, W = 16
     - placement
     - -0.121 / 2.963
     - -0.27
     - 0.089
     - not routed
     - not routed
     - 1.075
   * - ``route-1`` (`route_1.rst <route_1.rst>`__)
     - commit ``41cbbaf``, W = 16, with the spare pool
     - detailed routing, filler cells, GDS
     - -0.460 / 1.452 (-1.708 over all path groups)
     - -4.99 (-345.1 over all path groups)
     - 0.092
     - 6 gcell edges over their free tracks
     - 0
     - 1.153
   * - ``route-2`` (`route_2.rst <route_2.rst>`__)
     - commit ``25e79fc``, W = 16
     - detailed routing, ECO round, filler cells, GDS
     - 0.056 / 1.969 (-0.095 / 1.969 before the ECO round)
     - 0 (-0.251 before the ECO round)
     - 0.114
     - 4 gcell edges over their free tracks
     - 0
     - 1.154
   * - ``route-3``, judged by ``signoff-1`` (`signoff_1.rst <signoff_1.rst>`__)
     - commit ``f0b0427``, W = 16, route-1 scripts
     - GDS, whole sign-off run
     - flow: -0.481 / 2.632; sign-off: -0.637 (func, ss)
     - -1.68 (flow)
     - flow +0.119; sign-off func +0.097, shift -0.764
     - not recorded
     - 0 (router and KLayout DRC)
     - 1.134 (sign-off)
   * - ``route-4``
     - commit ``ac69e5b``, W = 16, route-2 settings and the scan port fix
     - detailed routing, ECO round, GDS
     - -0.001 / 1.977 (-0.080 before the ECO round)
     - -0.001
     - 0.112
     - not recorded
     - 0
     - not recorded
   * - ``outline-1`` (`outline_1.rst <outline_1.rst>`__)
     - commit ``a1eb693``, outline at 57.8%
     - global routing, stopped on congestion
     - +0.414 / 2.977 after the clock tree
     - 0 after the clock tree
     - 0.166 after the clock tree
     - 6,635 tracks over 115%, 78 gcell edges short
     - not routed
     - not recorded
   * - ``outline-2`` (`outline_2.rst <outline_2.rst>`__)
     - as ``outline-1``, gaps 70 um, channels 80.26 um
     - global routing, stopped on congestion
     - +0.339 / 3.389 after the clock tree
     - 0 after the clock tree
     - not recorded
     - 13,739 tracks over 115%, 2,523 gcell edges short
     - not routed
     - not recorded
   * - ``outline-3`` (`outline_3.rst <outline_3.rst>`__)
     - as ``outline-1``, outline at 57.7% with the first cut's channels
     - global routing, stopped on congestion
     - +0.298 after the clock tree
     - 0 after the clock tree
     - 0.165 after the clock tree
     - 12,454 tracks over 115%, 2,039 gcell edges short
     - not routed
     - not recorded
   * - ``fp-b-1``, ``fp-b-2`` (`fp_b_1.rst <fp_b_1.rst>`__)
     - commit ``d571c41``, outline of ``outline-1``; ``fp-b-2`` with the plan's orientations
     - global routing, stopped on congestion
     - not reached
     - not reached
     - not reached
     - 13,325 and 11,202 tracks over 115%, 3,994 and 3,782 gcell edges short
     - not routed
     - not recorded
   * - ``fp-b-3`` (`fp_b_3.rst <fp_b_3.rst>`__)
     - every unit in a region by columns, placement without timing (not kept)
     - global routing, stopped on congestion
     - not reached
     - not reached
     - not reached
     - 36,314 tracks over 115%, 18,434 gcell edges short
     - not routed
     - not recorded
   * - ``fp-b-4`` (`fp_b_4.rst <fp_b_4.rst>`__)
     - estimator region, column E reordered; stage-1 upper delay in N
     - global routing
     - -0.840 / 2.479 at global route
     - -15.789
     - 0.112
     - 6,089 tracks over 115%, 81 gcell edges short
     - not routed
     - 1.143
   * - ``fp-b-5``, ``fp-b-6`` (`fp_b_5.rst <fp_b_5.rst>`__, `fp_b_6.rst <fp_b_6.rst>`__)
     - four and three unit regions
     - global routing, stopped on congestion
     - not reached
     - not reached
     - not reached
     - 11,204 and 18,631 tracks over 115%, 2,127 and 9,648 gcell edges short
     - not routed
     - not recorded
   * - ``fp-b-7`` (`fp_b_7.rst <fp_b_7.rst>`__)
     - commit ``30ef6c7``
     - global routing
     - -0.082 / 2.929 at global route; reset recovery -0.193
     - -3.488
     - 0.071
     - 2,352 tracks over 115%, no gcell edge short
     - not routed
     - 1.125
   * - ``fp-b-8`` (`fp_b_8.rst <fp_b_8.rst>`__)
     - as ``fp-b-7``, placement seed 2
     - global routing
     - -0.272 / 2.598 at global route
     - -0.957
     - 0.100
     - under the warning level (20,314 summed over gcells)
     - not routed
     - 1.138
   * - ``fp-b-9`` (`fp_b_9.rst <fp_b_9.rst>`__)
     - east pins inside C2 beside column E
     - global routing, stopped on congestion after repair
     - not reported
     - not reported
     - not reported
     - 6,038 tracks over 115%, 583 gcell edges short
     - not routed
     - not recorded
   * - ``fp-b-10`` (`fp_b_10.rst <fp_b_10.rst>`__)
     - as ``fp-b-9`` with a region for IFFT B (not kept)
     - global routing, stopped on congestion
     - not reached
     - not reached
     - not reached
     - 29,839 tracks over 115%, 14,558 gcell edges short
     - not routed
     - not recorded
   * - ``fp-b-11`` (`fp_b_11.rst <fp_b_11.rst>`__)
     - as ``fp-b-9``, placement seed 2
     - global routing
     - -2.165 / 2.022 at global route
     - -15.611
     - -0.260
     - 2,364 tracks over 115%, 1 gcell edge short
     - not routed
     - 1.137
   * - ``fp-b-12`` (`fp_b_12.rst <fp_b_12.rst>`__)
     - as ``fp-b-9`` with spectrum B mirrored (not kept)
     - global routing, stopped on congestion after repair
     - not reported
     - not reported
     - not reported
     - 7,724 tracks over 115%, 1,047 gcell edges short
     - not routed
     - not recorded
   * - ``fp-b-13`` (`fp_b_13.rst <fp_b_13.rst>`__)
     - as ``fp-b-9`` with a region for IFFT B
     - global routing
     - -2.660 / 3.422 at global route
     - -105.183
     - 0.036
     - 4,389 tracks over 115%, 4 gcell edges short
     - not routed
     - 1.145
   * - ``fp-b-14`` (`fp_b_13.rst <fp_b_13.rst>`__)
     - as ``fp-b-13``, placement seed 2
     - global routing
     - -1.410 / 3.212 at global route
     - -7.967
     - 0.069
     - 2,641 tracks over 115%, 5 gcell edges short
     - not routed
     - 1.141
   * - ``fp-b-15`` (`fp_b_15.rst <fp_b_15.rst>`__)
     - as ``fp-b-13``, placement seed 3
     - global routing, stopped on congestion
     - not reached
     - not reached
     - not reached
     - 12,332 tracks over 115%, 2,282 gcell edges short
     - not routed
     - not recorded
   * - ``fp-b-16`` (`fp_b_16.rst <fp_b_16.rst>`__)
     - commit ``88dcf60``, both IFFTs held
     - global routing
     - -1.813 / 3.291 at global route
     - -47.343
     - 0.063
     - 1,968 tracks over 115%, 4 gcell edges short
     - not routed
     - 1.142
   * - ``fp-b-17`` (`fp_b_16.rst <fp_b_16.rst>`__)
     - as ``fp-b-16``, placement seed 3
     - global routing
     - -0.314 / 3.327 at global route
     - -0.358
     - 0.100
     - 1,783 tracks over 115%, 1 gcell edge short
     - not routed
     - 1.136
   * - ``fp-b-18`` (`fp_b_16.rst <fp_b_16.rst>`__)
     - as ``fp-b-16``, placement seed 2
     - global routing
     - -1.446 / 2.906 at global route
     - -12.806
     - 0.067
     - 1,718 tracks over 115%, 1 gcell edge short
     - not routed
     - 1.140
   * - ``fp-a-0`` (`fp_a_0.rst <fp_a_0.rst>`__)
     - commit ``edacc76``, first cut
     - global routing
     - -3.532 / 1.908
     - -5.079
     - 0.040
     - 4,322 tracks over 115%, 3 gcell edges short
     - not routed
     - not recorded
   * - ``fp-a-1`` (`fp_a_1.rst <fp_a_1.rst>`__)
     - outline 2,720.5 x 2,052, thinned straps
     - global routing
     - -1.116 / 2.800
     - not recorded
     - 0.061
     - 4,272 tracks over 115%, 15 gcell edges short
     - not routed
     - not recorded
   * - ``fp-a-2`` (`fp_a_2.rst <fp_a_2.rst>`__)
     - as ``fp-a-1``, other channel and gap widths
     - global routing, stopped on congestion
     - not reached
     - not reached
     - not reached
     - 13,015 tracks over 115%, 837 gcell edges short
     - not routed
     - not recorded
   * - ``fp-a-3`` (`fp_a_3.rst <fp_a_3.rst>`__)
     - as ``fp-a-1``, straps over the slots only
     - global routing
     - -1.930 / 2.624
     - not recorded
     - 0.101
     - 5,618 tracks over 115%, 2 gcell edges short
     - not routed
     - not recorded
   * - ``fp-a-4`` (`fp_a_4.rst <fp_a_4.rst>`__)
     - as ``fp-a-3``, full supply grid
     - global routing, stopped on congestion
     - not reached
     - not reached
     - not reached
     - 7,242 tracks over 115%, 399 gcell edges short
     - not routed
     - not recorded
   * - ``fp-a-5`` (`fp_a_5.rst <fp_a_5.rst>`__)
     - as ``fp-a-3``, measured layer adjustments
     - global routing
     - -1.274 (clk_sample)
     - not recorded
     - not recorded
     - 6,340 tracks over 115%, 1 gcell edge short
     - not routed
     - not recorded
   * - ``fp-a-6`` (`fp_a_6.rst <fp_a_6.rst>`__)
     - as ``fp-a-3``, strap pair in each column middle
     - global routing
     - -2.477 / 2.271
     - not recorded
     - 0.097
     - 6,168 tracks over 115%, 5 gcell edges short
     - not routed
     - not recorded
   * - ``fp-a-7`` (`fp_a_7.rst <fp_a_7.rst>`__)
     - as ``fp-a-6``, placement seed 2
     - global routing
     - -2.526 / 2.898
     - not recorded
     - 0.003
     - 6,656 tracks over 115%, 9 gcell edges short
     - not routed
     - not recorded
   * - ``fp-a-8`` (`fp_a_8.rst <fp_a_8.rst>`__)
     - as ``fp-a-6``, met3 and met4 adjustments 0.10 and 0.05
     - global routing
     - -1.049 (clk_sample)
     - not recorded
     - 0.094
     - 6,243 tracks over 115%, 1 gcell edge short
     - not routed
     - not recorded
   * - ``fp-c-1`` (`fp_c_1.rst <fp_c_1.rst>`__)
     - outline 2,700 x 2,068, free slots side by side in R2
     - global routing
     - -1.489
     - not recorded
     - 0.103
     - 20,599 tracks over the adjusted capacity, 0 gcell edges short
     - not routed
     - not recorded
   * - ``fp-c-2`` (`fp_c_2.rst <fp_c_2.rst>`__)
     - as ``fp-c-1``, free slots W2-R2 and E2-R3 (adopted)
     - global routing
     - -0.174, recovery -0.971
     - not recorded
     - 0.073
     - 11,198 tracks over the adjusted capacity, 0 gcell edges short
     - not routed
     - not recorded
   * - ``fp-c-3``, ``fp-c-4`` (`fp_c_3.rst <fp_c_3.rst>`__)
     - as ``fp-c-2``, gap E2-E 90 um, then west strip 124 um
     - global routing
     - +0.236, then -2.371
     - not recorded
     - 0.035, then 0.061
     - 16,208, then 14,055 tracks over the adjusted capacity, 0 gcell edges short
     - not routed
     - not recorded
   * - ``fp-c-5``, ``fp-c-8`` (`fp_c_5.rst <fp_c_5.rst>`__)
     - as ``fp-c-2``, placement seeds 2 and 3
     - global routing
     - -1.305, recovery -2.139, then -0.929, recovery -0.780
     - not recorded
     - 0.101, then 0.100
     - 16,177 (2 gcell edges short), then 11,825 (0) tracks over the adjusted capacity, region sums
     - not routed
     - not recorded
   * - ``fp-c-6``, ``fp-c-7`` (`fp_c_5.rst <fp_c_5.rst>`__)
     - as ``fp-c-2``, region for the combiner, seeds 1 and 2
     - global routing
     - -1.359, then +0.108
     - not recorded
     - 0.090, then -0.070
     - 10,614 (9 gcell edges short), then 13,233 (12) tracks over the adjusted capacity, region sums
     - not routed
     - not recorded
   * - ``int-1``, judged by ``so-int-1`` (no record yet)
     - commit ``52d27fb``, the ``fp-c-2`` grid on the later flow, without the respin register and the reset synchronizer placement
     - ECO stage, antenna stage, GDS; partial sign-off
     - flow: 0.242 / 2.763, recovery 0.098; sign-off: 0.036
     - 0
     - flow 0.114; sign-off 0.099
     - 12,751 tracks over the adjusted capacity, 0 gcell edges short
     - 0 (router)
     - 1.110 (sign-off)
   * - ``antenna-1`` (`antenna_1.rst <antenna_1.rst>`__)
     - copies of the ``route-5`` class layouts, antenna stage of commit ``454c9b4``
     - antenna stage after the ECO stage
     - unchanged by the stage
     - unchanged
     - unchanged
     - not recorded
     - 0 (router); net8676 1,890.80 to 101.20 against 400
     - not recorded
   * - ``respin-rtl-1`` (`respin_rtl.rst <respin_rtl.rst>`__)
     - respin patches on RTL freeze ``eb414bd``, run at ``f88f0bc``
     - synthesis, six gates added to the base netlist, equivalence
     - not placed (synthesis: met with 0.15 ns to spare)
     - not placed
     - not placed
     - not routed
     - not routed
     - not placed (83,620 cells)
   * - ``respin-bench-1`` (`respin_bench.rst <respin_bench.rst>`__)
     - patched RTL, commit ``be17f37``
     - simulation, 12 of 12 runs pass
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - not placed
   * - ``handoff-1`` (`handoff_1.rst <handoff_1.rst>`__)
     - commit ``edacc76``, the ``route-5`` layout rebuilt
     - GDS, hand-off views, sign-off timing groups
     - sign-off: -0.103 (func, ss), as ``signoff-3``
     - not recorded
     - sign-off -0.013
     - not recorded
     - not recorded
     - not recorded
   * - ``route-7``, judged by ``signoff-4`` (`route_7.rst <route_7.rst>`__, `signoff_4.rst <signoff_4.rst>`__)
     - commit ``c65e035``, attempt C's grid at the locked outline
     - GDS; whole sign-off of the base revision, SIGNOFF PASS
     - flow: +0.042 / +2.553; sign-off: +0.100 (func, ss)
     - 0
     - flow +0.100; sign-off +0.060 (shift, ff)
     - 0 gcell edges short
     - 0 (router and sign-off)
     - 1.110 (sign-off)
   * - ``respin-eco-5`` (`respin_eco.rst <respin_eco.rst>`__)
     - commit ``bb21086``, respin patches on the ``route-7`` base
     - metal-only ECO on the spare cells, final stage, GDS
     - flow: +0.058, unchanged by the ECO
     - 0
     - flow +0.098, unchanged
     - not recorded
     - 0 (router)
     - 0 cells added, moved or resized
   * - ``signoff-5`` (`signoff_5.rst <signoff_5.rst>`__)
     - commit ``bb21086``, layout of ``respin-eco-5``
     - whole sign-off of the respin, SIGNOFF PASS
     - sign-off: +0.100 (func, ss)
     - 0
     - sign-off +0.063 (shift, ff)
     - not recorded
     - 0 (sign-off)
     - 1.110 (sign-off)
   * - ``signoff-6``, release run (`signoff_6.rst <signoff_6.rst>`__)
     - commit ``8bc2c2f`` (release 1.0), fresh clone, empty build folder
     - ``make signoff``: both revisions, SIGNOFF PASS, every own check passes
     - sign-off: +0.100 (func, ss) in both; flow reading +0.099
     - 0
     - sign-off +0.060 (base), +0.063 (respin), shift, ff
     - not recorded
     - 0 (sign-off)
     - 1.110 (sign-off)
   * - ``clk-12`` (`clk_12.rst <clk_12.rst>`__)
     - commit ``d539f3f``, ``CLOCK_STRUCTURE=designed`` on the ``route-7`` grid
     - ECO stage; the antenna stage stopped on one macro pin net
     - flow: +0.198 / +2.347 after the ECO stage
     - 0
     - flow +0.103
     - not recorded
     - 0 (router)
     - not recorded
   * - ``demand-1`` (`demand_1.rst <demand_1.rst>`__)
     - the placement and layout of ``route-7`` (release 1.0), ``flow/wire_demand.py`` with the adopted grid's regions
     - wire demand of the grid from the placed and routed DEFs, no stage run
     - as ``route-7``, not rerun
     - not rerun
     - not rerun
     - ``route-7``'s global route: 7,141 horizontal and 7,193 vertical tracks over capacity, 325 of them in C4 over column W
     - not rerun
     - not rerun
   * - ``fp-d-1`` to ``fp-d-5`` (`fp_d.rst <fp_d.rst>`__)
     - working commits after ``1cf3242``, ``CLOCK_STRUCTURE=designed`` with the banded or edge floorplan and the first unit regions or none
     - ECO stage; stopped there on setup, or left 15 to 39 slew misses
     - flow: -0.924 to +0.109 after the ECO stage
     - see the record
     - flow +0.075 to +0.089
     - 10,723 to 31,607 tracks at global routing
     - 0 (router)
     - not recorded
   * - ``fp-d-6``, ``fp-d-7`` (`fp_d.rst <fp_d.rst>`__)
     - working commits, then ``96f8b79``: ``FLOORPLAN=banded UNIT_PLACEMENT=script CLOCK_STRUCTURE=designed``
     - GDS, with the respin; antenna stage with nothing to mend
     - flow: +0.063 / +3.152 after the ECO stage; OpenROAD's extraction +0.134; sign-off (timing and electrical only) +0.135
     - 0
     - sign-off +0.095
     - 15,426 tracks at global routing
     - 0 (router)
     - not recorded
   * - ``fp-d-8`` (`fp_d.rst <fp_d.rst>`__)
     - commit ``96f8b79``, options of ``fp-d-7`` with the placer's seed 2
     - global routing, stopped on congestion
     - flow: -0.912 at placement, +0.274 after the clock structure
     - not reached
     - not reached
     - 2,120 tracks over 115%, 239 gcell edges short
     - not routed
     - not recorded
   * - ``clk-13`` (`clk_13.rst <clk_13.rst>`__)
     - the final layouts of ``fp-d-7`` (designed structure) and ``route-7`` (stock trees), ``make clock-figures-layout``
     - clock figures at ss and ff, no stage run
     - sign-off: +0.135 against +0.100 (func, ss)
     - not rerun
     - sign-off +0.095 against +0.060
     - not rerun
     - not rerun
     - not rerun
   * - ``signoff-7`` (`signoff_7.rst <signoff_7.rst>`__)
     - commit ``36bf633``, fresh clone, ``FLOORPLAN=banded UNIT_PLACEMENT=script CLOCK_STRUCTURE=designed RESPIN_WEAK_CAP=0.09``
     - ``make signoff``: both revisions, SIGNOFF PASS, every own check passes
     - sign-off: +0.136 (func, ss) in both; flow reading +0.135
     - 0
     - sign-off +0.095 (base), +0.025 (respin, shift, ff)
     - as ``fp-d-7``
     - 0 (sign-off)
     - 1.152 (sign-off)
   * - ``signoff-8``, release run (`signoff_8.rst <signoff_8.rst>`__)
     - commit ``edbdd67`` (release 1.1), fresh clone, empty build folder
     - ``make signoff``: both revisions, SIGNOFF PASS (lock not applicable in that folder; passed alone), every own check passes
     - sign-off: +0.136 (func, ss) in both; flow reading +0.135
     - 0
     - sign-off +0.095 (base), +0.025 (respin, shift, ff)
     - as ``fp-d-7``
     - 0 (sign-off)
     - 1.152 (sign-off)
   * - ``handoff-5`` (`handoff_5.rst <handoff_5.rst>`__)
     - the build folder of ``signoff-7``, release 1.1 options
     - ``make handoff handoff-notes``: both revisions' views, no stage rebuilt
     - as ``signoff-7``
     - as ``signoff-7``
     - as ``signoff-7``
     - as ``fp-d-7``
     - as ``signoff-7``
     - as ``signoff-7``
   * - ``mouth-1`` (`mouth_1.rst <mouth_1.rst>`__)
     - commit ``68bf5b0``, ``fp-d-8`` and the default draw rebuilt to the tree step
     - tree step; cells and pins in the south mouth of gap W-W2 counted
     - not read
     - not read
     - not read
     - 326 and 334 tracks in the 50 um tiles of the mouth (``fp-d-8``)
     - not routed
     - not recorded
   * - ``equal-1`` to ``equal-8`` (`equal_depth.rst <equal_depth.rst>`__)
     - working states of ``be3f113``, ``CLOCK_STRUCTURE=equal_depth``
     - tree step; ``equal-8`` to the GDS
     - ``equal-8``, flow: +0.042 after the ECO stage
     - 0
     - ``equal-8``, flow +0.058
     - not read
     - 0 (router)
     - not recorded
   * - ``fp-e-1`` to ``fp-e-9`` (`fp_e.rst <fp_e.rst>`__)
     - working states of ``be3f113``, then ``814be58`` and ``d08f887``, ``CLOCK_STRUCTURE=balanced``, blockages 60 or 45 um, from ``fp-e-7`` ``BAND_ROWS=kept``
     - ``fp-e-2`` and ``fp-e-7`` to the GDS, ``fp-e-7`` with a partial sign-off; ``fp-e-3``, ``fp-e-4``, ``fp-e-6`` and ``fp-e-8`` (second draw) to detailed routing
     - sign-off: ``fp-e-7`` +0.199, ``fp-e-9`` +0.043 (func, ss); ``fp-e-6``: +0.235 after detailed routing
     - 0
     - sign-off: ``fp-e-7`` +0.032 (shift, ff), ``fp-e-9`` +0.103
     - ``fp-e-6`` routed with 0 gcell edges over their tracks
     - 0 (router)
     - not recorded
   * - ``signoff-9`` (`signoff_9.rst <signoff_9.rst>`__)
     - commit ``be3f113``, fresh clone, ``CLOCK_STRUCTURE=balanced GAP_MOUTH_DEPTH=45``
     - ``make signoff``: stopped at the antenna stage (one macro pin at 429.60 against 400)
     - flow: +0.057 after the ECO stage
     - 0
     - flow +0.055; shift +0.123
     - not read
     - 0 (router)
     - not recorded
   * - ``fp-f-0`` to ``fp-f-10``, ``respin-f-1``, ``respin-f-9`` (`fp_f.rst <fp_f.rst>`__)
     - ``d08f887`` rebuilt, then commits ``3adf15c`` to ``202ecca`` and working states, the balanced option; ``fp-f-2`` and ``fp-f-10`` second draw
     - GDS; ``fp-f-1``, ``fp-f-3`` to ``fp-f-5``, ``fp-f-8`` and ``fp-f-9`` with a partial sign-off; ``fp-f-6`` and ``fp-f-7`` stopped at the ECO stage
     - sign-off: ``fp-f-1`` +0.256, ``fp-f-3`` -0.030 (recovery), ``fp-f-9`` +0.126 (func, ss)
     - 0
     - sign-off: ``fp-f-1`` +0.103, ``fp-f-9`` +0.089
     - ``fp-f-1`` 14,243 and ``fp-f-2`` 11,832 tracks, 0 gcell edges short of tracks
     - 0 (router)
     - not recorded
   * - ``signoff-10`` (`signoff_10.rst <signoff_10.rst>`__)
     - commit ``8edd534`` (release 1.2), fresh clone beside the locked testbench
     - ``make signoff``: SIGNOFF PASS for both revisions, lock check applied
     - sign-off: +0.126 (base), +0.124 (respin)
     - 0
     - sign-off: +0.089 in both
     - not read
     - 0
     - 1.121
   * - ``g125-survey``, ``g125-place-0`` (`g125_survey.rst <g125_survey.rst>`__)
     - release 1.2's routed base at 8.0 ns; then the respin's RTL synthesized for 8.0 ns
     - timing only; placement
     - -0.967 (routed base, recovery); -1.302 at placement
     - not kept
     - not read
     - not routed
     - not routed
     - 0.870 (synthesis)
   * - ``g125-final-0`` to ``g125-final-6``, ``g125-func-1``, ``g125-func-2`` (`g125_final.rst <g125_final.rst>`__)
     - the grade's RTL as it stood, ``g125-final-2`` commit ``9f13c9b``; ``g125-final-3`` with the FFT's tail in a region (``9283bd1``), ``g125-final-4`` with three more RTL changes, ``g125-final-5`` with the ECO stage routing again, ``g125-final-6`` without the release flops; the func runs are sign-off's function checks
     - detailed routing; ECO stage stopped (0, 1) or failed on shorts (2, 5); global routing failed on congestion (3, 4, 6); sign-off's bench failed (func-1), mutants 25 of 30 (func-2)
     - ``g125-final-2``: -0.419 after detailed routing, -2.418 at global routing
     - ``g125-final-2``: -11.0
     - ``g125-final-2``: +0.095 (flow, ff)
     - ``g125-final-2``: 19,683 tracks, 1 gcell edge short
     - not read after the ECO stage
     - 0.909 (synthesis)
   * - ``g125-tw32`` (`g125_twiddle32.rst <g125_twiddle32.rst>`__)
     - the grade's RTL of ``9f13c9b`` with twiddle 32 rebuilt, on a branch that did not land
     - placement; global routing failed on congestion
     - placement: twiddle 32 above +1.0 ns; ``u_unpack`` -0.381
     - not kept
     - not read
     - 35,185 to 59,470 tracks (failed)
     - not routed
     - about 0.945 (synthesis)
   * - ``fp-g-1`` to ``fp-g-11`` (`fp_g.rst <fp_g.rst>`__)
     - commits ``fd3df03`` to ``2e0a7d3``, release 1.2's settings; ``fp-g-2``, ``fp-g-3`` and ``fp-g-5`` second draw, ``fp-g-5`` with an uncommitted region for the FFT's tail
     - ``fp-g-2`` and ``fp-g-3`` stopped in the ECO stage; ``fp-g-4`` GDS, its DEF as ``signoff-10``'s; ``fp-g-5`` GDS with the ECO bound at 50 um; ``fp-g-6`` (the tail's region committed, both draws) stopped in the ECO stage's placement check; ``fp-g-7`` and ``fp-g-9`` (second draw, 8 threads, two and up to six routing passes) stopped on router shorts; ``fp-g-8`` (default, 8 threads) GDS, release 1.2's DEF; ``fp-g-10`` (second draw, the ECO stage's length limits and room making) stopped in the ECO stage at -0.344 with 15 slew misses and no router violation; ``fp-g-11`` (the same with gap W-W2 beside R3 clear) GDS
     - flow, func ss: ``fp-g-2`` -0.060 after routing and -1.799 after the ECO stage's slew repair; ``fp-g-4`` +0.123 and ``fp-g-5`` +0.279 (final timing); ``fp-g-11`` -0.912 at global routing, +0.137 after routing, +0.155 after the ECO stage
     - ``fp-g-2`` -0.117 after routing
     - flow, ff: ``fp-g-2`` +0.089; ``fp-g-4`` +0.089 and ``fp-g-5`` +0.023 (final timing)
     - ``fp-g-2`` 11,829 tracks, 1,816 of them in gap W-W2 beside R3 after repair
     - ``fp-g-2`` 126 (router, when stopped); ``fp-g-4`` and ``fp-g-5`` 0 (router)
     - not recorded
   * - ``signoff-11`` (`signoff_11.rst <signoff_11.rst>`__)
     - commit ``faa620a`` (release 1.3), fresh clone beside the locked testbench
     - ``make signoff``: SIGNOFF PASS for the base and the respin, lock check applied; the grade failed global routing and stood listed
     - sign-off: +0.126 (base), +0.124 (respin)
     - 0
     - sign-off: +0.089 in both
     - not read
     - 0
     - 1.121
   * - ``g125-pdn-1``, ``g125-gap-1`` to ``g125-gap-3`` (`g125_gap.rst <g125_gap.rst>`__)
     - commits ``faa620a`` to ``9afeedb``: met4 straps at 54.28 or 108.56 um, gap W-W2 beside R3 without rows, then the ECO stage's length limits and room making; both draws of ``-gap-2`` and ``-gap-3``
     - ``-pdn-1`` failed global routing; the rest routed globally; ``-gap-2`` stopped in the ECO stage; ``-gap-3`` GDS
     - flow, func ss: ``-gap-3`` -0.024 at global routing, +0.008 after detailed routing, +0.091 after the ECO stage, -0.082 at final timing (``scan_en`` into a clock gate, held constant in sign-off's func mode); ``-gap-2`` -0.303 after detailed routing
     - ``-gap-3`` 0 after detailed routing
     - flow: ``-gap-3`` +0.079 (func), +0.032 (shift) after the ECO stage; final timing -0.023 (shift, ff, ``u_registers.u_sticky_sync``)
     - ``-gap-3`` 11,682 tracks, 566 gcell edges short; seed 2 19,732, 122
     - 0 (router)
     - 1.186 (``-gap-3``, spares' count)
   * - ``g125-shift-1``, ``g125-shift-2``, ``g125-tap-1``, ``g125-tap-2`` (`g125_shift.rst <g125_shift.rst>`__)
     - commits ``847e896`` to ``67e56c5``: the grade's settings of ``g125-gap-3``, then the shift-mode crossing margin, junction taps in the floorplan (``-tap-1``) or taps in the ECO stage (``-tap-2``)
     - ``-shift-1``, ``-shift-2`` and ``-tap-2`` GDS with sign-off's layout checks; ``-tap-1`` stopped in the ECO stage
     - sign-off: +0.216 (func, ss) on ``-shift-1`` to ``-tap-2``; ``-tap-1`` flow -0.262 after the ECO stage
     - 0
     - sign-off: ``-shift-1`` -0.023 (shift, ff, ``u_registers.u_sticky_sync.stage1[2]``), ``-shift-2`` and ``-tap-2`` +0.052
     - ``-tap-2`` as ``g125-gap-3``; ``-tap-1`` 10,468 tracks, 488 gcell edges short
     - 0 (router); sign-off's placement failed one tap distance on ``-shift-2`` and passed on ``-tap-2``
     - 1.186
   * - ``signoff-12`` (`signoff_12.rst <signoff_12.rst>`__)
     - commit ``b8e667d``, fresh clone beside the locked testbench
     - ``make signoff``: SIGNOFF PASS for the base and the respin; the grade SIGNOFF FAIL on sign-off's rtl check (896 registers of its dot products regrouped by synthesis), mutants open
     - sign-off: +0.126 (base), +0.124 (respin), +0.216 (grade)
     - 0
     - sign-off: +0.089 (base, respin), +0.052 (grade)
     - not read
     - 0
     - 1.121 (base), 1.186 (grade)
   * - ``signoff-13`` (`signoff_13.rst <signoff_13.rst>`__)
     - commit ``b212a22`` (release 1.3), fresh clone beside the locked testbench
     - ``make signoff``: SIGNOFF PASS for the base and the respin, SIGNOFF OPEN for the grade (mutants listed), lock check applied; exit 0
     - sign-off: +0.126 (base), +0.124 (respin), +0.216 (grade)
     - 0
     - sign-off: +0.089 (base, respin), +0.052 (grade)
     - not read
     - 0
     - 1.121 (base), 1.186 (grade)
   * - ``enable-1`` (`enable_1.rst <enable_1.rst>`__)
     - commits ``792ce38`` to ``f119980``: the enable synchronizer without reset; the base laid out afresh with release 1.2's settings, the shift-mode ECO step's slew limit of 0.68 ns, the respin on the new base
     - GDS; the respin's metal-only layout
     - flow +0.251 before the ECO stage (nothing to mend); sign-off +0.323 (func, ss)
     - 0
     - flow: shift -0.010 before, +0.100 after the shift-mode step; sign-off +0.086 (ff)
     - not read
     - 0 (router); sign-off's electrical check failed 2 pins at 0.789 ns before the slew limit, passed after
     - 1.112
   * - ``signoff-14`` (`signoff_14.rst <signoff_14.rst>`__)
     - commit ``f119980`` (release 1.4), fresh clone beside the locked testbench
     - ``make signoff``: SIGNOFF PASS for the base and the respin, SIGNOFF OPEN for the grade (mutants listed), lock check applied; exit 0
     - sign-off: +0.323 (base, respin), +0.216 (grade)
     - 0
     - sign-off: +0.086 (base, respin), +0.052 (grade)
     - not read
     - 0
     - 1.112 (base), 1.186 (grade)
   * - ``g125-enable-1``, ``g125-enable-2`` (`g125_enable.rst <g125_enable.rst>`__)
     - commits ``792ce38`` (laid out afresh) and ``da6c155`` to ``f119980`` (release 1.3's layout, the enable synchronizer taken out of reset by a metal ECO)
     - ``-1`` stopped in the ECO stage; ``-2`` GDS
     - ``-1`` flow -0.837 after detailed routing; ``-2`` as release 1.3 (+0.091 after the ECO stage)
     - 0
     - ``-2`` flow +0.079 (func), final timing +0.053 (shift, ff)
     - ``-1`` 17,743 tracks in the ECO stage's global routes
     - ``-2`` 0 (router)
     - 1.186 (``-2``)
   * - ``unreset-1`` (`unreset_1.rst <unreset_1.rst>`__)
     - commit ``a4c8dc8``: release 1.2's base layout, the enable synchronizer taken out of reset by a metal ECO; the respin on it
     - GDS; the respin's metal-only layout; clock figures
     - flow +0.153 after the ECO stage; sign-off +0.126 (func, ss)
     - 0
     - flow +0.106 after the shift-mode step; sign-off +0.089 (ff)
     - not read
     - 0 (router)
     - 1.121

The fp-a and fp-c runs stop at global routing and give their slack there,
setup at the slow corner and hold at the fast one. Attempt A's runs give the
router's tracks over 115% of what detailed routing can fill and the gcell edges
short of free tracks after the repair of the global-route stage. Attempt C's
runs stayed below the share of the die at which the router reports that
figure, so they give the overflow over the adjusted capacity at the end. The
record of ``fp-c-2`` compares the two. ``int-1`` is the ``fp-c-2`` grid built to the GDS, and ``so-int-1``
ran sign-off's placement, macros, antenna, electrical, slack, clocks, routing
and goals checks on it. Its electrical check failed only because a pending
slew row no longer had a miss to cover, and its goals check had no bench
figure. The grid, power, drop, DRC, LVS and the other checks were not run.

The clock runs ``clk-0`` to ``clk-11`` start from one placed database (the
first cut, commit ``edacc76``) and replace only the tree step and what
follows it. Insertion delay is the mean at the registers at the slow corner,
and skew the spread between the earliest and the latest, both after the tree
step with placement parasitics (``flow/check_clocks.tcl``). Slack is after the
tree step, and after global routing where that was run.

.. list-table::
   :header-rows: 1

   * - run
     - clock structure
     - ``clk_sample`` insertion / skew ns
     - setup, hold after the tree ns
     - setup WNS / TNS, hold after global routing ns
   * - ``clk-0`` (`clk_0.rst <clk_0.rst>`__)
     - stock tree
     - 4.007 / 0.085
     - +0.304, +0.166
     - -3.532 / -5.188, +0.040
   * - ``clk-1`` (`clk_1.rst <clk_1.rst>`__)
     - trunk, hub, fishbones, taps; repair free to change it
     - 4.466 / 2.873
     - -0.656, +0.089
     - not run
   * - ``clk-2`` (`clk_2.rst <clk_2.rst>`__)
     - as ``clk-1``, kept from repair
     - 3.934 / 1.569
     - +0.238, +0.166
     - -1.695 / -12.579, +0.008
   * - ``clk-3`` (`clk_3.rst <clk_3.rst>`__)
     - gates left in place
     - 5.521 / 4.114
     - -1.091, +0.090
     - not run
   * - ``clk-4`` (`clk_4.rst <clk_4.rst>`__)
     - port taps, split stops
     - 4.107 / 1.321
     - +0.241, +0.166
     - not run
   * - ``clk-5`` (`clk_5.rst <clk_5.rst>`__)
     - sliced taps, fixed target
     - 3.937 / 1.328
     - +0.251, +0.166
     - not run
   * - ``clk-6`` (`clk_6.rst <clk_6.rst>`__)
     - one inverter for each run at a stop
     - 3.610 / 1.170
     - +0.247, +0.166
     - not run
   * - ``clk-7`` (`clk_7.rst <clk_7.rst>`__)
     - macro pins on taps of their own
     - 3.664 / 0.388
     - +0.285, +0.162
     - -0.994 / -71.342, +0.023
   * - ``clk-8`` (`clk_8.rst <clk_8.rst>`__)
     - 97% target, tighter skew limit below the taps
     - 3.774 / 0.341
     - +0.262, +0.166
     - not run
   * - ``clk-9`` (`clk_9.rst <clk_9.rst>`__)
     - every buffer and inverter followed, 95% target
     - 3.761 / 0.354
     - +0.238, +0.166
     - -1.360 / -9.349, +0.064
   * - ``clk-10`` (`clk_10.rst <clk_10.rst>`__)
     - delay steps of 0.165 ns
     - 3.831 / 0.446
     - +0.198, +0.166
     - not run
   * - ``clk-11`` (`clk_11.rst <clk_11.rst>`__)
     - early taps one size smaller
     - 3.759 / 0.394
     - +0.328, +0.166
     - not run

The aims for placement are a worst slack of -0.45 ns on ``clk_sample`` and
-1.0 ns on ``hclk``. ``place-5`` meets both. The picture of ``place-5``
(`place_5.png <place_5.png>`__) shows the macros in red and the cells in grey.

The ``fp-b`` runs lay out the outline of ``outline-1`` (2,720.5 x 2,052 um,
57.8% at the start) and stop at global routing. Their slack is the flow's at
global route, after its repair, and their cell area is that of the global
route's database without the macros.

``route-5`` and ``signoff-3`` (`signoff_3.rst <signoff_3.rst>`__): commit
``ea7d6cf``, ``make signoff`` from an empty build folder. The flow's own
figures after the ECO stage: setup +0.074 ns, hold +0.052 ns, 0 slew misses,
0 router violations, start utilization 50.9%. Sign-off's: setup -0.103 ns
(3 endpoints), hold -0.013 ns (1 endpoint), 17 slew pins, 1 antenna net,
DRC and LVS clean.

``antenna-study-1`` and ``antenna-1`` (`antenna_1.rst <antenna_1.rst>`__):
copies of the route-stage and ECO-stage layouts of a main-line build of the
``route-5`` class. Sign-off's antenna check withholds the diffusion credit at
the 9 of 759 macro pin layers whose wire leaves the pin by a via inside the pin shape
with 40 nm of pad or less outside it. The antenna stage (commit ``454c9b4``)
cleared net8676 from 1,890.80 to 101.20 against 400 on met4 with one diode
and a reroute, with setup, hold and router violations unchanged.

``respin-eco-1`` to ``respin-eco-3`` (`respin_eco.rst <respin_eco.rst>`__)
tried the respin's ECO scripts on trial base databases. The made-up two-gate
change and the respin with its fade event registered passed (+1.808 and
+1.113 ns setup through the new cells, 0 cells moved or added, 0 router
violations, no layer below li1 changed). The respin patches as they stand
missed setup by 1.586 ns on the status bit's path, which crosses about 3 mm
from the estimator to the register block.

``route-7`` (`route_7.rst <route_7.rst>`__) and ``signoff-4``
(`signoff_4.rst <signoff_4.rst>`__): attempt C's grid at the locked outline of
2,700 x 2,068 um with the flow of commit ``c65e035``, routed clean, flow
setup +0.042 ns and hold +0.100 ns after the ECO and antenna stages. The whole
sign-off of the base revision from a clean archive gave SIGNOFF PASS (29
checks), setup +0.100 ns, hold +0.060 ns, IR drop 0.35%, 0 DRC markers; the
own clocks check stopped on a fault of its own, fixed in ``f0f89d4`` and
passed by hand on the same database.

``respin-eco-4`` and ``respin-eco-5`` (`respin_eco.rst <respin_eco.rst>`__):
the respin on the ``route-7`` base. ``respin-eco-4`` stopped on 7 slew or
load misses, worst 1.49 ns at a size-0 driver of the base. ``respin-eco-5``
(commit ``bb21086``) leaves such drivers alone and routed with 0 misses, setup
and hold unchanged at +0.058 / +0.098 ns on the flow's extraction, 0 cells
moved, no layer below li1 changed and the layout equivalent to the patched RTL.

``signoff-5`` (`signoff_5.rst <signoff_5.rst>`__): the whole sign-off of the
respin on the layout of ``respin-eco-5`` gave SIGNOFF PASS (30 checks), with
the frozen table unchanged in all six items, 0 cells added, moved, removed
or resized, setup +0.100 ns, hold +0.063 ns, IR drop 0.35%, 0 DRC markers
and a clean LVS.

``clk-12`` (`clk_12.rst <clk_12.rst>`__): the designed clock structure on the
adopted grid gave 156 ps more setup slack than the stock tree after the ECO
stage, but the antenna stage could not mend a pin on a macro face that stands
on the core's edge, so it was not adopted.

``signoff-6`` (`signoff_6.rst <signoff_6.rst>`__) is the release run of
release 1.0: ``make signoff`` in a fresh clone of commit ``8bc2c2f`` built
both layouts byte for byte as ``route-7`` and ``respin-eco-5`` and gave
SIGNOFF PASS for both revisions, with every own check passing, in 77 minutes.

``signoff-7`` (`signoff_7.rst <signoff_7.rst>`__): ``make signoff`` with the
release 1.1 options on commit ``36bf633``, from a fresh clone, built the base
byte for byte as ``fp-d-7`` and gave SIGNOFF PASS for both revisions with
every own check passing: setup +0.136 ns at func ss in both, hold +0.095 ns
(base) and +0.025 ns (respin, shift mode, a new path through the respin's
spare gates), the antenna stage with nothing to mend, 0 DRC markers and a
clean LVS.

``signoff-8`` (`signoff_8.rst <signoff_8.rst>`__) is the release run of
release 1.1: ``make signoff`` in a fresh clone of commit ``edbdd67`` built
both layouts byte for byte as ``signoff-7`` and gave SIGNOFF PASS for both
revisions, with every own check passing, in 148 minutes.

``mouth-1`` (`mouth_1.rst <mouth_1.rst>`__): the second placement draw
stopped at the south mouth of gap W-W2 beside R3 because the FFT's twiddle
ROM took it (309 cells, 2,972 pins against 1,675 in the default draw); the
clock cells there were as many in both draws.

``equal-1`` to ``equal-8`` (`equal_depth.rst <equal_depth.rst>`__): a clock
tree of equal depth to every tap, sized from its loads, reached at best
0.85 ns between the 1st and 99th percentile of ``clk_sample``'s registers
after the tree step, against 0.14 ns for the tree builder's own tree, and
``equal-8``'s final layout drew 38.9 mW in its clock networks.

``fp-e-1`` to ``fp-e-9`` (`fp_e.rst <fp_e.rst>`__): the tree builder's tree
with the gap mouths kept free of clock cells. ``fp-e-2`` drew 28.1 mW in its
clock networks (37.2 in release 1.1), with ``clk_sample`` skew 0.497 ns and
``hclk`` 0.227 ns at ss; the second draw routed with blockages of 45 um
(``fp-e-6``). With the south band's rows put back (``fp-e-7``) the antenna
stage passed, and a partial sign-off read setup +0.199 ns and failed
electrical on one pin; on ``fp-e-9``, the option as committed, all nine
checks of the partial sign-off passed at setup +0.043 ns.

``signoff-9`` (`signoff_9.rst <signoff_9.rst>`__): ``make signoff`` with the
balanced option stopped at the antenna stage, because the south band has no
rows under row R1 (finding H10).

``fp-f-0`` to ``fp-f-10`` (`fp_f.rst <fp_f.rst>`__): the balanced option to
a whole sign-off. The ECO stage holds a setup target of 0.15 ns with that
option; the spare pool gives the band's rows a group every 200 um; the
sample reset's release gets a buffer tree of its own, which took its
recovery path from -0.030 to +0.126 ns at sign-off; and the shift-mode hold
repair mends the slew that its buffers can leave. On ``fp-f-9`` a partial
sign-off passed all nine checks it ran, and its clock network drew 27.20 mW.
The second draw routes in detail with no violation, but with release 1.2's
settings (``fp-f-10``) its ECO stage left router violations and stopped.

``signoff-10`` (`signoff_10.rst <signoff_10.rst>`__) is the release run of
release 1.2: ``make signoff`` in a fresh clone of commit ``8edd534`` beside
the locked copy of the testbench built the base byte for byte as ``fp-f-9``
and gave SIGNOFF PASS for both revisions, the lock check passing in both,
with every own check passing, in 85 minutes.

``g125-survey`` and ``g125-place-0`` (`g125_survey.rst <g125_survey.rst>`__):
the frozen design at the grade's 8.0 ns misses by about the 1.09 ns that the
period shrinks in every unit, with paths 20 to 38 cells deep.

``g125-final-0`` to ``g125-final-6`` (`g125_final.rst <g125_final.rst>`__):
the grade's RTL changes, the first attempt at 8.0 ns, took detailed routing
from -1.733 to -0.419 ns, but the ECO stage could not close the rest on the
grade's crowded wires and failed on router shorts. The second attempt, the
FFT's tail in a region of its own, and three more RTL changes each made
global routing fail: the grade starts at 62% on the base's outline and has
no room for more cell area or a denser W2 slot. The third, the ECO stage
routing again over what its repairs leave, did not clear the grade's shorts
(``g125-final-5``). Sign-off's bench then failed on the grade's release
flops, which were taken out, and without them the grade's global routing
fails too (``g125-final-6``), and with the gap mouths' blockages at 60 um
(``g125-mouth-60``).

``g125-tw32`` (`g125_twiddle32.rst <g125_twiddle32.rst>`__): a twiddle 32
with radix-4 digits and carry-save sums met 8.0 ns at placement, but its
36,000 um2 more made global routing fail, so it was not taken.

``fp-g-1`` to ``fp-g-9`` (`fp_g.rst <fp_g.rst>`__): the ECO stage's check of
how far legalizing moves its new cells, seen to fail on a buffer aimed into
an SRAM at a bound of 0 um. As first committed it stopped the default draw
on buffers of a step that the repair undid, and now it holds them to the
end of the round; the default draw then built release 1.2's DEF again. The
second draw still stops in the ECO stage: its slew repair's buffers stay where
they were put, but their nets go 2,000 um round ``u_fft.u_delay4``, because
the draw splits the FFT's tail round that macro and fills gap W-W2 beside R3
with ``u_fft.u_twiddle8``, and a repeater on the way round did not restore
the paths. Held in the W2 slot by a region of its own, which is not
committed, the tail let the second draw reach the GDS, but only with the
check's bound raised to 50 um and with one slew miss left (``fp-g-5``).
Committed, the region stopped both draws in the placement check, since the
full W2 slot made legalizing move buffers 31 to 42 um (``fp-g-6``), and it was
taken out again.

``ci-check-1`` (`ci_check_1.rst <ci_check_1.rst>`__): CI's test command in a
fresh clone passed in 30 minutes with the grade's flow listed, and showed
that the grade's scan shift check read the base's netlist (finding G3).

``signoff-11`` (`signoff_11.rst <signoff_11.rst>`__) is the release run of
release 1.3: ``make signoff`` in a fresh clone of commit ``faa620a`` beside
the locked testbench built the base byte for byte as release 1.2's and gave
SIGNOFF PASS for the base and the respin, with the grade failing global
routing and listed, in 92 minutes.

``g125-pdn-1`` and ``g125-gap-1`` to ``g125-gap-3`` (`g125_gap.rst
<g125_gap.rst>`__): the fourth attempt at the grade. The cells in gap W-W2
beside R3 had more nets than the gap's mouths have tracks, so that gap lost
its rows; with the met4 straps at four times the base's pitch as well, both
draws routed globally, and the default draw met 8.0 ns after detailed routing.
Holding the ECO stage's new wires to a length, and making room for a buffer
that legalizing took 43 um away, took it through the ECO stage to the GDS.

``g125-shift-1``, ``g125-shift-2``, ``g125-tap-1`` and ``g125-tap-2``
(`g125_shift.rst <g125_shift.rst>`__): sign-off's slack check failed the
grade on one shift-mode hold path from a sample register into the fabric's
synchronizer (-0.023 ns), which the shift-mode ECO step had read at
+0.032 ns, since its extraction reads the two clock trees' skew lighter than
sign-off's; a margin between the two clocks in that step's view took it to
+0.052 ns. Sign-off's placement check then failed a spare flop 18.86 um from a
tap where the south band's tap pattern meets the tap step's. Taps there from
the floorplan on moved the placement and the ECO stage ended at -0.262 ns;
taps put on free sites by the ECO stage, with no wire changed, passed it.

``fp-g-10`` and ``fp-g-11`` (`fp_g.rst <fp_g.rst>`__): the base's second
draw with the ECO stage's length limits and room making ends the ECO stage
without router shorts but at -0.344 ns with 15 slew misses; with gap W-W2
beside R3 clear of cells as well, it reaches the GDS at +0.155 ns with no
violation, which confirms the cause but is not release 1.2's floorplan.

``signoff-12`` (`signoff_12.rst <signoff_12.rst>`__): ``make signoff`` in a
fresh clone of ``b8e667d`` built all three layouts, the base byte for byte
as release 1.2's and the grade as ``g125-tap-2``. The base and the respin
passed; the grade passed every check but mutants (listed) and rtl, whose
misses all lie in the registers of the grade's dot products that synthesis
regroups, which the project's eqcheck proof of the same netlist passed.

``signoff-13`` (`signoff_13.rst <signoff_13.rst>`__) is the release run of
release 1.3: ``make signoff`` in a fresh clone of ``b212a22`` built the same
three layouts and gave SIGNOFF PASS for the base and the respin and SIGNOFF
OPEN for the grade, whose only miss is the listed mutants check, in 94
minutes.

``sample-reset-start`` (`sample_reset_start.rst <sample_reset_start.rst>`__):
a draft of the ``sample_reset`` case with its first sweep after the reset in
the first cycle after the domain leaves reset failed the base and respin
benches as it should on the RTL before the enable fix, and on the RTL after
it failed only the locked bench's 2,000 ns wait for STATUS to read 0, since
that frame holds the resent AVG_SHIFT for a sweep period. The case was not
kept, and the start is a listed missing test.

``enable-1`` (`enable_1.rst <enable_1.rst>`__): with the enable synchronizer
out of reset the base was laid out afresh with release 1.2's settings and
closed in the flow (+0.251 ns before the ECO stage). Sign-off failed two pins
at 0.789 ns on a shift-mode hold buffer's long net, which the ECO stage read
at 0.724 ns; a slew limit of 0.68 ns in that step's view mended it. The
respin on the new base needed each size-1 base driver's new wire counted
over all its branches, one net rebuilt from its flop, and a longer reach for
larger drivers.

``g125-enable-1`` and ``g125-enable-2`` (`g125_enable.rst <g125_enable.rst>`__):
laid out afresh, the grade came out of detailed routing at -0.837 ns and its
ECO stage did not converge; release 1.3's layout with the synchronizer's two
flops moved to a spare group's high tie on metal alone is proved equivalent
to the RTL and repeats release 1.3's figures.

``signoff-14`` (`signoff_14.rst <signoff_14.rst>`__) is the release run of
release 1.4: ``make signoff`` in a fresh clone of ``f119980`` built the new
base, the respin on it and the grade with its metal ECO, and gave SIGNOFF PASS
for the base and the respin and SIGNOFF OPEN for the grade, whose only miss
is the listed mutants check, in 124 minutes.

``unreset-1`` (`unreset_1.rst <unreset_1.rst>`__): release 1.2's base
layout, built from release 1.2's netlist through a synthesis patch, with the
enable synchronizer's two flops moved to a spare group's high tie on metal
alone. Its DEF differs from release 1.2's in three nets only, and its clock
network draws 27.201 mW and the block 230.068 mW, against release 1.4's
30.081 and 232.273 mW.
