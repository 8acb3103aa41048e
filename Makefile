# ofdr_combiner: synthesis and layout through the final GDS
include tools/tools.mk
include tools/checks.mk
.DEFAULT_GOAL := all

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NETLIST := build/synth/ofdr_combiner.v
# Synthesis reads a copy of the sources, which the equivalence check then takes as the RTL
SYNTH_SOURCES = $(addprefix $(CURDIR)/build/synth/rtl/,$(notdir $(RTL_FILES)))
SRAM_NAMES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(foreach name,$(SRAM_NAMES),build/lib/$(name)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach name,$(SRAM_NAMES),build/lib/$(name).lef)

# Layout options: the floorplan (banded: rows in front of every macro face, edge: release 1.0's core
# margin), the units' places (script, or free: the placer's choice) and the clock structure
# (balanced: the tree builder's tree from each pin with the gap mouths kept free, designed:
# flow/clock_tree.tcl, stock: the tree builder's trees as they come), the depth of the soft
# blockages at the gap ends and the south band's rows. Release 1.2 is banded, script and balanced,
# with GAP_MOUTH_DEPTH=45 and BAND_ROWS=kept; release 1.1 is banded, script and designed, with
# GAP_MOUTH_DEPTH=30 and BAND_ROWS=cut; release 1.0 is edge, free and stock with
# GAP_MOUTH_DEPTH=30, BAND_ROWS=cut and RESPIN_WEAK_CAP=0.05.
FLOORPLAN ?= banded
UNIT_PLACEMENT ?= script
CLOCK_STRUCTURE ?= balanced
GAP_MOUTH_DEPTH ?= 45
BAND_ROWS ?= kept
export FLOORPLAN UNIT_PLACEMENT CLOCK_STRUCTURE GAP_MOUTH_DEPTH BAND_ROWS
# Setup slack at func ss, in the flow's own view on the extracted wires, that the ECO stage holds on
# the routed database: a layout at or above it passes through unchanged, and repair aims at it. 0 on
# release 1.1's designed structure; 0.15 on the balanced one, whose layouts came out of detailed
# routing between +0.04 and +0.20 ns at sign-off (fp-e-9, fp-e-7), where release 1.2 is to reach
# release 1.1's +0.136 ns and never fall under +0.100 ns.
ECO_SETUP_TARGET ?= $(if $(filter balanced,$(CLOCK_STRUCTURE)),0.15,0)
export ECO_SETUP_TARGET
# Farthest in um that legalizing may move a cell that the ECO stage adds from the point that its
# repair chose, before the cell is placed again at the centre of its pins; one that stays beyond
# stops the flow (floorplan document, Routing and the ECO stage)
ECO_MOVE_LIMIT ?= 30
export ECO_MOVE_LIMIT
# Length limit on the nets that the ECO stage's own repairs route again, as a factor of the half
# perimeter of their pins (tools/eco_route_limits.tcl); 0 sets none, as in the base's layout
ECO_ROUTE_LENGTH_FACTOR ?= 0
export ECO_ROUTE_LENGTH_FACTOR
# 1 lets the placement check hold a cell that stays beyond the bound at its aimed point and move
# its neighbours within the bound to make room (flow/placement_check.tcl); 0, as in the base's
# layout, stops the flow there
ECO_MAKE_ROOM ?= 0
export ECO_MAKE_ROOM
# Hold margin in ns that the shift-mode ECO adds between clk_sample and hclk, whose trees share no
# buffer, since its own extraction reads their skew lighter than sign-off's (flow/eco_shift.tcl);
# 0, as in the base's layout, adds none
ECO_SHIFT_CROSSING_MARGIN ?= 0
export ECO_SHIFT_CROSSING_MARGIN
# Slew limit in ns that the shift-mode ECO holds in its own view: the constraints' 0.75 ns on the
# base's layout. 0.68 ns mended a hold buffer's long net that the stage's extraction read 9% lighter
# than sign-off on the layout of the RTL as it stands (enable-1, release 1.4 at f119980).
ECO_SHIFT_SLEW_LIMIT ?= 0.75
export ECO_SHIFT_SLEW_LIMIT
# 1 puts a well tap beside each cell that reaches farther than ECO_TAP_LIMIT um from one along
# either of its wells (flow/eco_taps.tcl); 0, as in the base's layout, leaves the database alone
ECO_TAP_GAPS ?= 0
export ECO_TAP_GAPS
ECO_TAP_LIMIT ?= 14
export ECO_TAP_LIMIT
# Patches of the synthesis copy of the RTL, for a layout that an ECO then brings to the RTL as it
# stands, and the hierarchy whose flops that ECO takes out of reset (flow/eco_unreset.tcl); the
# equivalence check and sign-off then read the RTL itself. The base's layout is release 1.2's:
# synthesis reads the RTL with the enable synchronizer of the sample registers reset as it was
# then, and the ECO stage takes its two flops out of reset on metal alone. Laid out afresh from the
# RTL as it stands (release 1.4 at f119980), the clk_sample tree had 2,173 cells against 1,552 and
# the clock network drew 30.08 mW against 27.20.
SYNTH_PATCHES ?= eco/base_layout_netlist.diff
ECO_UNRESET ?= u_sample_registers.u_enable_sync
# The respin's change leaves alone the outputs of base cells that drive less than this many pF,
# and rebuilds their values from their inputs: 0.05 on release 1.0's base, 0.09 on the base of the
# banded floorplan, where a nor2b_2's net took 96 um of new wire and reached 0.80 ns (fp-d-7)
RESPIN_WEAK_CAP ?= 0.09
# and leaves alone these nets of the base, whose drivers pass that limit but stand too far from the
# spare groups: none on the base's layout. On the layout of the RTL as it stands (release 1.4 at
# f119980) it was u_estimator._0274_, whose inv_1 took two branches of 81 and 100 um and reached
# 0.88 ns against the 0.75 ns limit, with no free spare within 50 um of it.
RESPIN_WEAK_NETS ?=

WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/sky130hd/ofdr_combiner/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) PROJECT_ROOT=$(CURDIR) $(ORFS_TOOLS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
ROUTE_DRC = $(WORK)/reports/sky130hd/ofdr_combiner/base/5_route_drc.rpt
EXPORT = STAGE_DIR=$(CURDIR)/$(dir $@) $(PNR_RUN) flow/export_stage.tcl
REPORT = STAGE_DIR=$(CURDIR)/$(dir $@) $(PNR_RUN) flow/report_stage.tcl

.PHONY: all synth floorplan place cts grt route eco final spares clocks check-floorplan check-floorplan-moved \
  check-floorplan-thin-band check-floorplan-unit-moved check-floorplan-south-pin-moved check-slack \
  wire-demand grid-drop check-route check-power early equivalence image ci-flow signoff signoff-base signoff-respin power-sources \
  antenna antenna-report-test clock-sink-map clock-levels check-clock-mouths check-clock-mouths-moved \
  check-eco-placement-moved FORCE
all: final

# Stamps: a stage is redone when the content of its inputs changes, not their dates. Each stamp
# holds a hash of the stage's input files and is rewritten only when that hash changes. Outputs
# of earlier stages keep their dates within build/ and are prerequisites as usual.
STAMPS := build/stamps
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_PATCHES) constraints/func.sdc tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS = flow/config.mk flow/layer_rc.tcl flow/pins.tcl flow/memory_grid.tcl flow/macro_placement.tcl flow/channel_blockages.tcl \
  flow/unit_areas.tcl flow/unit_placement.tcl flow/band_rows.tcl flow/pdn.tcl flow/keep_respin_registers.tcl flow/post_floorplan.tcl \
  flow/scan_replace.tcl constraints/func.sdc tools/tools.mk
PLACE_INPUTS = flow/post_global_place.tcl flow/reset_sync_place.tcl flow/reset_tree.tcl flow/spares.tcl flow/scan_stitch.tcl flow/tie_padding.tcl \
  flow/band_hold.tcl
CTS_INPUTS = flow/clock_tree.tcl flow/clock_equal_depth.tcl flow/clock_plan.py flow/gap_mouths.tcl flow/clock_balanced.tcl flow/cts_repair.tcl flow/tie_padding.tcl
GRT_INPUTS = flow/global_route_setup.tcl flow/antennas.tcl
ROUTE_INPUTS = flow/config.mk
ECO_INPUTS = flow/eco.tcl flow/eco_shift.tcl flow/eco_taps.tcl flow/eco_unreset.tcl flow/hold_round.tcl flow/placement_check.tcl flow/extraction.tcl flow/layer_rc.tcl tools/eco_repair.tcl tools/eco_route_limits.tcl constraints/func.sdc constraints/shift.sdc
ANTENNA_INPUTS = flow/antenna_check.tcl flow/antenna_report.tcl flow/antenna_diodes.tcl
FINAL_INPUTS = flow/gds_pins.py flow/draw_units.py
SYNTH_SETTINGS = $(strip $(if $(SYNTH_LATE_DERATE),SYNTH_LATE_DERATE=$(SYNTH_LATE_DERATE)) \
  $(if $(SYNTH_PATCHES),SYNTH_PATCHES=$(SYNTH_PATCHES)))
export SYNTH_LATE_DERATE
FLOORPLAN_SETTINGS = FLOORPLAN=$(FLOORPLAN) UNIT_PLACEMENT=$(UNIT_PLACEMENT) GAP_MOUTH_DEPTH=$(GAP_MOUTH_DEPTH) BAND_ROWS=$(BAND_ROWS) \
  PDN_MET4_PITCH=$(PDN_MET4_PITCH) GAP_CLEAR=$(GAP_CLEAR) BAND_TAP_JUNCTIONS=$(BAND_TAP_JUNCTIONS)
PLACE_SETTINGS = PLACEMENT_DRAW=$(PLACEMENT_DRAW) CLOCK_STRUCTURE=$(CLOCK_STRUCTURE)
CTS_SETTINGS = CLOCK_STRUCTURE=$(CLOCK_STRUCTURE)
ECO_SETTINGS = $(strip ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_MOVE_LIMIT=$(ECO_MOVE_LIMIT) ECO_ROUTE_LENGTH_FACTOR=$(ECO_ROUTE_LENGTH_FACTOR) \
  ECO_MAKE_ROOM=$(ECO_MAKE_ROOM) ECO_SHIFT_CROSSING_MARGIN=$(ECO_SHIFT_CROSSING_MARGIN) ECO_SHIFT_SLEW_LIMIT=$(ECO_SHIFT_SLEW_LIMIT) \
  ECO_TAP_GAPS=$(ECO_TAP_GAPS) ECO_TAP_LIMIT=$(ECO_TAP_LIMIT) $(if $(ECO_UNRESET),ECO_UNRESET=$(ECO_UNRESET)))
$(STAMPS)/%.hash: FORCE
	@STAMP_SETTINGS='$($(shell echo $* | tr a-z A-Z)_SETTINGS)' flow/stamp.sh $@ $($(shell echo $* | tr a-z A-Z)_INPUTS)
FORCE:

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.hash
	rm -rf build/synth/stages build/synth/rtl
	mkdir -p build/synth/rtl
	cp $(RTL_FILES) build/synth/rtl/
	for patch in $(SYNTH_PATCHES); do \
	  patch --quiet --fuzz=0 --no-backup-if-mismatch -p2 -d build/synth/rtl < $$patch || exit 1; \
	done
	$(SYNTH_RUN) $(CURDIR)/$@ $(CURDIR)/build/synth/stages $(SYNTH_SOURCES) 2>&1 | tee build/synth/synth.log
	python3 flow/cells_by_unit.py $@ > build/synth/cells_by_unit.txt

# Synthesis of the RTL as it stands, beside a layout netlist made with SYNTH_PATCHES: sign-off compares
# the layout's netlist with this one
RTL_NETLIST := build/synth_rtl/ofdr_combiner.v
.PHONY: synth-rtl
synth-rtl: $(RTL_NETLIST)
$(RTL_NETLIST): $(STAMPS)/synth.hash
	rm -rf build/synth_rtl
	mkdir -p build/synth_rtl/rtl
	cp $(RTL_FILES) build/synth_rtl/rtl/
	$(SYNTH_RUN) $(CURDIR)/$@ $(CURDIR)/build/synth_rtl/stages \
	  $(addprefix $(CURDIR)/build/synth_rtl/rtl/,$(notdir $(RTL_FILES))) 2>&1 | tee build/synth_rtl/synth.log

# Macro Liberty without the 0.04 ns slew limit on address and mask pins
build/lib/%_TT_1p8V_25C.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	mkdir -p build/lib
	sed '/^ *max_transition *: *0\.04 *; *$$/d' $< > $@

# Macro LEF with an antenna gate area on each input pin, which the kit's LEF lacks
build/lib/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	mkdir -p build/lib
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Floorplan: a fresh flow run from the netlist
floorplan: build/flow/floorplan/ofdr_combiner.def
build/flow/floorplan/ofdr_combiner.def: $(NETLIST) $(SRAM_LIBS) $(SRAM_LEFS) $(STAMPS)/floorplan.hash
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects
	mkdir -p $(RESULTS) $(dir $@)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan
	STAGE_ODB=$(RESULTS)/2_floorplan.odb $(EXPORT)

# Placement with the spare pool and the scan chains, judged at the slow corner
place: build/flow/place/ofdr_combiner.def
build/flow/place/ofdr_combiner.def: build/flow/floorplan/ofdr_combiner.def $(STAMPS)/place.hash
	mkdir -p $(dir $@)
	$(ORFS) do-place
	STAGE_ODB=$(RESULTS)/3_place.odb $(EXPORT)
	STAGE_ODB=$(RESULTS)/3_place.odb $(REPORT)
	LAYOUT_DEF=$(CURDIR)/$@ LAYOUT_PNG=$(CURDIR)/$(dir $@)ofdr_combiner.png DENSITY_PNG=$(CURDIR)/$(dir $@)density.png $(DRAW)

# Clock trees and the repair behind them
cts: build/flow/cts/ofdr_combiner.def
build/flow/cts/ofdr_combiner.def: build/flow/place/ofdr_combiner.def $(STAMPS)/cts.hash
	mkdir -p $(dir $@)
	$(ORFS) do-cts
	STAGE_ODB=$(RESULTS)/4_cts.odb $(EXPORT)
	STAGE_ODB=$(RESULTS)/4_cts.odb PARASITICS=placement $(REPORT)

# Global routing with repair and antenna diodes
grt: build/flow/grt/ofdr_combiner.def
build/flow/grt/ofdr_combiner.def: build/flow/cts/ofdr_combiner.def $(STAMPS)/grt.hash
	mkdir -p $(dir $@)
	$(ORFS) do-5_1_grt
	STAGE_ODB=$(RESULTS)/5_1_grt.odb $(EXPORT)
	STAGE_ODB=$(RESULTS)/5_1_grt.odb PARASITICS=global_routing $(REPORT)

# Detailed routing and filler cells
route: build/flow/route/ofdr_combiner.def
build/flow/route/ofdr_combiner.def: build/flow/grt/ofdr_combiner.def $(STAMPS)/route.hash
	mkdir -p $(dir $@)
	$(ORFS) do-5_2_route do-5_3_fillcell
	STAGE_ODB=$(RESULTS)/5_3_fillcell.odb $(EXPORT)
	STAGE_ODB=$(RESULTS)/5_3_fillcell.odb PARASITICS=extracted $(REPORT)

# Scripted ECO on the routed database
eco: build/flow/eco/ofdr_combiner.def
build/flow/eco/ofdr_combiner.def: build/flow/route/ofdr_combiner.def $(STAMPS)/eco.hash
	mkdir -p $(dir $@)
	ECO_IN=$(RESULTS)/5_3_fillcell.odb ECO_OUT=$(RESULTS)/5_eco.odb ECO_DIR=$(CURDIR)/$(dir $@) \
	  ROUTE_DRC=$(ROUTE_DRC) FUNC_SDC=$(CURDIR)/constraints/func.sdc ECO_REPAIR=$(CURDIR)/tools/eco_repair.tcl \
	  ECO_ROUTE_LIMITS=$(CURDIR)/tools/eco_route_limits.tcl $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(dir $@)eco.log
	ECO_OUT=$(RESULTS)/5_eco.odb ECO_DIR=$(CURDIR)/$(dir $@) ECO_ROUTE_LIMITS=$(CURDIR)/tools/eco_route_limits.tcl \
	  $(PNR_RUN) flow/eco_shift.tcl 2>&1 | tee $(dir $@)eco_shift.log
	ECO_OUT=$(RESULTS)/5_eco.odb $(PNR_RUN) flow/eco_taps.tcl 2>&1 | tee $(dir $@)eco_taps.log
	$(if $(ECO_UNRESET),ECO_OUT=$(RESULTS)/5_eco.odb ECO_DIR=$(CURDIR)/$(dir $@) ECO_UNRESET='$(ECO_UNRESET)' \
	  $(PNR_RUN) flow/eco_unreset.tcl 2>&1 | tee $(dir $@)eco_unreset.log)
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc
	STAGE_ODB=$(RESULTS)/5_eco.odb $(EXPORT)
	STAGE_ODB=$(RESULTS)/5_eco.odb PARASITICS=extracted $(REPORT)

# OpenROAD's antenna check on the layout after the ECO round, a diode at every gate it fails, and
# the check again, on the database that the final stage takes as the flow's 5_route. The
# router's own check passes gates that this one fails (see the floorplan document, Routing).
ANTENNA_CHECK = PROJECT_ROOT=$(CURDIR) THREADS=$(THREADS) openroad -no_init -no_splash -exit flow/antenna_check.tcl
antenna: build/flow/antenna/ofdr_combiner.def
build/flow/antenna/ofdr_combiner.def: build/flow/eco/ofdr_combiner.def $(SRAM_LEFS) $(STAMPS)/antenna.hash
	mkdir -p $(dir $@)after
	rm -f $@
	ANTENNA_DEF=$(CURDIR)/$< ANTENNA_REPORT=$(CURDIR)/$(dir $@)before.rpt ANTENNA_GATES=$(CURDIR)/$(dir $@)before.txt \
	  $(ANTENNA_CHECK) 2>&1 | tee $(dir $@)check_before.log
	ANTENNA_IN=$(RESULTS)/5_eco.odb ANTENNA_OUT=$(RESULTS)/5_route.odb ANTENNA_GATES=$(CURDIR)/$(dir $@)before.txt \
	  ANTENNA_DIR=$(CURDIR)/$(dir $@) $(PNR_RUN) flow/antenna_diodes.tcl 2>&1 | tee $(dir $@)diodes.log
	STAGE_ODB=$(RESULTS)/5_route.odb STAGE_DIR=$(CURDIR)/$(dir $@)after $(PNR_RUN) flow/export_stage.tcl
	ANTENNA_DEF=$(CURDIR)/$(dir $@)after/ofdr_combiner.def ANTENNA_REPORT=$(CURDIR)/$(dir $@)after.rpt \
	  ANTENNA_GATES=$(CURDIR)/$(dir $@)after.txt $(ANTENNA_CHECK) 2>&1 | tee $(dir $@)check_after.log
	@if [ -s $(dir $@)after.txt ]; then echo "antenna: violations left after the diodes, see $(dir $@)after.rpt"; exit 1; fi
	mv $(dir $@)after/ofdr_combiner.def $@
	STAGE_ODB=$(RESULTS)/5_route.odb STAGE_DIR=$(CURDIR)/$(dir $@) PARASITICS=extracted $(PNR_RUN) flow/report_stage.tcl

# The antenna report reader on good, damaged and missing reports
antenna-report-test:
	tclsh flow/test_antenna_report.tcl

# Final database, DEF and GDS. The flow's GDS has its pins on datatype 16 alone, so the pins are
# copied to the drawing datatype, or wires from the chip would stop short of them.
final: build/flow/final/ofdr_combiner.gds
build/flow/final/ofdr_combiner.gds: build/flow/antenna/ofdr_combiner.def $(STAMPS)/final.hash
	mkdir -p $(dir $@)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	STAGE_ODB=$(RESULTS)/6_final.odb $(EXPORT)
	cp $(RESULTS)/6_final.def $(dir $@)ofdr_combiner.def
	klayout -zz -rd input=$(RESULTS)/6_final.gds -rd output=$(CURDIR)/$@ -r flow/gds_pins.py
	LAYOUT_DEF=$(CURDIR)/$(dir $@)ofdr_combiner.def LAYOUT_PNG=$(CURDIR)/$(dir $@)ofdr_combiner.png \
	  DENSITY_PNG=$(CURDIR)/$(dir $@)density.png $(DRAW)
	python3 flow/draw_units.py $(dir $@)ofdr_combiner.def $(dir $@)units.png \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)

# Pictures of a layout and its density
DRAW = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/draw_layout.tcl >$(dir $@)draw_layout.log 2>&1
image: build/flow/place/ofdr_combiner.def
	LAYOUT_DEF=$(CURDIR)/$< LAYOUT_PNG=$(CURDIR)/build/flow/place/ofdr_combiner.png \
	  DENSITY_PNG=$(CURDIR)/build/flow/place/density.png $(DRAW)

# The spare pool's share of the cell area, its reach and its map, on the latest routed database
spares: build/flow/antenna/ofdr_combiner.def
	STAGE_ODB=$(RESULTS)/5_route.odb SPARE_MAP=$(CURDIR)/build/flow/eco/spare_map.txt $(PNR_RUN) flow/check_spares.tcl

# Insertion delay and skew of each clock at both corners, one corner in each session. STOCK_ODB
# adds the same rows for a second database, such as the stock tree on the same placement.
CLOCK_LAYOUTS = built=$(RESULTS)/5_route.odb $(if $(STOCK_ODB),stock=$(STOCK_ODB))
clocks: build/flow/antenna/ofdr_combiner.def
	rm -f build/flow/eco/clocks.txt
	for corner in slow fast; do \
	  for layout in $(CLOCK_LAYOUTS); do \
	    LAYOUT_LABEL=$${layout%%=*} STAGE_ODB=$${layout#*=} CLOCK_CORNER=$$corner \
	      CLOCK_REPORT=$(CURDIR)/build/flow/eco/clocks.txt $(PNR_RUN) flow/check_clocks.tcl || exit 1; \
	  done; \
	done

# Wire demand of the macro grid from the placed design, and the overflow of the global route by
# region with its picture
LAYOUT_LEFS = --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(SRAM_LEFS))
GRT_REPORTS = $(WORK)/reports/sky130hd/ofdr_combiner/base
wire-demand: build/flow/grt/ofdr_combiner.def
	python3 flow/wire_demand.py build/flow/place/ofdr_combiner.def $(LAYOUT_LEFS) \
	  --adjustments-from flow/global_route_setup.tcl --grt-log $(WORK)/logs/sky130hd/ofdr_combiner/base/5_1_grt.log \
	  --summary build/flow/grt/wire_demand.rst > /dev/null
	python3 flow/overflow_map.py build/flow/grt/ofdr_combiner.def $$(ls -t $(GRT_REPORTS)/congestion*.rpt | head -1) \
	  $(LAYOUT_LEFS) --png build/flow/grt/overflow.png | tee build/flow/grt/overflow_by_region.txt

# Static drop of the supply grid at global routing, fed at the met5 strap ends
grid-drop: build/flow/grt/ofdr_combiner.def
	mkdir -p build/flow/grt/drop
	STAGE_DEF=$(CURDIR)/build/flow/grt/ofdr_combiner.def STAGE_SDC=$(RESULTS)/5_1_grt.sdc \
	  SUPPLY_FEEDS=$(CURDIR)/build/flow/grt/supply_feeds.txt DROP_DIR=$(CURDIR)/build/flow/grt/drop \
	  $(PNR_RUN) flow/grid_drop.tcl 2>&1 | tee build/flow/grt/drop/drop.log

# The project's own check of the placed design against the floorplan and scan targets
check-floorplan: build/flow/place/ofdr_combiner.def
	UNIT_PLACEMENT=$(UNIT_PLACEMENT) STAGE_ODB=$(RESULTS)/3_place.odb START_CELLS=build/flow/floorplan/logic_cells.txt \
	  $(PNR_RUN) flow/check_floorplan.tcl

# The floorplan check must fail on the placement with the east pins moved into channel C2
check-floorplan-moved: build/flow/place/ofdr_combiner.def
	GOOD_ODB=$(RESULTS)/3_place.odb BAD_ODB=$(CURDIR)/build/flow/place/east_moved.odb \
	  $(PNR_RUN) tests/move_east_pins.tcl
	! STAGE_ODB=$(CURDIR)/build/flow/place/east_moved.odb START_CELLS=build/flow/floorplan/logic_cells.txt \
	  $(PNR_RUN) flow/check_floorplan.tcl

# The channel-height check must pass the banded placement and fail on a copy with row R1 a grid
# step lower, which leaves one row in the south band, and a channel and C4 a step thinner
check-floorplan-thin-band: build/flow/place/ofdr_combiner.def
	STAGE_ODB=$(RESULTS)/3_place.odb START_CELLS=build/flow/floorplan/logic_cells.txt FLOORPLAN=banded \
	  $(PNR_RUN) flow/check_floorplan.tcl > build/flow/place/thin_band_good.txt || true
	! grep "^FAIL \(outline\|channel_height\|band\)" build/flow/place/thin_band_good.txt
	grep -q "^PASS channel_height: .* band between the core's south edge" build/flow/place/thin_band_good.txt
	GOOD_ODB=$(RESULTS)/3_place.odb BAD_ODB=$(CURDIR)/build/flow/place/thin_band.odb $(PNR_RUN) tests/thin_band.tcl
	STAGE_ODB=$(CURDIR)/build/flow/place/thin_band.odb START_CELLS=build/flow/floorplan/logic_cells.txt FLOORPLAN=banded \
	  $(PNR_RUN) flow/check_floorplan.tcl > build/flow/place/thin_band.txt || true
	grep "^FAIL channel_height: .* band between the core's south edge" build/flow/place/thin_band.txt
	grep "^FAIL channel_height: .* channel between" build/flow/place/thin_band.txt
	grep "^FAIL channel_height: .* C4 between" build/flow/place/thin_band.txt

# The floorplan check must pass a placement made with UNIT_PLACEMENT=script and fail on it with the
# combiner's cells moved into the W2 slot
check-floorplan-unit-moved: build/flow/place/ofdr_combiner.def
	UNIT_PLACEMENT=script STAGE_ODB=$(RESULTS)/3_place.odb START_CELLS=build/flow/floorplan/logic_cells.txt \
	  $(PNR_RUN) flow/check_floorplan.tcl
	GOOD_ODB=$(RESULTS)/3_place.odb BAD_ODB=$(CURDIR)/build/flow/place/unit_moved.odb \
	  $(PNR_RUN) tests/move_unit.tcl
	! UNIT_PLACEMENT=script STAGE_ODB=$(CURDIR)/build/flow/place/unit_moved.odb START_CELLS=build/flow/floorplan/logic_cells.txt \
	  $(PNR_RUN) flow/check_floorplan.tcl | tee build/flow/place/unit_moved.log
	grep -q "^FAIL unit_place: combiner" build/flow/place/unit_moved.log

# The floorplan check must pass the placement and fail on a copy with scan_in[3] under the macro of
# row R1 west of its gap and the pins of chains 12 and 13 swapped
check-floorplan-south-pin-moved: build/flow/place/ofdr_combiner.def
	UNIT_PLACEMENT=$(UNIT_PLACEMENT) STAGE_ODB=$(RESULTS)/3_place.odb START_CELLS=build/flow/floorplan/logic_cells.txt \
	  $(PNR_RUN) flow/check_floorplan.tcl | tee build/flow/place/south_pin_good.log
	grep -q "^PASS south_pin_clear" build/flow/place/south_pin_good.log
	grep -q "^PASS south_pin_order" build/flow/place/south_pin_good.log
	GOOD_ODB=$(RESULTS)/3_place.odb BAD_ODB=$(CURDIR)/build/flow/place/south_pin_moved.odb \
	  $(PNR_RUN) tests/move_south_pin.tcl
	! UNIT_PLACEMENT=$(UNIT_PLACEMENT) STAGE_ODB=$(CURDIR)/build/flow/place/south_pin_moved.odb \
	  START_CELLS=build/flow/floorplan/logic_cells.txt \
	  $(PNR_RUN) flow/check_floorplan.tcl | tee build/flow/place/south_pin_moved.log
	grep -q "^FAIL south_pin_clear: .*scan_in\[3\] at" build/flow/place/south_pin_moved.log
	grep -q "^FAIL south_pin_order: chain 12:" build/flow/place/south_pin_moved.log
	grep -q "^FAIL south_pin_order: chain 13:" build/flow/place/south_pin_moved.log

# Clock sinks by clock and region of the macro grid, on the placement (floorplan document, Clock trees)
clock-sink-map: build/flow/place/ofdr_combiner.def
	STAGE_ODB=$(RESULTS)/3_place.odb PDK_ROOT=$(PDK_ROOT) $(PNR_RUN) flow/clock_sink_map.tcl | tee build/flow/place/clock_sink_map.txt

# The clock trees level by level after the tree step (floorplan document, Clock trees)
clock-levels: build/flow/cts/ofdr_combiner.def
	STAGE_ODB=$(RESULTS)/4_cts.odb PDK_ROOT=$(PDK_ROOT) $(PNR_RUN) flow/clock_levels.tcl | tee build/flow/cts/clock_levels.txt

# No cell of a clock network in a gap mouth, on the final database (CLOCK_STRUCTURE=balanced)
check-clock-mouths: build/flow/final/ofdr_combiner.def
	STAGE_ODB=$(BASE_ODB) $(PNR_RUN) flow/check_clock_mouths.tcl | tee build/flow/final/clock_mouths.txt

# The gap-mouth check must fail on a copy of that database with one clock buffer moved into a mouth
check-clock-mouths-moved: build/flow/final/ofdr_combiner.def
	IN_ODB=$(BASE_ODB) OUT_ODB=$(CURDIR)/build/flow/final/clock_in_mouth.odb $(PNR_RUN) tests/move_clock_cell.tcl
	! STAGE_ODB=$(CURDIR)/build/flow/final/clock_in_mouth.odb $(PNR_RUN) flow/check_clock_mouths.tcl | tee build/flow/final/clock_in_mouth.txt
	grep -q "^FAIL clock_mouth: 1 clock cells" build/flow/final/clock_in_mouth.txt

# The ECO stage's placement check on the routed database with one new buffer aimed into an SRAM: it
# must place the buffer again by its pins and pass, fail on it with a bound of 0 um but pass at that
# bound once the buffer is taken out again, and fail on a new buffer that has no place before
# legalizing
ECO_MOVED = STAGE_ODB=$(RESULTS)/5_3_fillcell.odb $(PNR_RUN) tests/eco_cell_moved.tcl
check-eco-placement-moved: build/flow/route/ofdr_combiner.def
	mkdir -p build/flow/eco
	ECO_MOVE_LIMIT=$(ECO_MOVE_LIMIT) MOVE_CASE=aimed $(ECO_MOVED) | tee build/flow/eco/cell_moved.log
	grep -q "^eco test placement slew 1: moved_buffer[0-9]* re-placed" build/flow/eco/cell_moved.log
	grep -q "^eco test placement slew 1: 1 cells added, .* 1 re-placed" build/flow/eco/cell_moved.log
	! ECO_MOVE_LIMIT=0 MOVE_CASE=aimed $(ECO_MOVED) | tee build/flow/eco/cell_moved_bound_0.log
	grep -q "1 added cells stay beyond 0.0 um after re-placing: moved_buffer" build/flow/eco/cell_moved_bound_0.log
	ECO_MOVE_LIMIT=0 MOVE_CASE=undone $(ECO_MOVED) | tee build/flow/eco/cell_undone.log
	grep -q "^eco test placement slew 1: 0 cells added, .* 1 re-placed, 1 beyond the bound taken out again" build/flow/eco/cell_undone.log
	! ECO_MOVE_LIMIT=$(ECO_MOVE_LIMIT) MOVE_CASE=unplaced $(ECO_MOVED) | tee build/flow/eco/cell_unplaced.log
	grep -q "1 added cells have no aimed point before legalizing: moved_buffer" build/flow/eco/cell_unplaced.log

# Negative slack at placement fails unless signoff/pending lists it
check-slack: build/flow/place/ofdr_combiner.def
	python3 flow/check_slack.py build/flow/place/timing_summary.txt place

# The routed database: constraints, macros, supplies, wiring, router DRC and slack
check-route: build/flow/eco/ofdr_combiner.def
	STAGE_ODB=$(RESULTS)/5_eco.odb DRC_REPORT=$(CURDIR)/build/flow/eco/eco_drc.rpt $(PNR_RUN) flow/check_route.tcl 2>&1 \
	  | tee build/flow/eco/check_route.log
	@! grep -E "not found|does nothing|matches nothing" build/flow/eco/check_route.log
	python3 flow/check_slack.py build/flow/eco/timing_summary.txt route

# The sign-off configuration feeds the grid at the strap ends of the routed layout
# The respin keeps the base's grid, so both configurations get the same points.
power-sources: build/flow/eco/ofdr_combiner.def
	python3 flow/power_sources.py build/flow/eco/supply_feeds.txt signoff/ofdr_combiner.toml
	python3 flow/power_sources.py build/flow/eco/supply_feeds.txt signoff/ofdr_combiner_respin.toml
check-power: build/flow/eco/ofdr_combiner.def
	python3 flow/power_sources.py build/flow/eco/supply_feeds.txt signoff/ofdr_combiner.toml --check
	python3 flow/power_sources.py build/flow/eco/supply_feeds.txt signoff/ofdr_combiner_respin.toml --check

# Sign-off's early checks of the constraints and taps on the placed layout
early: build/flow/place/ofdr_combiner.def
	signoff run signoff/ofdr_combiner.toml --early build/flow/place/ofdr_combiner.def

# The routed netlist after the ECO round against the RTL
equivalence: build/flow/eco/ofdr_combiner.def
	$(EQUIV_RUN) build/flow/eco/ofdr_combiner.v build/synth/stages build/equivalence \
	  $(if $(SYNTH_PATCHES),$(addprefix $(CURDIR)/,$(RTL_FILES)),$(SYNTH_SOURCES))

# Hand-off views of each revision for the chip: GDS, LEF abstract, Liberty at the slow and the fast
# corner, the netlist with and without supply pins, SPEF at max and min RC and the SDC of each mode,
# in build/handoff/REVISION/. The respin's final database comes from its own ECO targets.
.PHONY: handoff handoff-base handoff-respin handoff-notes handoff-notes-base handoff-notes-respin
HANDOFF := build/handoff
BASE_ODB := $(RESULTS)/6_final.odb
BASE_GDS := build/flow/final/ofdr_combiner.gds
RESPIN_GOAL ?= respin-final
RESPIN_ODB ?= build/respin/final/ofdr_combiner.odb
RESPIN_GDS ?= build/respin/final/ofdr_combiner.gds
CORNER_SLOW := ss_100C_1v60
CORNER_FAST := ff_n40C_1v95
HANDOFF_FILES := ofdr_combiner.gds ofdr_combiner.lef ofdr_combiner.def ofdr_combiner.v ofdr_combiner_power.v \
  ofdr_combiner_max.spef ofdr_combiner_min.spef ofdr_combiner_$(CORNER_SLOW).lib \
  ofdr_combiner_$(CORNER_FAST).lib ofdr_combiner_func.sdc ofdr_combiner_shift.sdc

handoff: handoff-base handoff-respin handoff-g125

handoff-base: $(BASE_GDS) $(HANDOFF)/views.sdc
	$(call handoff_views,base,$(BASE_ODB),$(BASE_GDS))

# The base's final stage comes first, since it writes the database that the respin's ECO starts from
handoff-respin: $(BASE_GDS) $(RESPIN_GOAL) $(HANDOFF)/views.sdc
	$(call handoff_views,respin,$(RESPIN_ODB),$(RESPIN_GDS))

# Liberty views are written from the functional constraints without a driving cell on the clock
# ports, since the model would count that cell into every arc.
$(HANDOFF)/views.sdc: constraints/func.sdc
	mkdir -p $(dir $@)
	sed '/^set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' $< > $@
	grep -q -- '^set_driving_cell.*-no_clocks' $@

# One layout session, one extraction for each RC corner, then one timing session for each Liberty
# corner and for each mode's SDC as sign-off reads it. A failed session shows the end of its log.
HANDOFF_SESSION = > $$log 2>&1 || { tail -n 20 $$log; exit 1; }

# handoff_views REVISION, ODB, GDS
define handoff_views
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(3) $(HANDOFF)/$(1)/ofdr_combiner.gds
	log=$(HANDOFF)/$(1)/layout.log; HANDOFF_ODB=$(abspath $(2)) HANDOFF_DIR=$(CURDIR)/$(HANDOFF)/$(1) \
	  $(PNR_RUN) flow/handoff_layout.tcl $(HANDOFF_SESSION)
	for rc in max min; do \
	  log=$(HANDOFF)/$(1)/spef_$$rc.log; \
	  HANDOFF_DEF=$(CURDIR)/$(HANDOFF)/$(1)/ofdr_combiner.def HANDOFF_RC=$$rc \
	    HANDOFF_SPEF=$(CURDIR)/$(HANDOFF)/$(1)/ofdr_combiner_$$rc.spef PROJECT_ROOT=$(CURDIR) \
	    openroad -no_init -no_splash -exit -threads $(THREADS) flow/handoff_spef.tcl $(HANDOFF_SESSION); \
	done
	for corner in $(CORNER_SLOW):max $(CORNER_FAST):min; do \
	  log=$(HANDOFF)/$(1)/liberty_$${corner%:*}.log; \
	  HANDOFF_ODB=$(abspath $(2)) HANDOFF_CORNER=$${corner%:*} SIGNOFF_MODE=func \
	    HANDOFF_SPEF=$(CURDIR)/$(HANDOFF)/$(1)/ofdr_combiner_$${corner#*:}.spef HANDOFF_SDC=$(CURDIR)/$(HANDOFF)/views.sdc \
	    HANDOFF_LIBERTY=$(CURDIR)/$(HANDOFF)/$(1)/ofdr_combiner_$${corner%:*}.lib \
	    $(PNR_RUN) flow/handoff_timing.tcl $(HANDOFF_SESSION); \
	done
	for mode in func shift; do \
	  log=$(HANDOFF)/$(1)/sdc_$$mode.log; \
	  HANDOFF_ODB=$(abspath $(2)) HANDOFF_CORNER=$(CORNER_SLOW) SIGNOFF_MODE=$$mode \
	    HANDOFF_SPEF=$(CURDIR)/$(HANDOFF)/$(1)/ofdr_combiner_max.spef HANDOFF_SDC=$(CURDIR)/constraints/$$mode.sdc \
	    HANDOFF_SDC_OUT=$(CURDIR)/$(HANDOFF)/$(1)/ofdr_combiner_$$mode.sdc \
	    $(PNR_RUN) flow/handoff_timing.tcl $(HANDOFF_SESSION); \
	done
	cd $(HANDOFF)/$(1) && for file in $(HANDOFF_FILES); do \
	  test -s $$file || { echo "handoff: $(1)/$$file is missing or empty"; exit 1; }; \
	done
	ls -l $(HANDOFF)/$(1)
endef

# The flow's last timing reading of each revision's final layout, beside sign-off's: OpenROAD
# extracts with the kit's calibre rules (max, min), then one session a mode and corner.
# final_timing REVISION, DEF, ODB
define final_timing
	rm -rf build/timing/$(1)
	mkdir -p build/timing/$(1)
	for rc in max min; do \
	  log=build/timing/$(1)/spef_$$rc.log; \
	  HANDOFF_DEF=$(abspath $(2)) HANDOFF_RC=$$rc HANDOFF_SPEF=$(CURDIR)/build/timing/$(1)/$$rc.spef \
	    PROJECT_ROOT=$(CURDIR) openroad -no_init -no_splash -exit -threads $(THREADS) flow/handoff_spef.tcl \
	    $(HANDOFF_SESSION); \
	done
	for mode in func shift; do for corner in $(CORNER_SLOW):max $(CORNER_FAST):min; do \
	  log=build/timing/$(1)/$${mode}_$${corner%:*}.log; \
	  FINAL_ODB=$(abspath $(3)) FINAL_CORNER=$${corner%:*} FINAL_MODE=$$mode \
	    FINAL_SPEF=$(CURDIR)/build/timing/$(1)/$${corner#*:}.spef FINAL_SDC=$(CURDIR)/constraints/$$mode.sdc \
	    FINAL_TIMING_REPORT=$(CURDIR)/build/timing/$(1)/slack.txt $(PNR_RUN) flow/final_timing.tcl \
	    $(HANDOFF_SESSION); \
	done; done
	@echo "final-timing $(1): worst slack in ns by mode and corner, on OpenROAD's extraction"
	@cat build/timing/$(1)/slack.txt
endef
.PHONY: final-timing final-timing-respin
final-timing: build/flow/final/ofdr_combiner.gds
	$(call final_timing,base,build/flow/final/ofdr_combiner.def,$(BASE_ODB))
final-timing-respin: $(RESPIN_GOAL)
	$(call final_timing,respin,build/respin/final/ofdr_combiner.def,$(RESPIN_ODB))

# Clock figures of a final layout at the slow and the fast corner, for comparing clock structures:
# insertion delay and skew of each clock over every register and macro clock pin and over the port
# registers, the clock network's power at the workload's activity, and the largest difference in
# cell count between two registers' clock paths. Extraction as in final-timing, then one timing
# session a corner. The activity is the workload's on the layout's own netlist, as sign-off's
# power check writes it, and the macros draw what the sign-off configuration allows them.
SIGNOFF_ACTIVITY := build/signoff/power/activity/activity.tcl
MACRO_MW = $(shell python3 -c 'import tomllib; power = tomllib.load(open("signoff/ofdr_combiner.limits.toml", "rb"))["power"]; \
  print(" ".join(f"{name} {mw}" for name, mw in power["macro_mw"].items()))')

$(SIGNOFF_ACTIVITY): build/flow/final/ofdr_combiner.gds
	signoff run signoff/ofdr_combiner.toml --only power --out build/signoff/power

# clock_figures LABEL, DEF, ODB, ACTIVITY
define clock_figures
	rm -rf build/clock_figures/$(1)
	mkdir -p build/clock_figures/$(1)
	@test -s $(4) || { echo "clock-figures: no activity file $(4)"; exit 1; }
	for rc in max min; do \
	  log=build/clock_figures/$(1)/spef_$$rc.log; \
	  HANDOFF_DEF=$(abspath $(2)) HANDOFF_RC=$$rc HANDOFF_SPEF=$(CURDIR)/build/clock_figures/$(1)/$$rc.spef \
	    PROJECT_ROOT=$(CURDIR) openroad -no_init -no_splash -exit -threads $(THREADS) flow/handoff_spef.tcl \
	    $(HANDOFF_SESSION); \
	done
	for corner in $(CORNER_SLOW):max $(CORNER_FAST):min; do \
	  log=build/clock_figures/$(1)/figures_$${corner%:*}.log; \
	  FIGURES_ODB=$(abspath $(3)) FIGURES_CORNER=$${corner%:*} FIGURES_LABEL=$(1) \
	    FIGURES_SPEF=$(CURDIR)/build/clock_figures/$(1)/$${corner#*:}.spef FIGURES_ACTIVITY=$(abspath $(4)) \
	    FIGURES_MACRO_MW="$(MACRO_MW)" FIGURES_REPORT=$(CURDIR)/build/clock_figures/$(1)/clock_figures.txt \
	    $(PNR_RUN) flow/clock_figures.tcl $(HANDOFF_SESSION); \
	done
	@cat build/clock_figures/$(1)/clock_figures.txt
endef

.PHONY: clock-figures clock-figures-layout clock-figures-cut
clock-figures: build/flow/final/ofdr_combiner.gds $(SIGNOFF_ACTIVITY)
	$(call clock_figures,base,build/flow/final/ofdr_combiner.def,$(BASE_ODB),$(SIGNOFF_ACTIVITY))

# Any final layout: FIGURES_ODB with FIGURES_DEF written from it, FIGURES_ACTIVITY from sign-off's
# power check on that layout, and FIGURES_LABEL, which names the folder
clock-figures-layout:
	@test -n "$(FIGURES_ODB)" -a -n "$(FIGURES_DEF)" -a -n "$(FIGURES_ACTIVITY)" -a -n "$(FIGURES_LABEL)" || \
	  { echo "clock-figures-layout: set FIGURES_ODB, FIGURES_DEF, FIGURES_ACTIVITY and FIGURES_LABEL"; exit 1; }
	$(call clock_figures,$(FIGURES_LABEL),$(FIGURES_DEF),$(FIGURES_ODB),$(FIGURES_ACTIVITY))

# The clock figures must fail on a copy of a final database with one flip-flop's clock pin cut,
# and say that no clock reaches it; the base's final layout unless FIGURES_ODB and the rest are set
CUT_ODB := $(CURDIR)/build/clock_figures/cut_register_clock.odb
clock-figures-cut:
	mkdir -p build/clock_figures
	IN_ODB=$(abspath $(or $(FIGURES_ODB),$(BASE_ODB))) OUT_ODB=$(CUT_ODB) $(PNR_RUN) tests/cases/clocks/cut_register_clock.tcl
	! $(MAKE) --no-print-directory clock-figures-layout FIGURES_LABEL=cut FIGURES_ODB=$(CUT_ODB) \
	  FIGURES_DEF=$(or $(FIGURES_DEF),build/flow/final/ofdr_combiner.def) FIGURES_ACTIVITY=$(or $(FIGURES_ACTIVITY),$(SIGNOFF_ACTIVITY))
	grep "^FAIL cut .*: no clock reaches .*/CLK$$" build/clock_figures/cut/clock_figures.txt

# Committed hand-off notes in doc/handoff/: the pin order, the spare-cell map and each revision's
# timing summary from its sign-off report
SIGNOFF_REPORTS ?= build/signoff
handoff-notes: handoff-notes-base handoff-notes-respin

handoff-notes-base: $(BASE_GDS)
	mkdir -p doc/handoff
	PIN_DB=$(BASE_ODB) PIN_REVISION=base PIN_ORDER=$(CURDIR)/doc/handoff/pin_order.txt $(PNR_RUN) flow/pin_order.tcl
	SPARE_DB=$(BASE_ODB) SPARE_REVISION=base SPARE_MAP=$(CURDIR)/doc/handoff/spare_map.txt $(PNR_RUN) flow/spare_map.tcl
	python3 flow/timing_summary.py $(SIGNOFF_REPORTS)/ofdr_combiner base doc/handoff/timing_base.txt

handoff-notes-respin: handoff-notes-base $(RESPIN_GOAL)
	SPARE_DB=$(abspath $(RESPIN_ODB)) SPARE_REVISION=respin SPARE_MAP=$(CURDIR)/doc/handoff/spare_map.txt \
	  SPARE_BASE_MAP=$(CURDIR)/doc/handoff/spare_map.txt $(PNR_RUN) flow/spare_map.tcl
	python3 flow/timing_summary.py $(SIGNOFF_REPORTS)/ofdr_combiner-respin respin doc/handoff/timing_respin.txt

# The flow's part of continuous integration, at full size through detailed routing and the ECO round
ci-flow: antenna
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory check-slack
	$(MAKE) --no-print-directory check-route
	$(MAKE) --no-print-directory check-power

# The 125 MHz grade is open after three attempts at 8.0 ns: its layout does not reach the GDS, so a
# failure of its flow or sign-off stands as listed while signoff/pending has the row g125_open, and
# fails once the row is gone
G125_LISTED = { grep -q '^g125_open ' signoff/pending && echo "listed: the 125 MHz grade failed, open in signoff/pending (g125_open)"; }

# Continuous integration, the README's test command: models, the sign-off command's function
# checks, and the flow at full size, for the base and then for the 125 MHz grade
.PHONY: ci model-tests
model-tests:
	python3 -m unittest discover -s model -t . -p 'test_*.py'

ci: model-tests antenna-report-test
	signoff run signoff/ofdr_combiner.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory fourstate
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=build/flow/eco/ofdr_combiner.v
	$(MAKE) --no-print-directory base-netlist-check base-netlist-check-bad-input
	$(MAKE) --no-print-directory g125-design
	$(MAKE) --no-print-directory g125-estimator-bench G125_ESTIMATOR_WIDTHS="12 16" G125_ESTIMATOR_SEEDS=1
	$(MAKE) --no-print-directory g125-estimator-arithmetic G125_ESTIMATOR_WIDTHS="12 16"
	$(MAKE) --no-print-directory g125-estimator-bench-bad-input
	$(MAKE) --no-print-directory g125-rtl-guard-bad-input
	signoff run signoff/ofdr_combiner_g125.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_g125
	$(MAKE) --no-print-directory g125-fourstate
	$(MAKE) --no-print-directory g125-route g125-check-floorplan || $(G125_LISTED)
	$(MAKE) --no-print-directory g125-scan-shift SCAN_NETLIST=build/flow/route/ofdr_combiner.v || $(G125_LISTED)
	$(MAKE) --no-print-directory g125-ci-flow || $(G125_LISTED)

# Sign-off of both revisions and the 125 MHz grade from a clean checkout. The base first: the layout
# to GDS, the project's own checks of what the command does not measure, then the whole command in
# both modes at every corner. Then the respin: its metal-only layout on the base's final database,
# the comparison of the layers below li1, the scan shift, and its own whole run. Then the grade, in
# its own folder (grade.mk). Every step runs, and the target fails if any of them failed.
SIGNOFF_FLAGS ?=
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-respin || status=1; \
	$(MAKE) --no-print-directory g125-signoff || $(G125_LISTED) || status=1; \
	exit $$status

# Each revision alone; the respin's half takes the base's final database as it stands
signoff-base: final
	@status=0; \
	$(MAKE) --no-print-directory synth-rtl || { echo "signoff: synth-rtl failed"; status=1; }; \
	for check in final-timing check-power check-floorplan spares clocks fourstate $(if $(filter balanced,$(CLOCK_STRUCTURE)),check-clock-mouths); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=build/flow/final/ofdr_combiner.v || { echo "signoff: scan-shift failed"; status=1; }; \
	signoff run signoff/ofdr_combiner.toml $(SIGNOFF_FLAGS) || { echo "signoff: the sign-off run failed"; status=1; }; \
	exit $$status

signoff-respin: final
	@status=0; \
	$(MAKE) --no-print-directory respin-final respin-design respin-synth || { echo "signoff: the respin's layout failed"; status=1; }; \
	$(MAKE) --no-print-directory respin-compare || { echo "signoff: respin-compare failed"; status=1; }; \
	$(MAKE) --no-print-directory final-timing-respin || { echo "signoff: final-timing-respin failed"; status=1; }; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=build/respin/final/ofdr_combiner.v || { echo "signoff: the respin's scan-shift failed"; status=1; }; \
	signoff run signoff/ofdr_combiner_respin.toml $(SIGNOFF_FLAGS) || { echo "signoff: the respin's sign-off run failed"; status=1; }; \
	exit $$status

# Respin: the patches of eco/ applied in order to a copy of the frozen RTL, which itself stays as
# it is so that the targets above rebuild the base revision. The off copy is the respin with its
# switch FADE_HOLD at 0, which must behave as the base revision.
RESPIN := build/respin
RESPIN_PATCHES := eco/fade_hold.diff eco/fade_status.diff
RESPIN_NETLIST := $(RESPIN)/synth/ofdr_combiner.v
RESPIN_PATCHED := $(RESPIN)/patch/ofdr_combiner.v
BENCH_TESTS ?= $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: respin-rtl respin-synth respin-gates respin-equivalence respin-off-equivalence respin-off-bench
respin-rtl: $(RESPIN)/rtl/files.f
$(RESPIN)/rtl/files.f: $(RTL_FILES) $(RESPIN_PATCHES)
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	cp $(RTL_FILES) $(dir $@)
	for patch in $(RESPIN_PATCHES); do \
	  patch --quiet --fuzz=0 --no-backup-if-mismatch -p2 -d $(dir $@) < $$patch || exit 1; \
	done
	printf '%s\n' $(addprefix $(CURDIR)/$(dir $@),$(notdir $(RTL_FILES))) > $@

$(RESPIN)/off/rtl/files.f: $(RESPIN)/rtl/files.f
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	cp $$(cat $<) $(dir $@)
	sed -i "s/parameter bit FADE_HOLD = 1'b1/parameter bit FADE_HOLD = 1'b0/" $(dir $@)ofdr_combiner.sv
	grep -q "parameter bit FADE_HOLD = 1'b0" $(dir $@)ofdr_combiner.sv
	printf '%s\n' $(addprefix $(CURDIR)/$(dir $@),$(notdir $(RTL_FILES))) > $@

# Synthesis of the patched copy with the base revision's script and constraints
respin-synth: $(RESPIN_NETLIST)
$(RESPIN_NETLIST): $(RESPIN)/rtl/files.f constraints/func.sdc tools/synth.tcl tools/tools.mk
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	$(SYNTH_RUN) $(CURDIR)/$@ $(CURDIR)/$(dir $@)stages $$(cat $<) 2>&1 | tee $(dir $@)synth.log
	python3 flow/cells_by_unit.py $@ > $(dir $@)cells_by_unit.txt

# With SYNTH_PATCHES, the change is found between the base's layout netlist and a synthesis of the
# patched copy through the same patches, so that it holds the respin's change alone; the base's
# layout already has the ECO that brings it to the RTL as it stands
RESPIN_LAYOUT_NETLIST := $(if $(SYNTH_PATCHES),$(RESPIN)/synth_layout/ofdr_combiner.v,$(RESPIN_NETLIST))
$(RESPIN)/synth_layout/ofdr_combiner.v: $(RESPIN)/rtl/files.f $(SYNTH_PATCHES) constraints/func.sdc tools/synth.tcl tools/tools.mk
	rm -rf $(dir $@)
	mkdir -p $(dir $@)rtl
	cp $$(cat $<) $(dir $@)rtl/
	for patch in $(SYNTH_PATCHES); do \
	  patch --quiet --fuzz=0 --no-backup-if-mismatch -p2 -d $(dir $@)rtl < $$patch || exit 1; \
	done
	$(SYNTH_RUN) $(CURDIR)/$@ $(CURDIR)/$(dir $@)stages $(addprefix $(CURDIR)/$(dir $@)rtl/,$(notdir $(RTL_FILES))) \
	  2>&1 | tee $(dir $@)synth.log

# The gates of each change as a patch of the base netlist in the spare pool's cell types, each
# change under 30 gates. A new synthesis of the whole design can't be compared with the base cell
# by cell, because synthesis rebuilds logic far from the change.
respin-gates: $(RESPIN_PATCHED)
$(RESPIN_PATCHED): $(RTL_NETLIST) flow/respin_netlist.py
	mkdir -p $(dir $@)
	python3 flow/respin_netlist.py $(RTL_NETLIST) $@ $(dir $@)gates.txt

# The respin netlist and the patched base netlist against the patched RTL, and the base netlist
# against the off copy; the base netlist is the synthesis of the RTL as it stands
respin-equivalence: $(RESPIN_NETLIST) $(RESPIN_PATCHED)
	$(EQUIV_RUN) $(RESPIN_NETLIST) $(RESPIN)/synth/stages $(RESPIN)/equivalence $$(cat $(RESPIN)/rtl/files.f)
	$(EQUIV_RUN) $(RESPIN_PATCHED) build/synth_rtl/stages $(RESPIN)/patch/equivalence $$(cat $(RESPIN)/rtl/files.f)
respin-off-equivalence: $(RTL_NETLIST) $(RESPIN)/off/rtl/files.f
	$(EQUIV_RUN) $(RTL_NETLIST) build/synth_rtl/stages $(RESPIN)/off/equivalence $$(cat $(RESPIN)/off/rtl/files.f)

# The base revision's testbench on the off copy
respin-off-bench: $(RESPIN)/off/rtl/files.f
	$(BENCH_RUN) $(RESPIN)/off/rtl $(RESPIN)/off/bench $(BENCH_TESTS)

# Respin: the patched RTL's netlist compared with the base netlist, the difference mapped onto the
# spare cells of the base's final database and wired on metal only, then the final views. The
# patched netlist comes from the respin's synthesis target.
RESPIN_NETLIST ?= build/respin/synth/ofdr_combiner.v
RESPIN_BASE ?= $(RESULTS)/6_final.odb
RESPIN_BASE_GDS ?= build/flow/final/ofdr_combiner.gds
RESPIN_RESULTS := $(WORK)/results/sky130hd/ofdr_combiner/respin
CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ROUTE_THREADS ?= $(THREADS)
# KLayout's Python module runs the layer comparison
PYTHON_EXE ?= python3

.PHONY: respin-change respin-eco respin-final respin-compare respin-compare-moved respin-design \
  respin-layout-equivalence
respin-change: build/respin/eco/change.tcl
build/respin/eco/change.tcl: $(RESPIN_LAYOUT_NETLIST) $(NETLIST) $(RESPIN_BASE) flow/respin_change.py
	mkdir -p $(dir $@)
	python3 flow/respin_change.py --liberty $(CELL_LIB) --base $(NETLIST) --patched $(RESPIN_LAYOUT_NETLIST) \
	  --layout $(dir $(RESPIN_BASE))6_final.v --weak-cap $(RESPIN_WEAK_CAP) \
	  $(addprefix --weak-net ,$(RESPIN_WEAK_NETS)) --tcl $@ --report $(dir $@)change.txt

# The change on the spare pool, routed incrementally
respin-eco: $(RESPIN_RESULTS)/5_route.odb
$(RESPIN_RESULTS)/5_route.odb: build/respin/eco/change.tcl $(RESPIN_BASE) flow/respin_eco.tcl constraints/func.sdc
	mkdir -p $(RESPIN_RESULTS) build/respin/eco
	ECO_BASE=$(RESPIN_BASE) ECO_CHANGE=$(CURDIR)/build/respin/eco/change.tcl ECO_OUT=$@ \
	  ECO_DIR=$(CURDIR)/build/respin/eco FUNC_SDC=$(CURDIR)/constraints/func.sdc THREADS=$(THREADS) \
	  ROUTE_THREADS=$(ROUTE_THREADS) $(PNR_RUN) flow/respin_eco.tcl 2>&1 | tee build/respin/eco/eco.log
	cp $(dir $(RESPIN_BASE))6_final.sdc $(RESPIN_RESULTS)/5_route.sdc

# Final database, DEF, netlist and GDS of the respin, as the base's final stage makes them
respin-final: build/respin/final/ofdr_combiner.gds
build/respin/final/ofdr_combiner.gds: $(RESPIN_RESULTS)/5_route.odb
	mkdir -p $(dir $@)
	$(ORFS) FLOW_VARIANT=respin do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(RESPIN_RESULTS)/6_final.def $(dir $@)ofdr_combiner.def
	cp $(RESPIN_RESULTS)/6_final.v $(dir $@)ofdr_combiner.v
	cp $(RESPIN_RESULTS)/6_final.odb $(dir $@)ofdr_combiner.odb
	klayout -zz -rd input=$(RESPIN_RESULTS)/6_final.gds -rd output=$(CURDIR)/$@ -r flow/gds_pins.py

# Every layer below li1 of the respin's GDS equals the base's
respin-compare: build/respin/final/ofdr_combiner.gds $(RESPIN_BASE_GDS)
	mkdir -p build/respin/compare
	$(PYTHON_EXE) flow/compare_base_layers.py $(RESPIN_BASE_GDS) $< --report build/respin/compare/layers.txt

# The comparison must fail on the base's GDS with one cell moved
respin-compare-moved: $(RESPIN_BASE_GDS)
	mkdir -p build/respin/compare
	$(PYTHON_EXE) tests/move_one_cell.py $< build/respin/compare/moved_cell.gds
	! $(PYTHON_EXE) flow/compare_base_layers.py $< build/respin/compare/moved_cell.gds \
	  --report build/respin/compare/moved_cell.txt

# Design description of the respin for its sign-off configuration
respin-design: build/respin/design.json
build/respin/design.json: design.json tb/respin_bench.json build/respin/rtl/files.f flow/respin_design.py
	python3 flow/respin_design.py design.json build/respin/rtl/files.f $@

# The respin's testbench: the base revision's runs and the fade-hold runs, with the expectations
# of the revision that +revision names. On the patched RTL it expects the respin, and on the
# frozen RTL the base revision, whose STATUS bit 10 must read 0 through every fade.
RESPIN_BENCH = BENCH_FILE=tb/ofdr_combiner_respin_tb.sv BENCH_TOP=ofdr_combiner_respin_tb
RESPIN_BENCH_TESTS ?= $(shell python3 -c 'import json; print(" ".join(a.split()[0].split("=")[1] for a in json.load(open("tb/respin_bench.json"))["plusargs"]))')

.PHONY: respin-bench respin-bench-base respin-bench-bad-input
respin-bench: $(RESPIN)/rtl/files.f
	$(RESPIN_BENCH) BENCH_ARGS=+revision=respin $(BENCH_RUN) $(RESPIN)/rtl $(RESPIN)/bench $(RESPIN_BENCH_TESTS)

respin-bench-base:
	$(RESPIN_BENCH) BENCH_ARGS=+revision=base $(BENCH_RUN) rtl $(RESPIN)/bench_base $(RESPIN_BENCH_TESTS)

# The respin's expectations on the frozen RTL, where every run must fail
respin-bench-bad-input:
	@status=0; \
	for test in $(RESPIN_BENCH_TESTS); do \
	  if $(RESPIN_BENCH) BENCH_ARGS=+revision=respin $(BENCH_RUN) rtl $(RESPIN)/bench_bad $$test > /dev/null; then \
	    echo "$$test: passes on the base revision"; status=1; \
	  else \
	    echo "$$test: fails on the base revision"; \
	  fi; \
	done; \
	exit $$status

# The respin's final netlist against the patched RTL
respin-layout-equivalence: build/respin/final/ofdr_combiner.gds
	$(EQUIV_RUN) build/respin/final/ofdr_combiner.v build/respin/synth/stages build/respin/equivalence-layout \
	  $$(cat build/respin/rtl/files.f)

# The 125 MHz speed grade
include grade.mk
