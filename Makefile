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

WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/sky130hd/ofdr_combiner/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) PROJECT_ROOT=$(CURDIR) $(ORFS_TOOLS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
ROUTE_DRC = $(WORK)/reports/sky130hd/ofdr_combiner/base/5_route_drc.rpt
EXPORT = STAGE_DIR=$(CURDIR)/$(dir $@) $(PNR_RUN) flow/export_stage.tcl
REPORT = STAGE_DIR=$(CURDIR)/$(dir $@) $(PNR_RUN) flow/report_stage.tcl

.PHONY: all synth floorplan place cts grt route eco final spares clocks check-floorplan check-slack \
  check-route check-power early equivalence image ci-flow signoff power-sources FORCE
all: final

# Stamps: a stage is redone when the content of its inputs changes, not their dates. Each stamp
# holds a hash of the stage's input files and is rewritten only when that hash changes. Outputs
# of earlier stages keep their dates within build/ and are prerequisites as usual.
STAMPS := build/stamps
SYNTH_INPUTS = $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS = flow/config.mk flow/grid.tcl flow/pins.tcl flow/macro_placement.tcl flow/channel_blockages.tcl \
  flow/pdn.tcl flow/scan_replace.tcl constraints/func.sdc tools/tools.mk
PLACE_INPUTS = flow/unit_regions.tcl flow/post_global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/tie_padding.tcl
CTS_INPUTS = flow/cts_repair.tcl flow/tie_padding.tcl
GRT_INPUTS = flow/global_route_setup.tcl flow/antennas.tcl
ROUTE_INPUTS = flow/config.mk
ECO_INPUTS = flow/eco.tcl tools/eco_repair.tcl constraints/func.sdc
FINAL_INPUTS = flow/gds_pins.py
$(STAMPS)/%.hash: FORCE
	@flow/stamp.sh $@ $($(shell echo $* | tr a-z A-Z)_INPUTS)
FORCE:

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.hash
	rm -rf build/synth/stages build/synth/rtl
	mkdir -p build/synth/rtl
	cp $(RTL_FILES) build/synth/rtl/
	$(SYNTH_RUN) $(CURDIR)/$@ $(CURDIR)/build/synth/stages $(SYNTH_SOURCES) 2>&1 | tee build/synth/synth.log
	python3 flow/cells_by_unit.py $@ > build/synth/cells_by_unit.txt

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

# Scripted ECO on the routed database, which the final stage takes as the flow's 5_route
eco: build/flow/eco/ofdr_combiner.def
build/flow/eco/ofdr_combiner.def: build/flow/route/ofdr_combiner.def $(STAMPS)/eco.hash
	mkdir -p $(dir $@)
	ECO_IN=$(RESULTS)/5_3_fillcell.odb ECO_OUT=$(RESULTS)/5_route.odb ECO_DIR=$(CURDIR)/$(dir $@) \
	  ROUTE_DRC=$(ROUTE_DRC) FUNC_SDC=$(CURDIR)/constraints/func.sdc ECO_REPAIR=$(CURDIR)/tools/eco_repair.tcl $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(dir $@)eco.log
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc
	STAGE_ODB=$(RESULTS)/5_route.odb $(EXPORT)
	STAGE_ODB=$(RESULTS)/5_route.odb PARASITICS=extracted $(REPORT)

# Final database, DEF and GDS. The flow's GDS has its pins on datatype 16 alone, so the pins are
# copied to the drawing datatype, or wires from the chip would stop short of them.
final: build/flow/final/ofdr_combiner.gds
build/flow/final/ofdr_combiner.gds: build/flow/eco/ofdr_combiner.def $(STAMPS)/final.hash
	mkdir -p $(dir $@)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	STAGE_ODB=$(RESULTS)/6_final.odb $(EXPORT)
	cp $(RESULTS)/6_final.def $(dir $@)ofdr_combiner.def
	klayout -zz -rd input=$(RESULTS)/6_final.gds -rd output=$(CURDIR)/$@ -r flow/gds_pins.py
	LAYOUT_DEF=$(CURDIR)/$(dir $@)ofdr_combiner.def LAYOUT_PNG=$(CURDIR)/$(dir $@)ofdr_combiner.png \
	  DENSITY_PNG=$(CURDIR)/$(dir $@)density.png $(DRAW)

# Pictures of a layout and its density
DRAW = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/draw_layout.tcl >$(dir $@)draw_layout.log 2>&1
image: build/flow/place/ofdr_combiner.def
	LAYOUT_DEF=$(CURDIR)/$< LAYOUT_PNG=$(CURDIR)/build/flow/place/ofdr_combiner.png \
	  DENSITY_PNG=$(CURDIR)/build/flow/place/density.png $(DRAW)

# The spare pool's share of the cell area, its reach and its map, on the latest routed database
spares: build/flow/eco/ofdr_combiner.def
	STAGE_ODB=$(RESULTS)/5_route.odb SPARE_MAP=$(CURDIR)/build/flow/eco/spare_map.txt $(PNR_RUN) flow/check_spares.tcl

# Skew and insertion delay of each clock, and the skew at the port registers, at both corners
clocks: build/flow/eco/ofdr_combiner.def
	STAGE_ODB=$(RESULTS)/5_route.odb CLOCK_REPORT=$(CURDIR)/build/flow/eco/clocks.txt $(PNR_RUN) flow/check_clocks.tcl

# The project's own check of the placed design against the floorplan and scan targets
check-floorplan: build/flow/place/ofdr_combiner.def
	STAGE_ODB=$(RESULTS)/3_place.odb START_CELLS=build/flow/floorplan/logic_cells.txt $(PNR_RUN) flow/check_floorplan.tcl

# Negative slack at placement fails unless signoff/pending lists it
check-slack: build/flow/place/ofdr_combiner.def
	python3 flow/check_slack.py build/flow/place/timing_summary.txt signoff/pending place_slack

# The routed database: constraints, macros, supplies, wiring, router DRC and slack
check-route: build/flow/eco/ofdr_combiner.def
	STAGE_ODB=$(RESULTS)/5_route.odb DRC_REPORT=$(CURDIR)/build/flow/eco/eco_drc.rpt $(PNR_RUN) flow/check_route.tcl 2>&1 \
	  | tee build/flow/eco/check_route.log
	@! grep -E "not found|does nothing|matches nothing" build/flow/eco/check_route.log
	python3 flow/check_slack.py build/flow/eco/timing_summary.txt signoff/pending route_slack

# The sign-off configuration feeds the grid at the strap ends of the routed layout
power-sources: build/flow/eco/ofdr_combiner.def
	python3 flow/power_sources.py build/flow/eco/supply_feeds.txt signoff/ofdr_combiner.toml
check-power: build/flow/eco/ofdr_combiner.def
	python3 flow/power_sources.py build/flow/eco/supply_feeds.txt signoff/ofdr_combiner.toml --check

# Sign-off's early checks of the constraints and taps on the placed layout
early: build/flow/place/ofdr_combiner.def
	signoff run signoff/ofdr_combiner.toml --early build/flow/place/ofdr_combiner.def

# The routed netlist after the ECO round against the RTL
equivalence: build/flow/eco/ofdr_combiner.def
	$(EQUIV_RUN) build/flow/eco/ofdr_combiner.v build/synth/stages build/equivalence $(SYNTH_SOURCES)

# The flow's part of continuous integration, at full size through detailed routing and the ECO round
ci-flow: eco
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory check-slack
	$(MAKE) --no-print-directory check-route
	$(MAKE) --no-print-directory check-power

# Continuous integration, the README's test command: models, the sign-off command's function
# checks, and the flow at full size
.PHONY: ci model-tests
model-tests:
	python3 -m unittest discover -s model -t . -p 'test_*.py'

ci: model-tests
	signoff run signoff/ofdr_combiner.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory fourstate
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=build/flow/eco/ofdr_combiner.v

# Sign-off of the base revision from a clean checkout: the layout to GDS, the project's own checks
# of what the command does not measure, then the whole command in both modes at every corner. Every
# step runs, and the target fails if any of them failed.
SIGNOFF_FLAGS ?=
signoff: final
	@status=0; \
	for check in check-power check-floorplan spares clocks fourstate; do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=build/flow/final/ofdr_combiner.v || { echo "signoff: scan-shift failed"; status=1; }; \
	signoff run signoff/ofdr_combiner.toml $(SIGNOFF_FLAGS) || { echo "signoff: the sign-off run failed"; status=1; }; \
	exit $$status
