fp-f-1 to fp-f-8: setup, spares and the reset release on the balanced option
============================================================================

These runs take the balanced option as committed in ``d08f887``
(``CLOCK_STRUCTURE=balanced GAP_MOUTH_DEPTH=45 BAND_ROWS=kept``) to a whole
sign-off. Its layout ``fp-e-9`` had passed a partial sign-off at setup
+0.043 ns (func, ss), under release 1.0's +0.100 ns. Each run went from
synthesis or from the stage that changed to the GDS, in the work build,
8 threads unless stated; sign-off figures are from ``signoff run
--only timing,electrical,clocks,antenna`` on the final layout.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``fp-f-0``
     - ``d08f887``'s option rebuilt from synthesis on this machine
     - the ECO stage found setup +0.038 ns and hold +0.078 ns, mended
       49 slew and load misses and left setup as it was, since it stood
       above the repair's fixed margin of 0.03 ns
   * - ``fp-f-1``
     - commits ``aab4a4e`` and ``3adf15c``: the ECO stage holds a setup
       target, ``ECO_SETUP_TARGET``, 0.15 ns on the balanced option (0 as
       before on the designed one), and its repair aims there
     - ECO stage +0.038 to +0.258 ns (flow); sign-off 9 of 9 checks, setup
       +0.256 ns, hold +0.103 ns; the spares check failed: a site in the
       band's new rows under R1 at (2091.5, 6.8) um lay 153.2 um from the
       nearest group, over 150
   * - ``respin-f-1``
     - the respin on ``fp-f-1``, commit ``4f3dbf7`` (see below)
     - 0 cells added, moved, removed or resized; the estimator's part 9
       spare gates, the sample registers' 20 and a flop; 30 layers below li1
       equal; sign-off (``--only timing,electrical,clocks,antenna,frozen``)
       10 of 10, setup +0.256 ns, hold +0.103 ns
   * - ``fp-f-2``
     - ``fp-f-1``'s settings, second placement draw (seed 2)
     - see the draws below
   * - ``fp-f-3``
     - commit ``7e5191b``: the band's line of spare groups every 200 um
     - 123 groups, farthest site 149.0 um; ECO stage -0.145 to +0.100 ns
       (flow); sign-off failed slack on recovery, -0.030 ns at func ss,
       ``u_reset_sync.stage2`` to ``u_segment_buffer.read_word[2]``
   * - ``fp-f-4``
     - the two synchronizer flops moved by hand to the input net of their
       leaf buffer; two more setup rounds in the ECO stage
     - sign-off setup +0.325 ns, but clocks failed: 224.5 ps of slew at the
       flops' clock pins at tt, over 150
   * - ``fp-f-5``
     - ``fp-f-4`` with the flops placed beside that net's buffer
     - setup +0.233 ns, hold +0.043 ns; clocks failed at 204.3 ps
   * - ``fp-f-6``, ``fp-f-7``
     - the flops left on their leaf; the tree builder allowed 0.2 ns of
       skew on purpose, inside a limit of 0.4 and then 0.475 ns
     - stopped at the ECO stage: both trees came out as ``fp-f-3``'s
       (CTS-0911: no room at 0.4 ns, nothing to gain at 0.475 ns), and
       the ECO stage again ended at +0.100 ns
   * - ``fp-f-8``
     - ``flow/reset_tree.tcl`` as in commit ``2fe5efc`` but without its last
       line (``global_connect``, whose lack the floorplan check caught as 156
       unconnected supply pins): the release's chain of 129 buffers replaced
       after global placement by 33 buf_8 over clusters of its 1,293 reset
       pins under 6 buf_16
     - flow: setup +0.140 ns after detailed routing, +0.153 ns after the
       ECO stage; sign-off setup +0.126 ns, hold +0.089 ns, clocks passed;
       electrical failed on 4 pins: the shift-mode hold repair had put a
       buf_1 333 um from ``u_sample_registers._169_``, at 1.353 ns of slew
   * - ``fp-f-9``
     - commit ``202ecca``: ``2fe5efc``'s reset tree, more setup rounds in the
       ECO stage (``d1384fe``), and a slew repair after the shift-mode hold
       repair
     - sign-off 9 of 9 checks, setup +0.126 ns (func, ss), hold +0.089 ns;
       floorplan check 233 of 233, spares (farthest site 149.2 um), gap
       mouths 18 of 18; the respin on it passed its layout script
       (``respin-f-9``)
   * - ``fp-f-10``
     - release 1.2's settings (commit ``8edd534``), second draw
     - see the draws below: routed with no violation, stopped in the ECO
       stage

Sign-off's partial run on ``fp-f-9``, from its output::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=9.09 setup_slack_ns=0.12645 hold_slack_ns=0.088522

Setup: what the balanced tree costs, and where
----------------------------------------------

- On ``fp-f-0`` (``fp-e-9``'s layout) the worst path runs inside the
  resampler, from ``u_resampler.u_coefficients.coefficient_2[0]`` to
  ``u_resampler.u_channel_a.lower[2][22]``: its launch clock arrives at
  4.494 ns and its capture clock at 3.965 ns, 0.529 ns of skew, of which
  pessimism removal takes back 0.247 ns, so the tree costs that path
  0.282 ns. The ECO stage held only 0.03 ns of margin, and the layout left
  it at +0.038 ns. With a target of 0.15 ns the stage took it to +0.258 ns
  with two cells more than without (``fp-f-1``).
- From ``fp-f-3`` on, the worst path is the reset release, a recovery check
  from ``u_reset_sync.stage2``. On ``fp-f-3`` it ran through 33 buffers in
  series (7.4 ns) to ``u_segment_buffer.read_word[2]``, with the launch clock
  at 4.331 ns and the capture clock at 3.569 ns; the flow read +0.100 ns
  there and sign-off -0.030 ns. Synthesis buffers the release as a chain,
  each buffer driving some 46 reset pins and the next one, and repair kept
  the chain. On ``fp-f-9`` the worst path is the same check to
  ``u_ifft_a.rotate5`` through the reset tree, +0.126 ns: the release leaves
  ``u_reset_sync.stage2`` at 4.688 ns of clock latency, after a bufbuf_16
  delay cell that the tree builder put on its leaf, and repair strung the
  trunk buffers on one buffered wire (``reset_tree_trunk_4`` then
  ``reset_tree_trunk_3``) instead of six. That is 0.010 ns under release
  1.1's +0.136 ns and 0.026 ns above release 1.0's +0.100 ns.
- Useful skew from the tree builder (``fp-f-6``, ``fp-f-7``) found nothing to
  gain: at tree time the release is not critical. Moving the synchronizer's
  flops up the tree by hand (``fp-f-4``, ``fp-f-5``) gained 0.26 to 0.36 ns but
  put their clock pins on a branch net, at 204 to 225 ps of slew at tt
  against sign-off's 150.

Clock figures of ``fp-f-9``
---------------------------

From ``make clock-figures`` on the final layout of ``fp-f-9``, at the
workload's activity from sign-off's power check, against ``route-7`` (the
stock trees, release 1.0) and ``fp-d-7`` (release 1.1):

.. list-table::
   :header-rows: 1

   * - figure
     - ``fp-f-9``
     - ``fp-d-7`` (release 1.1)
     - ``route-7`` (release 1.0)
     - target
   * - clock network at ss mW (``clk_sample``, ``hclk``)
     - 27.20 (24.90, 2.30)
     - 37.23
     - 27.08
     - 27.1 at most
   * - block at ss mW
     - 230.07
     - 241.1
     - 228.5
     - 228.5 at most
   * - ``clk_sample`` skew, all pins, ss / ff ns
     - 0.488 / 0.203
     - 0.565 / 0.276
     - 0.640 / 0.234
     - 0.565 / 0.276 at most
   * - ``hclk`` skew, all pins, ss / ff ns
     - 0.443 / 0.191
     - 0.509 / 0.290
     - 0.250 / 0.120
     - 0.250 / 0.120 at most
   * - mean arrival of the port registers at ss, ``clk_sample`` / ``hclk`` ns
     - 4.543 / 3.511
     - 3.933 / 3.173 (sign-off, ``signoff-8``)
     -
     - within sign-off's clocks check (passed)
   * - cells of the clock networks (``clk_sample``, ``hclk``)
     - 1,552, 171
     - 2,698, 270
     - 1,851, 152
     -
   * - largest difference in cell count between two registers' paths
     - 5, 0
     - 7, 4
     - 5, 0
     -

The clock network misses its target by 0.10 mW and the block by 1.6 mW;
``clk_sample``'s skew meets release 1.1's at both corners. ``hclk``'s skew
misses: its earliest pins are the ``hclk`` flops of the spare groups in the
south band (``spare_045`` to ``spare_048``, ``spare_065``, ``spare_108`` to
``spare_110``), about 0.2 ns before the rest, and the tree builder's skew
limit of 0.4 ns holds both clocks alike. A tree built per clock with its own
limit (``-clk_nets``) built each gated branch as a tree of its own, 15 in all
for ``clk_sample`` at 0.4 to 3.3 ns of latency, and was stopped at the tree
step. On ``fp-f-1`` ``hclk`` read 0.219 / 0.147 ns, so the figure moves with
the placement of the spares.

The two placement draws
-----------------------

Both draws of ``fp-f-1``'s settings (commit ``3adf15c``), the units in their
places in both:

.. list-table::
   :header-rows: 1

   * - figure
     - default draw (``fp-f-1``)
     - second draw, seed 2 (``fp-f-2``)
   * - global routing: tracks of overflow on gcell edges, edges short of tracks
     - 14,243, 0
     - 11,832, 0
   * - tightest gcells at global routing
     - 136% of what detailed routing can fill, at (1932.0, 1683.6) um
     - 125%, at (786.6, 1407.6) um
   * - setup at global routing (flow, func ss)
     - -0.262 ns
     - -0.155 ns
   * - after detailed routing: setup, hold (flow), router violations
     - +0.038 ns, +0.078 ns, 0
     - +0.142 ns, +0.082 ns, 0
   * - after the ECO stage: setup, hold, slew and load misses (flow)
     - +0.258 ns, +0.078 ns, 0
     - +0.140 ns, +0.111 ns, 0

The second draw routes in detail with no violation and no slew miss. On
release 1.2's layout (``fp-f-9``, default draw) global routing ended with
8,585 gcell edges over their adjusted capacity by 15,746 tracks, all with
free tracks (GRT-9010), the tightest gcells at 140% at (855.6, 1449.0) um,
and setup -1.014 ns there.

``fp-f-10`` is the second draw of release 1.2's settings (commit
``8edd534``, with the reset tree). Global routing: 11,829 tracks of overflow
on 7,929 gcell edges, 0 edges short of tracks, the tightest gcells at 142% at
(855.6, 358.8) um, setup -2.170 ns (the reset release into the output FIFO;
-1.014 ns on the default draw, ``fp-f-9``). Detailed routing: 0 violations,
setup -0.060 ns, hold +0.089 ns, 62 slew or load misses (flow). The ECO
stage's slew repair then took setup to -1.799 ns, the setup repair's routing
of the changed nets left 17 violations after 58 rounds (10 minutes), and the
extraction stopped on 26 shorts (RCX-0577), so the second draw of release
1.2 does not reach the GDS. A rerun of that stage with a path report after
the slew repair showed the cause of the -1.799 ns: the repair's new
``load_slew37650`` (buf_4) on ``u_fft.u_twiddle8``'s input path drives
0.38 pF at 1.61 ns of slew. That rerun was stopped there. Legalizing had
not moved that buffer; its net was routed 2,017 um round ``u_fft.u_delay4``
for pins that span 328 um (``fp-g-2``, ``runs/fp_g.rst``).

The respin on the balanced base
-------------------------------

On ``fp-f-1`` the change's generator first named ``u_estimator._0270_``, a
net whose driver the base's repair had removed, and the layout script
stopped (``neither u_estimator._1023_/Y nor the net u_estimator._0270_ is in
the base``). With such nets left out, it then moved the weak
``u_estimator.u_solver._4352_`` (an a21boi_0, 0.026 pF at most) onto a new
73 um wire of its own to a spare and2, which reached 0.92 ns of slew. Commit
``4f3dbf7`` leaves out both: a net that neither drives nor names in the
layout, and a weak driver's old value, which the generator builds from the
patched cells instead. The estimator's part then took 9 spare gates and the
sample registers' 20 and a flop (``respin-f-1``); on ``fp-f-9`` 10 and 20
and a flop (``respin-f-9``), 0 cells moved, resized, added or removed, hold
+0.102 ns in the flow, 30 layers below li1 equal. On release 1.1's base the
generator now gives the estimator 5 gates where release 1.1 used 3.

Release 1.1's layout on the current commits
-------------------------------------------

``make final`` with the defaults (release 1.1's options) at 8 threads gave
release 1.1's base DEF (sha256 ``8fd6f8a8bedd4ba2``) up to commit ``7e5191b``.
With ``202ecca`` it gives ``00a7fb7010b3e7fd``: the shift-mode hold repair
there leaves 2 slew or load misses in the flow's view, which the new slew
round now mends. Release 1.1 stays buildable byte for byte from its tag.

.. image:: fp_f_9_units.png
   :alt: final layout of fp-f-9, each unit in its own colour

What was not run
----------------

``fp-f-2`` and ``fp-f-10`` had no sign-off check. The figures of ``fp-f-4`` to ``fp-f-7`` are from runs of
working states that were not committed. The whole sign-off of ``fp-f-9``'s
layout is the release run ``signoff-10``.
