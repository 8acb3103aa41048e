Design review
=============

The plan was reviewed before design work against the requirements alone.
The review worked concrete cases through it and kept only the faults it could
show with a failing case. A second review of the plan later added the cases S1
to S6. The table keeps each finding with its failing case, its severity, the
fix (or the reason for none) and the test or run that covers it. Bench runs are named by their ``+test`` argument, and
every bench run named here passes. Sign-off runs are recorded in ``runs/``.
A review of the adopted macro grid (attempt C) on the trial build ``int-1``
and its partial sign-off ``so-int-1`` added the findings F1 to F13. Its
notes on what it found in order on ``int-1`` (orientations, top edges, gaps,
pin sides, tap coverage, spare reach, router violations) are not rows. A
finding whose fix is not in the flow is marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The first sweep after power-up or a sample reset reads estimator
       averages that were never written, so simulation carries X and silicon
       carries random words for hundreds of sweeps.
     - serious
     - Every sweep carries a valid tag. The first valid sweep after a reset
       or an enable carries ``seed`` and writes its own powers without a read.
     - bench ``sample_reset``; gate simulation from random and all-ones
       starts (sign-off ``gatesim``, passes in ``signoff-1`` and ``signoff-2``)
   * - R2
     - The plan's two normalizations put the weights at 22 to 25 cycles and
       the phase reference at 38 to 41, past the 20 and 32 cycle budgets.
     - serious
     - One normalization of the column with the larger diagonal, ``rho``
       from the unnormalized column in parallel, multipliers of at most three
       stages, cycle table in the estimator section.
     - concurrent assertions in the estimator, active in every bench run;
       bench ``workload``
   * - R3
     - Gating the downstream units at cycle 1,024 held each sweep's tail for a
       whole sweep, and a gated ``out_valid`` register was taken on every edge
       by a freely clocked sink.
     - serious
     - Each unit's gate follows its own activity. The output FIFO and the
       ``out_*`` registers stay on the free clock.
     - bench scoreboard in every run; bench ``stall_budget``
   * - R4
     - A sink at the mean rate builds a 512-word backlog, and one weight
       register lets segment s+1's weights meet segment s.
     - serious
     - Stated burst and loss-free stall budget, a weight queue for every
       buffered segment, whole-sweep drop with OVERFLOW.
     - bench ``stall_budget`` and ``stall_overflow``
   * - R5
     - An enable waiting for a sweep boundary was never taken once the input
       stage was gated. A disable left stale sweeps, one computed with two
       twiddle tables. The twiddle ERROR rule had no signal.
     - serious
     - Input stage and configuration capture on the free clock, fabric
       shadow registers with PENDING, flush after a disable, STOPPED crosses
       to the fabric, every table access while running gets ERROR.
     - bench ``disable_reload``
   * - R6
     - A release synchronizer on ``hresetn`` lost the first AHB transfers. A
       snapshot pending through a long sample reset held ``hreadyout`` low.
     - serious
     - ``hresetn`` is used directly. The sample reset state crosses to the
       fabric, and a pending snapshot completes with ERROR.
     - bench ``sample_reset`` and ``fabric_reset``
   * - R7
     - With a toggle synchronizer a fabric reset after an odd number of
       clears cleared every sticky bit, and one clear erased later events.
     - serious
     - Four-phase request and acknowledge carrying the mask. A fabric reset
       drops a pending clear. A set wins over a coincident clear.
     - bench ``fabric_reset`` and ``registers``
   * - R8
     - A one-cycle delay on the upper reorder stream made both reads start at
       cycle 2,048, where the next sweep writes the address being read.
     - serious
     - Lower half read from step 2,047, upper half from 2,048, bin 0 its own
       partner.
     - assertion in both memory wrappers; FFT unit bench over three sweeps;
       bench ``workload``
   * - R9
     - The east end needed 71% of its placeable area before taps, tree and
       repair.
     - serious
     - Region table with every unit placed, IFFT A in band M, IFFT B in the
       gap M to E, the estimator in the free R1 slot of column E.
     - floorplan check in CI; placement density map of ``place-5``
   * - R10
     - Unit estimates summed to 91,000 cells, not 85,000.
     - serious
     - The table totals 85,000.
     - per-unit cell count of the first synthesis in the run records
   * - R11
     - IR drop judged at the typical corner is about 27% kinder than at the
       required slow corner.
     - serious
     - The drop is judged at ss, 1.60 V, 100 C, fed at the met5 strap ends.
     - sign-off ``ir``: 0.40% in ``signoff-1``
   * - R12
     - A ceiling of 170,000 cells would let a 255,000-cell netlist pass.
     - serious
     - None: the value is a ceiling at twice the estimate. The size target is
       held by the first synthesis count with ``SAMPLE_WIDTH`` chosen within
       12 to 16.
     - first synthesis count in the README
   * - R13
     - ``in_phase[10:0]``, ``hburst`` and ``hprot`` were unread.
     - minor
     - The low phase bits interpolate between branches. ``hburst`` and
       ``hprot`` are listed as unread inputs with the reason.
     - resampler unit bench; sign-off ``structure``
   * - R14
     - ``addr1`` was placed on the north edge of the macros, but most of it is
       on the east edge.
     - minor
     - Read addresses route round the east end, and the address and mask
       pins are held to the SDC's slew limit.
     - sign-off ``electrical``, which holds the listed macro pins to the
       SDC's limit (``signoff-2``; other slew misses stay open)
   * - R15
     - Macro top edges fell 1.3 to 5.4 um above a 6.9 um grid line.
     - minor
     - Rows 524.4 um apart, top edges 0.8 um above a grid line.
     - floorplan check in CI
   * - R16
     - The register block filled C4 over the twiddle table.
     - minor
     - It spreads along C4 over columns W and W2.
     - placement density map
   * - R17
     - The spare rule can't hold over macros, a plain grid needs 1.8% of the
       area, and spare flops without reset leave a new sticky bit X.
     - minor
     - Groups on channel and strip centre lines, macro interiors excluded,
       spare flops with a held reset.
     - spare pool check ``flow/check_spares.tcl`` (run ``route-2``)
   * - R18
     - The resets are not locked as asynchronous inputs.
     - minor
     - None: the crossing entries follow the implementation and stand in the
       sign-off configuration.
     - sign-off ``crossings``, passes in ``signoff-1`` and ``signoff-2``
   * - R19
     - In shift mode a reset bounded by ``set_max_delay`` also meets the 25%
       input budget.
     - minor
     - The shift constraints hold the reset through the ``scan_mode``
       bypass, and the reset's crossing entry is for ``func`` only.
     - sign-off ``sdc`` and ``crossings`` in mode ``shift``, pass in
       ``signoff-2``
   * - S1
     - With ``C = <a b*>`` the plan's branch ``(C, B)`` lacks a conjugate.
       For a = 1, b = 2j the output magnitude is 1.34 instead of 2.24, and
       near b = 1.01j the channels cancel.
     - serious
     - Weights ``(A, C)`` or ``(conj(C), B)``, in the normalized weights and
       in the column that forms ``rho``.
     - directed case in the estimator unit bench; model test
   * - S2
     - A fractional delay word can't follow a sweep that deviates by more
       than one sample, so with a 1% slow laser every output after the first
       wrap is one grid point late.
     - serious
     - New port ``in_delay[3:0]`` with the integer delay, and a sample
       history that covers 16 samples of deviation.
     - resampler unit bench and model test with several samples of total
       deviation; every bench run's stimulus
   * - S3
     - With a fixed gating window, a stall of 150 cycles near word 800 strands
       up to 150 words in the segment buffers until the next sweep, and a
       disable then never reaches STOPPED.
     - serious
     - The buffer's read side, the weight queue and the combiner stay
       clocked until the sweep's last word has entered the output FIFO.
     - bench ``stall_budget``
   * - S4
     - A sweep that overflows after 100 of its words have left can't be
       dropped whole, and the plan's rules then conflict on ``out_last``.
     - serious
     - A sweep that has started to leave always sends 1,024 words with
       ``out_last``, lost segments as zeros, OVERFLOW set. Only sweeps that
       have not started are dropped whole.
     - bench ``stall_overflow``; combiner unit bench
   * - S5
     - Two CONTROL writes 20 ns apart can mix old and new bits in the sample
       domain or lose the second value. A second status clear during the
       handshake is changed in flight or lost.
     - serious
     - Transfers go from a holding register that stays fixed until
       acknowledged. Later writes update the shadow (clear masks are ORed)
       and start another transfer afterwards.
     - bench ``registers``; register unit bench
   * - S6
     - A disable written after the sweeps have stopped waits for an
       ``in_sweep_start`` that never comes, so STOPPED never rises.
     - serious
     - ENABLE has its own synchronizer. A disable takes effect at the end of
       the frame in progress, or at once with none.
     - bench ``disable_reload``; input stage unit bench
   * - F1
     - The floorplan document described the first cut where the adopted grid
       differs: die, columns (W, W2, M, E), free slots in R1, top edges, the
       channel table with C0, the west and east pin centres, the scan pins,
       the spare lines, the region names and the supply figures.
     - serious
     - The floorplan document describes the adopted grid, derives its widths
       and gives the region starts of ``int-1``. The floorplan check names
       its regions by this grid's columns (W, W2, E2, E) since the fix of
       F8. The pending row ``start_utilization`` is gone, since the check
       passes at 57.4% (``signoff-4``).
     - floorplan check on the placement of ``int-1`` and of ``route-7``
       (189 of 189 items)
   * - F2
     - The cross-power level register ``cross_level[7:0]`` that the respin's
       fade hold reads has no reader in the base, and the floorplan removed
       it: none of the layouts of ``int-1`` holds it, so the fade hold could
       not be built from the spare pool.
     - serious
     - ``flow/keep_respin_registers.tcl`` keeps the registers named by
       ``RESPIN_REGISTERS`` through the floorplan, and
       ``flow/post_floorplan.tcl`` releases them afterwards.
     - ``route-7`` holds the register; the respin reads it in
       ``respin-eco-5``
   * - F3
     - The reset synchronizer stood by its pin in the south-west corner, and
       its release crossed the die to IFFT B through more than 20 repair
       buffers: the recovery check into ``u_ifft_b`` was the worst path,
       +0.098 ns in the flow and 0.036 ns at sign-off, and it missed at
       global routing in all three draws of ``fp-c-2`` (-0.780 to
       -2.139 ns).
     - serious
     - ``flow/reset_sync_place.tcl`` moves the synchronizer and the gates
       that its release drives (the ``scan_mode`` mux among them) to the
       middle of the 1,293 reset pins after global placement. A retiming
       stage per unit, the fallback if that leaves under about 0.3 ns, is not
       in the RTL.
     - ``route-7``; the miss in ``int-1`` and ``so-int-1``
   * - F4
     - Which unit takes which free slot is left to the placer. Other seeds
       or a 30 um width change swap the estimator, IFFT B and the combiner
       between the slots (10.6k to 16.2k tracks of overflow, setup at global
       routing +0.236 to -2.371 ns), and only the default draw was routed.
     - minor
     - ``UNIT_PLACEMENT = script`` gives the resampler, the estimator, the
       combiner and the output FIFO regions from the data flow for global
       placement (``flow/unit_areas.tcl``, ``flow/unit_placement.tcl``), and
       the floorplan check holds each at 90% or more of its cell area inside
       its boxes. ``make check-floorplan-unit-moved`` sees it fail with the
       combiner moved into the W2 slot.
     - ``fp-d-7``; open: the second placement draw ``fp-d-8`` kept the
       units in their slots but stopped in global routing at the mouth of
       the gap between W and W2 beside R3
   * - F5
     - Channel C4 is 29.84 um (19.84 um of rows) under four macro faces and
       the register block. An estimate scaled from the first cut's wire demand
       gives about 1.4 bits per usable track, and in ``int-1`` many nets route in
       the north margin above the core.
     - minor
     - Measured on ``route-7``'s placement: past column W's middle 137
       bits must run along C4 against 61 usable tracks, so C4 is short of
       tracks, not of room, and 70 nets run in the north margin. A taller C4
       would take height from C1 to C3, which are near their own limits, so
       C4 and the north margin stay, and the integration notes keep the
       margin free of the chip's wires.
     - ``demand-1``
   * - F6
     - The write faces of ``u_fft.u_delay1_lower``, ``u_fft.u_delay5`` and
       ``u_reorder.u_bank0`` look at the south die edge with no channel, so
       their wires run outside the core. The statement that signals cross
       the grid only through channels and gaps no longer held, and the
       ``fp-c-2`` record still names C0.
     - minor
     - The floorplan document says that both margins carry signal wiring and
       that the chip's routing must keep out of them (117 nets below the core
       and 638 above it in ``int-1``, pin nets included), and its wire demand
       no longer says that signals pass only through channels and gaps. The
       integration notes say the same to the chip, with the counts of
       ``demand-1`` (567 nets above the core and 118 below it in ``route-7``),
       and the ``fp-c-2`` record has a note that C0 is the first cut's name and
       that this grid has no C0. A pin on such a face has no row in front of
       it, so the antenna stage's buffer lands over 100 um away and its wire
       can still break the rule (``clk-12``, 585.87 against 400). Fixed by the
       banded floorplan: three rows stand in front of every write face of row
       R1, in the floorplan; H10 found them cut from the layout. Open: the nets in the margins of the release 1.1 layout were not
       counted.
     - ``int-1``; ``demand-1``; ``fp-d-7`` (antenna stage with nothing to
       mend)
   * - F7
     - ``flow/pins.tcl`` holds the south openings and the channel centres
       as numbers that repeat the macro placement's arithmetic, so a width
       change would leave scan pins under a macro, and the floorplan check
       does not check the south pins.
     - minor
     - ``flow/memory_grid.tcl`` holds the grid's row tops, column edges
       and halo, and both the macro placement and ``flow/pins.tcl`` read it,
       so the channel centres and south openings follow a width change. The
       floorplan check holds every scan pin to the south edge
       (``south_pin_edge``), to the order that ``flow/pins.tcl`` gives them
       from the west, ``scan_en``, ``scan_mode`` and then each chain's pair
       from 0 to 15 (``south_pin_order``), and clear of the macros of row R1
       and their halos (``south_pin_clear``). A pin may stand on the first
       track at a halo's edge, up to half a track inside, as ``scan_in[7]``,
       ``scan_in[10]`` and ``scan_in[14]`` do.
     - rebuild of ``route-7`` from the shared grid, final DEF byte for byte
       the same (sha256 ``2117f41dbd1f9c6a``); ``make
       check-floorplan-south-pin-moved`` passes the placement and fails a
       copy with ``scan_in[3]`` under ``u_fft.u_delay1_lower`` and the pins
       of chains 12 and 13 swapped
   * - F8
     - The floorplan check was fitted to the design: the east band accepts
       any channel of column E that holds the middle of the output bus, the
       regions carry the plan's names, and neither the R1 top edges nor the
       height of C4 are checked against this grid.
     - minor
     - The check names its regions by this grid's columns (W, W2, E2, E),
       and its east band is channel C3 alone. Top edges of every macro, R1
       included, are held to the 6.9 um grid. The rows of every channel, C4
       and the south band are held to the heights of the floorplan
       document, and ``make check-floorplan-thin-band`` sees the check fail
       on a band, a channel and C4 made one grid step thinner.
     - ``make check-floorplan`` on ``route-7`` (189 of 189);
       ``make check-floorplan-moved`` fails it with the east pins in C2
   * - F9
     - The second ``hclk`` flops of the spare pool go to the two groups
       nearest the estimator's centre, which on this grid lies in the gap
       between W2 and E2, 340 to 460 um from
       ``u_estimator.u_solver.u_reference`` that the respin changes
       (``int-1``).
     - minor
     - None in the flow. The floorplan document states it. The respin
       needs no ``hclk`` flop: its one new register is in the sample domain.
     - ``respin-eco-5`` (spare flop ``spare_073_sample_1``)
   * - F10
     - The supply figures were those of a wider die: 76 met5 straps a net
       and 24.5 ohm a strap.
     - note
     - The floorplan document gives 74 straps a net (from the supply feeds
       of ``int-1``), 24.0 ohm and 5.1 mV (0.32%) at 125 mA a rail.
     - sign-off's grid, power and drop checks on this outline in
       ``signoff-4``: 0.35% (5.6 mV) at 228.5 mW
   * - F11
     - The fp-c records were made on a flow branched at ``edacc76``, without
       the per-corner wire values, slew and load margins and extraction of
       the later flow, so their timing is not comparable with that of later
       runs.
     - note
     - The floorplan document says so where it tabulates them. ``int-1``
       builds the grid on the current flow.
     - ``int-1``
   * - F12
     - The ECO stage of ``int-1`` ran for one slew pin and left setup at
       0.098 ns, down from 0.242 ns. ``flow/eco.tcl`` undoes a round only
       when slack gets worse and negative, while the floorplan document says
       worse.
     - note
     - The floorplan document states the rule as the stage applies it:
       a stop only for slack that ends worse and below zero.
     - ``route-7``, whose ECO stage took setup to +0.042 ns and kept it
   * - F13
     - The gaps stay at 60 um though the E2-E gap beside R2 kept 1,090
       tracks of overflow in ``fp-c-2``, and the output FIFO was placed in
       the E2-E gap beside R4, about 1,000 um from the east pins.
     - note
     - None: wider gaps lost more to swings of the units than they gained
       (``fp-c-3``). The unit regions put the output FIFO at the east pins
       in C3 of column E.
     - ``so-int-1`` (setup 0.036 ns, on the reset recovery path);
       ``fp-d-7`` (FIFO 99.7% inside its area)

Review of the release 1.1 floorplan
-----------------------------------

The banded floorplan, the unit regions and the designed clock structure were
reviewed as a proposal, against the requirements and the floorplan section
of the specification, before any run on them. The review added the findings
G1 to G16, each kept here with its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The band's rows get no line of spare groups, since the spare script
       skips spans under 14 um of rows, while the spare check measures every
       row: a site under ``u_fft.u_delay1_lower`` would lie about 371 um from
       a group.
     - serious
     - The band gets its own line of groups, in its middle row, at the pool's
       250 um pitch.
     - the spares check of the whole sign-off run on the banded layout
   * - G2
     - A new base changes every layer, so the respin must be built again on
       it.
     - serious
     - The respin is rebuilt on the new base with the same patches and
       scripts. On the banded base the status bit's NAND took a
       ``nor2b_2``'s net through 96 um of new wire and reached 0.80 ns, so
       the change generator leaves alone the outputs of cells under 0.09 pF
       of drive there (``RESPIN_WEAK_CAP``), and rebuilds their values from
       their inputs.
     - ``fp-d-7``'s respin: 0 slew misses, 19 spare gates and a spare flop
   * - G3
     - The section's claims rested on no run.
     - serious
     - Runs ``fp-d-1`` to ``fp-d-8`` and the whole sign-off of both
       revisions on the options.
     - ``fp-d-7``, ``fp-d-8``
   * - G4
     - The start of 57.3% holds only because the band is blocked, and no
       check held the blockage or the band's emptiness.
     - minor
     - The floorplan document gives both figures (57.3% blocked, about
       56.5% counted as placeable) and the reason, and the floorplan check
       holds the blockage over the whole band and finds no logic cell in it.
     - ``make check-floorplan`` on ``fp-d-7`` (0 logic cells in the band)
   * - G5
     - The outline check took any south margin of a row or more.
     - minor
     - The banded outline must have exactly two rows below the core.
     - ``make check-floorplan`` on ``fp-d-7``
   * - G6
     - The thin-band test could fail on a database without a band.
     - minor
     - The test first requires the check to pass the band on the good
       database.
     - ``make check-floorplan-thin-band``
   * - G7
     - The channel and C4 heights were never seen to fail.
     - minor
     - The thin-band copy also takes a grid step from a channel and from
       C4, and the test needs all three to fail.
     - ``make check-floorplan-thin-band``
   * - G8
     - Under the macros of row R1 the band's met4 straps stop at the halo
       and reach no met5 strap, so those rails are fed along met1 over up to
       700 um.
     - minor
     - The floorplan document says so. The band holds only repair, spare and
       antenna cells.
     - sign-off's drop check on the banded layout
   * - G9
     - The band's rails and via stacks take met3 tracks under R1 that wires
       to the south pins used.
     - minor
     - None in the layout. Routing ended without violations.
     - ``fp-d-7``
   * - G10
     - Cells now stand 5.44 um from the south die edge.
     - note
     - The integration notes say so.
     - doc/integration.rst
   * - G11
     - The band's height was not derived, and the pin list was wrong.
     - note
     - The floorplan document derives it from the margin, the halo and the
       rows that fit, and lists the pins of the kit's LEF.
     - the floorplan document, South band
   * - G12
     - The clock structure's lanes miss the band only because it is under
       10 um of free span.
     - note
     - The floorplan document says that the structure puts no cell there.
     - ``fp-d-7``
   * - G13
     - The designed structure was not the default, with four times the stock
       tree's skew.
     - minor
     - Made the default in release 1.1 only after a whole sign-off of both
       revisions passes on it.
     - the release run
   * - G14
     - The unit regions were not in the code, and the estimator with the
       FFT tail would overfill the W2 slot.
     - minor
     - Regions sized from each unit's cells, the estimator spread over C1 of
       E2, the gap beside the W2 slot, the E2 slot and part of the W2 slot.
     - ``fp-d-7``
   * - G15
     - The rest of the floorplan section described the edge floorplan.
     - minor
     - The floorplan document describes the banded floorplan with release
       1.0's as an option.
     - the floorplan document
   * - G16
     - CI never sees the band while the default is the edge floorplan.
     - note
     - CI runs the default layout, which becomes the banded one with
       release 1.1.
     - CI after release 1.1

Review of the release 1.2 clock proposal
----------------------------------------

The proposal to build both clocks with the tree builder's balanced tree,
keep the gap mouths free of clock cells and deepen the soft blockages at the
gap ends was reviewed against the requirements and a draft of the floorplan
document's clock section, after the trials ``equal-1`` to ``equal-8`` and the
runs ``fp-e-1`` to ``fp-e-4``. The review added the findings H1 to H9. A
later run added H10.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - ``balanced`` was the stock setting with a move of cells after the
       tree: nothing in it came from the data flow, and the clock gates
       stayed near their enable logic, from where each gated clock crossed
       to its unit.
     - serious
     - ``flow/clock_balanced.tcl`` moves each clock gate to the middle of
       the registers it drives before the tree, closes the gap mouths to
       the tree builder while it builds, and states the tree's settings
       (skew limit, non-default rule) in the script. Open: the macros'
       clock pins and the registers on port paths get no target of their
       own.
     - ``fp-e-5`` (gates placed, setup +0.328 ns and hold +0.165 ns after
       the tree step)
   * - H2
     - The only final figures of the tree builder's tree on this grid were
       release 1.0's, on another floorplan, and the second draw of
       ``fp-e-3`` and ``fp-e-4`` missed setup by 0.68 to 1.36 ns after
       detailed routing.
     - serious
     - ``fp-e-2`` measured on its final layout with ``make clock-figures``;
       the second draw with the gates placed and blockages of 45 um routed
       at +0.235 ns. The option stays off the default until a whole
       sign-off of both revisions passes on it. ``signoff-9`` stopped at
       the antenna stage (H10); the release run ``signoff-10`` of release
       1.2 gave SIGNOFF PASS for both revisions. Open: the second draw
       with release 1.2's settings routes in detail with no violation but
       stops in the ECO stage (``fp-f-10``).
     - ``fp-e-2``, ``fp-e-6``, ``signoff-9``; ``fp-e-7`` and ``fp-e-9``
       (partial sign-offs, setup +0.199 and +0.043 ns); ``signoff-10``
   * - H3
     - Moving a clock cell out of a mouth and legalizing afterwards put
       cells back (14 in ``fp-e-2``), moved cells in C4 73 to 127 um down
       into a gap, and left the moved branches unbalanced.
     - serious
     - Hard blockages over the mouths while the tree is built, so that the
       tree builder places its cells outside them. A cell that legalizing
       still leaves in a mouth (9 in ``signoff-9``) is moved with every
       other cell locked and the mouths closed, and all clock cells are then
       firm.
     - ``signoff-9``: 0 clock cells in a mouth after the tree step
   * - H4
     - The mouth check read only the database after the tree, which later
       legalizing and repair can change, and was in no sign-off target.
     - serious
     - ``make check-clock-mouths`` reads the final database and runs in
       ``make signoff`` whenever ``CLOCK_STRUCTURE=balanced``. Open: a
       buffer that the router's antenna repair puts on a clock net at the
       routing stage (``antload62`` in ``signoff-9``) is not kept out, and
       the failing case moves one ``clk_sample`` buffer only. The check on
       the final database sees such a buffer; none stood in a mouth on
       ``fp-f-9``, release 1.2's layout.
     - ``signoff-9`` (the check on its ECO database: one cell, ``antload62``);
       ``fp-e-7``, ``fp-f-9`` (18 of 18 on the final database)
   * - H5
     - dont_touch on the clock cells had not been seen through the ECO
       stage, and the respin's worst hold rides on the relative latency of
       the two trees.
     - serious
     - ``fp-e-2`` went through the ECO stage with no slew miss and hold
       +0.117 ns. The respin was built on the balanced base: the change's
       generator no longer takes a net that the layout lost or moves a weak
       driver onto a new wire (``respin-f-1``), and on ``fp-f-9`` the respin's
       layout script passed with the clock tree kept, hold +0.102 ns in the
       flow, and 30 layers below li1 equal (``respin-f-9``).
     - ``fp-e-2``; ``respin-f-1``, ``respin-f-9``
   * - H6
     - The targets come from two layouts, release 1.0's and release 1.1's,
       and nothing measured what the keep-out costs.
     - minor
     - The records compare ``fp-e-2`` with both and give the cells moved
       out of the mouths. Open: both structures on the same placement.
     - ``fp-e-2``, ``signoff-9``
   * - H7
     - The draft said that every register sits at the same depth and that
       no cell is added for delay, which no run showed, and its ``hclk``
       counts mixed registers and registers on port paths.
     - minor
     - The floorplan document gives the tree level by level from ``make
       clock-levels`` and the counts from ``make clock-sink-map``, and says
       that the tree builder does not report which cells it adds for delay.
     - ``signoff-9`` (tree step)
   * - H8
     - The non-default rule was taken as the builder's default, and its
       drop blamed on global routing.
     - minor
     - ``-apply_ndr half`` is set in the script. On the final layout of
       ``fp-f-9`` 75 of the 1,724 clock nets keep the rule (``CTS_NDR_0``:
       the default widths at about twice the spacing), among them the two
       clock pins' nets, 67 upper-level nets and 4 leaf nets. Global
       routing may still route a ruled net without the rule where it is
       crowded (its message GRT-0273 named ``hclk`` in ``fp-f-7``); the
       routed spacing of the 75 was not measured.
     - ``signoff-9``; ``fp-f-9`` (count read from its final DEF)
   * - H9
     - Blockages 60 um deep take the start density of columns W and W2 to
       60.2%, over the floorplan's 60%, and the floorplan check still held
       30 um.
     - minor
     - The option takes 45 um (59.3%), and the floorplan check reads
       ``GAP_MOUTH_DEPTH``.
     - ``fp-e-6`` (233 of 233 items on its placement)
   * - H10
     - The south band has no rows under row R1: the flow's tap step cuts the
       rows below the R1 macros, which leaves rows only in the strips and
       gaps, in release 1.1's layout too. The antenna stage's buffer for
       ``u_fft.u_delay5/din0[3]`` then landed 159 um away, in the gap, and
       the pin stayed at 429.60 against 400 (``signoff-9``). Release 1.1
       passed only because its antenna stage found nothing to mend.
     - serious
     - ``BAND_ROWS=kept`` (``flow/band_rows.tcl``) puts the band's 12 row
       pieces and 350 taps back after the tap step, and
       ``flow/band_hold.tcl`` moves the logic that the placement's
       legalizing puts there out again. Release 1.2 makes
       ``BAND_ROWS=kept`` the default. Open: the floorplan check measures
       the band's height, not its rows.
     - ``signoff-9``; ``fp-e-7`` (antenna stage with no violation left,
       sign-off's antenna check passed); ``fp-e-9`` (floorplan check 233
       of 233)

Review of the 125 MHz grade's estimator
---------------------------------------

The grade's estimator proposal (the pair sums of the powers split between
cycles 2 and 3, the branch of cycle 6 with its overflow tests by halves, and
the pool multipliers with two full-adder levels in stage 1) was reviewed
independently against the requirements and the specification. It found no
error in the arithmetic or the cycle timing. Its findings are E1 to E14.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - No case reached the overflow test made when the upper half of ``A``
       or ``B`` holds a set bit: with that test held at 0 the unit bench
       still passed at ``W`` = 12 and 16, seeds 1 to 3.
     - serious
     - ``tests/g125_estimator_cases.py`` stores at segment 16 the rounding
       case of segment 14 moved up by ``W + 7`` bits, and
       ``make g125-estimator-bench`` runs it beside the locked cases. The
       bench takes two stored states a run, so these replace segments 14
       and 15 in that set.
     - ``make g125-estimator-bench`` (30 of 30 runs); with the test held at
       0 the grade's cases fail 15 of 15 runs; ``make
       g125-estimator-bench-bad-input``
   * - E2
     - Nor did any case reach the low case's term for a cross part whose
       upper half holds a set bit while both diagonals lie in their lower
       halves: without the term the bench passed 6 of 6 runs.
     - serious
     - The grade's cases store such a state at segment 17.
     - as E1; without the term the grade's cases fail 15 of 15 runs
   * - E3
     - No target or CI step ran the estimator's unit or arithmetic bench on
       the grade's RTL, so the directed estimator cases and the 200,000
       pool products never met the changed sub-blocks.
     - serious
     - ``make g125-estimator-bench`` and ``make g125-estimator-arithmetic``
       run the locked benches on the grade's copy at ``W`` = 12 to 16,
       seeds 1 to 3. CI runs both at ``W`` = 12 and 16, seed 1, and the
       bad-input target.
     - ``make g125-estimator-bench``, ``make g125-estimator-arithmetic``
       (5 of 5)
   * - E4
     - The grade's section said nothing of verification.
     - minor
     - It lists the benches, widths, seeds and results, the four-state runs
       and the mutants tried on the restructured parts.
     - the specification, section 'Estimator at 8.0 ns'
   * - E5
     - No document included the grade's section.
     - minor
     - The specification includes it under '125 MHz grade', 'Budgets'.
     - a docutils build of the specification, without warnings
   * - E6
     - The section spoke of three stages where five change, said that no
       stage keeps a full carry chain behind a long reduction, although
       pool stage 2 gained a full-adder level in front of its adder, and
       called the powers' levels rows.
     - minor
     - The section names the five stages in three places, says what pool
       stage 2 takes in return and speaks of levels.
     - the specification, section 'Estimator at 8.0 ns'
   * - E7
     - The overflow test was cited from the section 'Weights', which does
       not hold it, the high case was worded "with the upper halves set",
       and the diagonals' compare was given as 23 bits, true at ``W = 16``
       only.
     - minor
     - The section states the base's rule in words, says "the upper half of
       ``A`` or ``B`` holds a set bit" and gives the compare as ``W + 7``
       bits.
     - the specification, section 'Estimator at 8.0 ns'
   * - E8
     - The grade's cycle table put the reference's cycles 28 and 32 to 38
       in the row of cycles 7 to 19.
     - minor
     - A row of its own for cycles 20 to 38.
     - the specification, section 'Estimator at 8.0 ns'
   * - E9
     - Pool stage 2 gained a full-adder level in front of an adder operator,
       the kind that had left the powers short after global routing, and no
       slack was given for it or for cycle 6.
     - serious
     - The section gives both from ``g125-final-2``: at placement pool
       stage 2 +0.049 ns, cycle 6 +0.161 ns; routed, pool stage 2
       +0.209 ns, and cycle 6 -0.096 ns on one endpoint. Open: that miss,
       since the run's ECO stage wrote no database.
     - ``g125-final-2``, its placement and routed databases timed with
       ``flow/endpoint_slack.tcl``
   * - E10
     - The section gave only the added registers, not the area, in the
       estimator's crowded region.
     - minor
     - The section gives the untimed synthesis estimate at ``W = 16``:
       about 13,500 um\ :sup:`2` and 1,600 cells. Open: the estimator
       region's start density on the grade.
     - the specification, section 'Estimator at 8.0 ns'
   * - E11
     - About 47 of the added stage-1 register bits hold constants and stay
       as scan flops under the flow's register keep.
     - minor
     - None in the RTL. The flow keeps every register as written so that the
       RTL and equivalence checks can pair registers, and the section says
       that these bits are kept on purpose.
     - the specification, section 'Estimator at 8.0 ns'
   * - E12
     - The grade's files are whole copies of the respin's, so a later change
       to a replaced respin file would vanish under the grade's copy.
     - serious
     - ``rtl/g125/replaced.sha256`` holds the sha256 of each replaced respin
       file as the grade's copy was made from it, and ``make g125-rtl``
       stops on a difference.
     - ``make g125-rtl-guard-bad-input`` (a solver with one line added); CI
   * - E13
     - With ``FIRST_LEVELS`` at ``LEVELS`` or above no level reads the first
       stage's registers, and the pool's latency silently drops to two.
     - minor
     - Elaboration stops unless ``FIRST_LEVELS`` lies from 0 to
       ``LEVELS - 1``. The unit benches compile with fatal warnings off and
       only warn, but the unit bench caught a bypassed first stage through
       the latency.
     - synthesis and the four-state simulator stop at ``FIRST_LEVELS`` = 5
       and elaborate 0 to 4; ``make g125-bench``
   * - E14
     - The solver's comment on the shift windows held only for the cross
       parts, and the header of the respin's powers still says that the
       pairs are added in the second stage.
     - minor
     - The solver's comment now says which parts read the lower window's
       top bit. The powers are the respin's file, which the grade does not
       replace, so their comment stays.
     - none (comments)

Findings of the 125 MHz grade's sign-off runs
---------------------------------------------

Sign-off's function checks on the grade's RTL (``g125-func-1`` and
``g125-func-2``) found two more faults, which the project's own runs had not
shown, and a run of CI's test command in a fresh clone found a third, in the
project's own check.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A release flop for each unit, one cycle after the reset synchronizer,
       made the sample domain leave reset on the third edge. The locked
       bench releases the reset for two rising edges at bring-up, so the
       units' resets never rose and never fell, and at sign-off's first seed
       the FFT's delay controls behind their closed clock gate started
       unreset: ``no_write_under_read`` failed in all 12 runs at 8.0 ns.
       ``make g125-bench`` had passed at other random starts.
     - serious
     - The release flops are out; the grade keeps the base's two-edge
       release, and its recovery path at 8.0 ns is open with the grade.
     - sign-off's bench, 16 of 16 (``g125-func-2``), in CI
   * - G2
     - Sign-off's mutants, drawn from the grade's own text, catch 25 of 30
       over all modules (85% needed). Survivors lie in the grade's dot
       product and accumulator, ifft32's ``out_valid``, the sample
       registers' snapshot handshake and the input stage's tag.
     - serious
     - Open: tb/ is the locked copy, so the bench that sign-off runs can
       take no better test. Listed in signoff/pending.
     - none yet
   * - G3
     - The grade's scan shift check read the base's netlist: the script took
       the project folder from its own resolved path, and the grade's folder
       links ``tools/`` to the project's. It passed with the base's 1,209-bit
       chains where the grade's have 1,314.
     - serious
     - The script takes the folder as called, without following links.
     - ``make g125-scan-shift`` on the routed netlist of ``g125-final-5``
       (16 chains of 1,314 bits); in a fresh clone with no grade layout it
       fails, as listed
