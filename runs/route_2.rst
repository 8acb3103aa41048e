route-2: shallower clock trees and the first ECO round
======================================================

The flow ran at commit ``25e79fc`` (the RTL of ``eb414bd`` at SAMPLE_WIDTH
16, with scan_en cut from the hclk scan flops in the flow's constraints) from
synthesis to the GDS with ``make final``, followed by ``make clocks`` and
``make spares``. From the netlist to the GDS it took about six minutes on
8 threads. Two things changed against ``route-1``: the skew limit
of the tree builder in ``flow/config.mk``, and ``flow/eco.tcl``, which ran
here for the first time. The RTL and the constraints changed since
``route-1`` as well, so the two runs do not measure these changes alone.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-1``
     - ``route-2`` after detailed routing
     - ``route-2`` after the ECO round
   * - clk_sample setup WNS ns (slow)
     - -0.460 (62 endpoints)
     - -0.095 (3 endpoints)
     - +0.056
   * - clk_sample setup TNS ns (slow)
     - -4.99
     - -0.251
     - 0
   * - setup WNS over all path groups ns (slow)
     - -1.708
     - -0.095
     - +0.056
   * - hclk setup WNS ns (slow)
     - +1.452
     - +1.969
     - +1.969
   * - hold WNS ns (fast)
     - +0.092
     - +0.055
     - +0.114
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - pins over their slew or capacitance limit
     - not counted
     - 102
     - 96
   * - cell area mm\ :sup:`2`
     - 1.153
     - 1.152
     - 1.154

Slack is the flow's own, with propagated clocks on wires extracted by the
platform's rules. The worst path after the ECO round runs from
``u_fft.x_re[3]`` into ``u_fft.u_delay1.write_data[15]`` at +0.056 ns. No
path needed an RTL change.

Global routing ended with 4 gcell edges over their free tracks after repair,
the tightest near (1,393.8, 1,628.4) um, where the gap between columns W2
and M opens into channel C3 (``route-1``: 6 edges, at mouths of the same
gap). The spare pool check
passed: 116 groups, 1,280 cells, 1.55% of the cell area, the farthest site
134.4 um from a group.

Clock trees
-----------

``flow/check_clocks.tcl`` on the database after the ECO round (registers'
latency midway between early and late):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean latency ns (``route-1``)
     - skew ns (``route-1``)
     - macros ns
     - worst port register ps (limit)
   * - clk_sample
     - slow
     - 4.073 (5.100)
     - 0.580 (0.618)
     - 4.016 to 4.651
     - 169 (182)
   * - clk_sample
     - fast
     - 1.664 (2.049)
     - 0.246 (0.311)
     - 1.622 to 1.873
     - 68 (182)
   * - hclk
     - slow
     - 3.422 (4.776)
     - 0.444 (0.488)
     - 3.569
     - 22 (300)
   * - hclk
     - fast
     - 1.451 (1.952)
     - 0.168 (0.190)
     - 1.466
     - 15 (300)

The aim of about 2 ns is not met. The tree builder treats each clock gate as
a sink of the main tree, so a gate gets its clock at the main tree's leaf
level, 2.2 to 2.6 ns behind the clock pin at the slow corner, from a trunk
that first runs to the middle of the die. Behind the gate a second tree
spans the whole unit. The FFT's gate drives 5,112 clock pins from y = 22 to
2,092 um over columns W and W2 and the west strip, and the estimator's gate
2,870 pins over 2.0 x 1.3 mm. The combiner gates its datapath and then, behind
that gate, twelve more gates for the weight queue, four of which clock
registers about a millimetre west of the rest. Such a subtree is 2.1 to 2.5 ns deep
by itself, and the builder delays every other branch to the deepest. One
clock path of the FFT at the clock tree stage shows both halves (a trial with
the gate moved before the tree, cells and latency in ns)::

   clkbuf_0_clk_sample          buf_16     (20.2, 495.0)       0.076
   clkbuf_1_0_0_clk_sample      clkinv_8   (575.0, 481.4)      0.406
   clkbuf_3_0_0_clk_sample      clkinv_8   (1,346.4, 1,090.7)  1.075
   clkbuf_7_0__f_clk_sample     inv_1      (813.7, 1,460.6)    2.229
   u_fft.u_clock_gate.u_cell    sdlclkp_4  (829.4, 1,403.5)    2.604
   clkbuf_0_u_fft__1305_        clkinv_16  (821.1, 1,406.2)    3.085
   clkbuf_5_1_0_u_fft__1305_    inv_12     (629.7, 1,044.5)    4.197
   clkbuf_leaf_45_u_fft__1305_  buf_8      (714.4, 1,025.4)    4.933
   u_fft.frame_tag[0]           sdfrtp_1   (681.7, 1,022.7)    5.240

The hclk tree has only 282 sinks, but 120 of them are spare flops spread over
the die, so its trunk also goes to the middle of the die first. A register of
the register block 40 um from the first cell of the tree got its clock
through 17 cells by way of (1,356, 786) um.

We tried the following on the placement of this run, each judged by the tree
builder's own latency at the clock tree stage (slow corner). All but the gate
copies and the last row kept the skew limit of 0.15 ns. The combiner region
was judged at placement.

.. list-table::
   :header-rows: 1

   * - trial
     - clk_sample ns
     - hclk ns
     - outcome
   * - skew limit 0.15 ns, as in ``route-1``
     - 4.10 to 4.18
     - 4.45 to 4.51
     - the starting point
   * - clock gates moved to the middle of their clock pins before the tree
     - 4.96 to 5.04
     - 4.47 to 4.51
     - dropped, the builder moved the FFT's gate from (845, 694) back to
       (829, 1,404) um
   * - tree cells only from clkbuf_4, clkbuf_8 and clkbuf_16
     - 5.15 to 5.42
     - 3.82 to 4.04
     - dropped
   * - slew aim of 0.35 ns at the registers
     - 4.51 to 4.75
     - 2.76 to 2.81
     - dropped, clk_sample later and edges of 349 ps
   * - 400 um between tree cells
     - 5.24 to 5.30
     - 5.10 to 5.13
     - dropped
   * - copies of clock gates allowed
     - 4.71 to 4.78
     - 4.54 to 4.58
     - dropped, the builder made 4 copies
   * - trees behind the gates built first, then a top tree over the gates
       and eight buffers for the ungated registers (by unit, the spares by
       quadrant)
     - 3.91 to 5.11
     - 3.90 to 3.95
     - dropped, the top tree was left 1.19 ns out of balance
   * - copies of the seven clock gates with over 200 clock pins, one for
       each further 500 um square of their pins (63 copies), before the
       tree
     - 3.87 to 4.13
     - 3.05 to 3.08
     - dropped, the subtrees shrank by 0.7 ns but the main tree still reached
       the original gates at 2.65 ns or later
   * - combiner held east of column M by a placement region
     - not built
     - not built
     - dropped, placement WNS -5.355 ns with the unpack stage pushed out
   * - skew limit 0.4 ns
     - 3.98 to 4.06
     - 3.29 to 3.32
     - kept

With the limit at 0.15 ns the tree builder kept 382 ps in hand for what
cells, legalizing and routing may add, more than the limit itself, and
padded every branch to hold that reserve. It named about 455 ps as a limit
that leaves room. At 0.4 ns it kept no reserve, found no skew worth trading
for slack within 44 ps, and built a tree with 84 ps of skew of its own.

The copies of the gates show the limit. With the subtrees cut to 1.8 ns, the
main tree itself takes 2.2 to 2.6 ns from the clock pin on the west edge to
its leaves across the 2.7 mm die, so the trees stay near 4 ns at the slow
corner. No setting that we tried brought those leaves in earlier, and a tree
of about 2 ns is not in reach of this tree builder on this floorplan. The
copies are not in the flow. They change the netlist, the equivalence check
would have to accept them, and they gained nothing here.

ECO stage
---------

The first round, with the script as it stood, took setup from -0.095 to
-1.281 ns. Slew repair put 131 buffers on 74 slew and 3 capacitance misses,
hold repair padded 398 ends that met hold narrowly with 391 buffers and 82
resized cells, and the 1,053 nets it touched were routed again through the
gaps between the macro columns. One of them came back with 0.56 pF, after
the repair had also cut its driver from clkinv_16 to inv_2::

   Fanout  Cap    Slew   Delay  Time
        2  0.560  1.713  1.222  6.993 ^ load_slew38217/X (sky130_fd_sc_hd__buf_6)
        1  0.011  0.143  1.191  8.183 ^ load_slew38279/X (sky130_fd_sc_hd__clkbuf_2)

We then left hold repair out unless hold failed, and the second round still
ended at -1.075 ns, on a reorder address path through two new buffers of
slew repair with 0.5 pF of wire behind each. The script now repairs setup by
sizing and pin swaps alone and leaves slew to the earlier stages. A third
round without hold repair closed setup at +0.037 ns with hold at +0.055 ns.
The final script pads hold to its 0.05 ns margin again, since the repair
names 398 ends that meet hold too narrowly for coupling, and that round is
the one of this run::

   eco before: setup WNS -0.095 ns, hold WNS 0.055 ns, 102 slew or capacitance misses
   eco before: 0 router violations
   eco: 391 cells more, 838 nets to route again
   eco after: setup WNS 0.056 ns, hold WNS 0.114 ns, 96 slew or capacitance misses
   eco after: 0 router violations

Setup repair resized 8 cells, and hold repair added 391 buffers and resized
81 cells. Antenna repair then put jumpers on 3 nets, and the database after
the round has no antenna violation.

A round that leaves setup or hold worse than it found them, or the routing
unclean, now stops the flow. That check failed as it should on the second
round: ``eco.tcl: the round made things worse: setup WNS from -0.095 to
-1.075 ns``. The count of added cells no longer counts the fillers, which made
it read -142,796 in the first round.

Open and not checked
--------------------

95 pins stay over the 0.75 ns slew limit after the ECO round, the worst
3.08 ns at ``u_reorder.u_bank1.u_macro/addr1[1]``, and one pin is 0.05 pF
over its capacitance limit. Global routing had 191 misses by its estimate. These
are nets that the router led round the crowded gap mouths. Slew repair in
the second ECO round brought the misses from 102 to 63, but its new nets were
detoured in turn and cost 1 ns of setup, so the gaps themselves need room.
``make check-route`` and ``make check-slack`` still read the database before
the ECO round and report -0.095 ns, and the ``route_slack`` row of
``signoff/pending`` still describes ``route-1``. The worst port register on
clk_sample lies 169 ps from the mean, within the 182 ps limit but closer to
it than in ``route-1``. The hold margin after the ECO round was not checked
with coupling, which only sign-off would see. Sign-off, KLayout's DRC and
LVS, the equivalence check of the routed netlist and ``make ci-flow`` did not
run on this layout.
