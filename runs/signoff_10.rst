signoff-10: the release run of release 1.2
==========================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of
commit ``8edd534`` (release 1.2, tag ``release-1.2``) under the work folder,
beside the locked copy of the testbench, with an empty build folder, from
23:13 to 00:38 UTC (85 minutes). It built everything from the committed
files: synthesis, the base layout to the GDS, the flow's last timing reading,
the project's own checks, the scan shift and the whole ``signoff run`` of the
base; then the respin's patched RTL, its synthesis, the change on the spare
cells, its layout, the layer comparison below li1, its timing reading, its
scan shift and the whole ``signoff run`` of the respin. ``make`` exited 0.
Sign-off's lock check applied and passed in both revisions.

The base's final DEF came out byte for byte as ``fp-f-9``'s (sha256
``442c55a6d6f42157``), so that run's clock figures hold for this layout.

Verdicts::

   SIGNOFF PASS ofdr_combiner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofdr_combiner-respin: 30 passed; not applicable: rebuilt, levels, faults, record

Report lines
------------

::

   base    figures: synth_cells=83994 die_area_um2=5.5836e+06 core_area_um2=5.4258e+06 cell_area_um2=1.1207e+06
                    wire_length_um=5.0598e+06 power_mw=230.07 period_ns=9.09 setup_slack_ns=0.12645
                    hold_slack_ns=0.088522 timed_endpoints=85512
   respin  figures: synth_cells=83233 wire_length_um=5.0643e+06 power_mw=229.33 setup_slack_ns=0.12436
                    hold_slack_ns=0.088522 timed_endpoints=85514

.. list-table::
   :header-rows: 1

   * - check
     - base
     - respin
   * - flow's timing reading, func ss setup / hold ns
     - +0.123 / +0.445
     - +0.121 / +0.445
   * - flow's timing reading, ff hold ns (func / shift)
     - +0.089 / +0.089
     - +0.089 / +0.089
   * - antenna stage
     - 2 violating macro pins before (``u_segment_buffer.u_spectrum_a``
       ``web0``, 471.67 against 400; ``u_fft.u_delay5`` ``din0[25]``,
       3,009.33), 0 after
     - not run (the respin's router check: 0 antenna nets)
   * - power feeds, floorplan (233 of 233), spares (123 groups, farthest
       site 149.2 um), clocks, four-state, gap mouths (18 of 18)
     - PASS
     - not run for the respin (its cells, places and trees are the base's)
   * - respin change
     - not applicable
     - PASS: 0 cells moved, resized, added or removed; setup 0.164 -> 0.164
       ns, hold 0.102 -> 0.102 ns on the flow's extraction, no slew or load
       miss; the estimator's part 10 spare gates, the sample registers' 20
       and a spare flop
   * - scan shift of the final netlist, 16 chains of 1,209 bits
     - PASS
     - PASS
   * - layers below li1 against the base (30 pairs)
     - not applicable
     - PASS, 0 differ

Sign-off's own figures of the base: clock network 27.20 mW of 230.07 mW,
IR drop 0.33% (5.2 mV), 0 DRC markers, 0 router violations; worst setup
path the reset release, recovery from ``u_reset_sync.stage2`` to
``u_ifft_a.rotate5`` at +0.126 ns (func, ss). The respin's: clock network 27.14 mW of 229.33 mW, IR drop
0.33% (5.2 mV), 0 DRC markers, setup +0.124 ns. Hold is +0.089 ns at ff in
both revisions and both modes, on the same path, the removal check from the
``hresetn`` port to ``u_registers.address[5]``; release 1.1's respin had
+0.025 ns (shift, ff) on a path through its spare gates.

``runs/signoff.csv`` holds the figures that this run's ``--record`` wrote.

.. image:: fp_f_9_units.png
   :alt: final layout of the base of release 1.2, each unit in its own colour
