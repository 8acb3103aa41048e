# ofdr_combiner: synthesis and layout through placement
include tools/tools.mk
include tools/checks.mk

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
LAYOUT_SCRIPTS := $(addprefix flow/,config.mk pins.tcl macro_placement.tcl channel_blockages.tcl pdn.tcl scan_replace.tcl scan_stitch.tcl tie_padding.tcl)

WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/sky130hd/ofdr_combiner/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) PROJECT_ROOT=$(CURDIR) $(ORFS_TOOLS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: all synth floorplan place check-floorplan check-slack early equivalence image ci-flow
all: place

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	rm -rf build/synth/stages build/synth/rtl
	mkdir -p build/synth/rtl
	cp $(RTL_FILES) build/synth/rtl/
	$(SYNTH_RUN) $(CURDIR)/$@ $(CURDIR)/build/synth/stages $(SYNTH_SOURCES) 2>&1 | tee build/synth/synth.log
	python3 flow/cells_by_unit.py $@ > build/synth/cells_by_unit.txt

# Macro Liberty without the 0.04 ns slew limit on address and mask pins
build/lib/%_TT_1p8V_25C.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	mkdir -p build/lib
	sed '/^ *max_transition *: *0\.04 *; *$$/d' $< > $@

# Floorplan: a fresh flow run from the netlist
floorplan: build/flow/floorplan/ofdr_combiner.def
build/flow/floorplan/ofdr_combiner.def: $(NETLIST) $(SRAM_LIBS) $(LAYOUT_SCRIPTS) constraints/func.sdc
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects
	mkdir -p $(RESULTS) $(dir $@)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan
	STAGE_ODB=$(RESULTS)/2_floorplan.odb STAGE_DIR=$(CURDIR)/$(dir $@) $(PNR_RUN) flow/export_stage.tcl

# Placement, judged at the slow corner
place: build/flow/place/ofdr_combiner.def
build/flow/place/ofdr_combiner.def: build/flow/floorplan/ofdr_combiner.def
	mkdir -p $(dir $@)
	$(ORFS) place
	STAGE_ODB=$(RESULTS)/3_place.odb STAGE_DIR=$(CURDIR)/$(dir $@) $(PNR_RUN) flow/export_stage.tcl
	STAGE_ODB=$(RESULTS)/3_place.odb STAGE_DIR=$(CURDIR)/$(dir $@) $(PNR_RUN) flow/report_place.tcl
	LAYOUT_DEF=$(CURDIR)/$@ $(DRAW)

# Pictures of the placed layout and its density
DRAW = QT_QPA_PLATFORM=offscreen LAYOUT_PNG=$(CURDIR)/build/flow/place/ofdr_combiner.png \
  DENSITY_PNG=$(CURDIR)/build/flow/place/density.png \
  openroad -no_init -no_splash -exit flow/draw_layout.tcl >build/flow/place/draw_layout.log 2>&1
image: build/flow/place/ofdr_combiner.def
	LAYOUT_DEF=$(CURDIR)/$< $(DRAW)

# The project's own check of the placed design against the floorplan and scan targets
check-floorplan: build/flow/place/ofdr_combiner.def
	STAGE_ODB=$(RESULTS)/3_place.odb START_CELLS=build/flow/floorplan/logic_cells.txt $(PNR_RUN) flow/check_floorplan.tcl

# Negative slack at placement fails unless signoff/pending lists it
check-slack: build/flow/place/ofdr_combiner.def
	python3 flow/check_slack.py build/flow/place/timing_summary.txt signoff/pending

# Sign-off's early checks of the constraints and taps on the placed layout
early: build/flow/place/ofdr_combiner.def
	signoff run signoff/ofdr_combiner.toml --early build/flow/place/ofdr_combiner.def

# The placed netlist against the RTL
equivalence: build/flow/place/ofdr_combiner.def
	$(EQUIV_RUN) build/flow/place/ofdr_combiner.v build/synth/stages build/equivalence $(SYNTH_SOURCES)

# The flow's part of continuous integration, at full size
ci-flow: place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory check-slack

# Continuous integration, the README's test command: models, the sign-off command's function
# checks, and the flow at full size
.PHONY: ci model-tests
model-tests:
	python3 -m unittest discover -s model -t . -p 'test_*.py'

ci: model-tests
	signoff run signoff/ofdr_combiner.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory fourstate
	$(MAKE) --no-print-directory scan-shift
