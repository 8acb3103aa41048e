signoff-1: first whole sign-off run
===================================

The first whole run of the sign-off command judged the base revision at commit
``f0b0427`` in both modes at the three corners. The layout was run
``route-3``: the flow at that commit from synthesis to GDS in 9 minutes (8
threads), with the route-1 scripts and the constraints that hold ``scan_en``
low in sign-off's functional mode. The run took 32 minutes.

Verdict: SIGNOFF FAIL, 26 checks passed, four failed (structure, slack,
electrical, record), four not applicable (frozen, rebuilt, levels, faults).

::

   FAIL  structure    5 of 7 items passed
         fail undriven: 16 undriven nets and pins ...: hold37529.A, hold38255.A,
              scan_in_buffer_1.A, scan_in_buffer_10.A, ...
         fail drivers: 16 nets with drivers that can fight ...: scan_in[0], scan_in[10], ...
   FAIL  electrical   9 of 19 items passed
         fail slew/func/ss_100C_1v60: 70 pins over; worst load_slew39070/A 4.548 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 12 pins over; worst load_slew39069/X 623.3 fF (at most 353.4)
   FAIL  slack        41 of 48 items passed
         fail setup/func/ss_100C_1v60: -0.63743 ns, u_combiner.u_imag.low_product[1][1] to
              u_combiner.u_imag.carry_q[2]; 5 of 33004 endpoints miss
         fail removal/shift/ss_100C_1v60: -0.76399 ns, rst_sample_n to u_reset_sync.stage1/RESET_B;
              2 of 1358 endpoints miss
         fail hold/shift/ss_100C_1v60: -0.33915 ns, u_sample_registers.sticky[0] to
              u_registers.u_sticky_sync.stage1[0]; 8 of 49490 endpoints miss
   ERROR record       runs/signoff.csv has no row for ofdr_combiner
   PASS  drc (0 markers), lvs, routing, antenna, grid, placement, macros, power, ir,
         crossings, equiv, rtl, gatesim, bench, coverage, mutants, sdc, constrained,
         exceptions, clocks, corners, parasitics, size, design, lock, goals

.. list-table:: main figures
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 83,994 (logic cells 83,536)
   * - setup slack, func, ss
     - -0.637 ns
   * - hold slack, func, ff
     - +0.097 ns
   * - worst shift-mode removal and hold
     - -0.764 ns and -0.339 ns
   * - clock latency, skew (sign-off's figures)
     - 5.12 ns, 0.79 ns; port registers within 0.51 ns
   * - power on the workload run
     - 236.3 mW (115.7 mW of it the macros at 4 mW each plus Liberty)
   * - static IR drop at ss, 1.60 V, 100 C
     - 6.37 mV, 0.40% of the supply (limit 3%)
   * - router and DRC markers
     - 0 and 0
   * - utilization (cells, taps and macros over the core)
     - 81.7%

Diagnosis
---------

Structure: the scan stitch put a buffer between each ``scan_in`` port and its
chain but moved the port onto a new net, leaving the chain on a net that kept
the port's name. The netlist that sign-off writes from the DEF then joins that
net to the port, so the buffer's output fights the port and its input is
undriven. The flow's own netlist hid this by renaming the net
(``net_scan_in_9_``), so the scan shift check passed on it. Fix: the port keeps
its net and the chain moves to a new one (``flow/scan_stitch.tcl``).

Electrical: the misses are chains of slew buffers on the segment buffer's
write index to the spectrum memories in column E and on reorder read addresses
that detour round the crowded mouth of the gap between columns W2 and M. The
repair after routing can't move buffers off those detours. Open.

Slack: the functional setup miss is five combiner product endpoints. The shift
mode misses come from the 5 ns clock trees: in shift the two clocks are timed
in phase, so the functional crossings from ``clk_sample`` registers to the
``hclk`` synchronizers get hold checks across two trees that differ by up to
0.4 ns, and ``rst_sample_n`` reaches the reset synchronizer's own flops with
less delay than the clock. Route-2 (the closure run) shortened the trees to
about 4 ns; the shift-mode hold paths still need repair with the shift
constraints loaded, which the flow does not do yet. Open.

Record: no run had been recorded. The next whole run records its figures with
``--record``.
