# Layout settings of ofdr_combiner for OpenROAD-flow-scripts
export DESIGN_NAME = ofdr_combiner
export PLATFORM = sky130hd
export FLOW_DIR = $(PROJECT_ROOT)/flow

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/ofdr_combiner.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export FUNC_SDC = $(PROJECT_ROOT)/constraints/func.sdc

# Memories
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
# Run-time copies of the macros' LEF with an antenna gate area on each input pin, which the kit's
# LEF lacks, so that antenna repair protects the nets into the macros
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PROJECT_ROOT)/build/lib/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(name).gds)
# Run-time copies of the macros' Liberty without the 0.04 ns pin slew limit; the SDC sets the limit
export SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PROJECT_ROOT)/build/lib/$(name)_TT_1p8V_25C.lib)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# Corners
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# Wire values for estimates at each corner, correlated to sign-off's extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Floorplan: the locked outline, 2,700 x 2,068 um (5,583,600 um2), with a 20 um core margin but on
# the south edge, which the banded floorplan brings down to 5.44 um, so that a band of three rows
# stands in front of the write faces of row R1. FLOORPLAN=edge keeps release 1.0's margin.
FLOORPLAN ?= banded
export DIE_AREA = 0 0 2700 2068
ifeq ($(FLOORPLAN),banded)
export CORE_AREA = 20 5.44 2680 2048
else
export CORE_AREA = 20 20 2680 2048
endif
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
# The cross-power level register has no reader until the fade-hold respin, whose metal-only change
# needs its flops and their logic in the base layout. The floorplan removes unloaded cells, so
# they are kept through that step and released after it.
export RESPIN_REGISTERS = u_estimator.u_solver.u_reference.cross_level*
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/keep_respin_registers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_placement.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/channel_blockages.tcl
# Rows in the south band: cut (releases 1.0 and 1.1) leaves the tap step's rows, which it drops under row R1
# because the band is under 14 um tall (signoff-9); kept (release 1.2) puts them back with their taps
BAND_ROWS ?= kept
ifeq ($(BAND_ROWS),kept)
export POST_TAPCELL_TCL = $(FLOW_DIR)/band_rows.tcl
else ifneq ($(BAND_ROWS),cut)
$(error BAND_ROWS is '$(BAND_ROWS)', not cut or kept)
endif
# Depth of the soft blockages at each end of the gaps between the macro columns, in um. At 30 the
# second placement draw let the FFT's twiddle table into the south mouth of the W-W2 gap beside
# R3, and global routing stopped there (fp-d-8); at 60 it routed with no violation (mouth-1), but
# the start density of columns W and W2 rose to 60.2%, over the floorplan's 60%; 45 is the
# setting of release 1.2 (fp-e); releases 1.0 and 1.1 took 30.
GAP_MOUTH_DEPTH ?= 45
export GAP_MOUTH_DEPTH
# Pitch of the met4 straps over the cells, in um, one VDD and one VSS strap in each pitch
PDN_MET4_PITCH ?= 27.14
export PDN_MET4_PITCH
# Gaps between macros kept clear of rows and cells (flow/channel_blockages.tcl), as west:east
# pairs of macro instances separated by commas; none unless a layout setting names them
GAP_CLEAR ?=
export GAP_CLEAR
# 1 puts a tap where the south band's pieces meet the tap step's rows and their patterns leave a
# gap of more than a step (flow/band_rows.tcl); 0, as in the base's layout, puts none
BAND_TAP_JUNCTIONS ?= 0
export BAND_TAP_JUNCTIONS
# Units in the free slots: free leaves them to the global placer, script gives the big units
# regions on the memory grid for global placement (flow/unit_placement.tcl)
UNIT_PLACEMENT ?= script
ifeq ($(UNIT_PLACEMENT),script)
export UNIT_PLACEMENT_TCL = $(FLOW_DIR)/unit_placement.tcl
else ifneq ($(UNIT_PLACEMENT),free)
$(error UNIT_PLACEMENT is '$(UNIT_PLACEMENT)', not free or script)
endif
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing layers: signals on met1 to met4, met5 for the grid
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Placement. At the locked outline the cells start at 57.4% and global placement counts 58.3%
# with the taps, so the target density sits a few points above that.
export PLACE_DENSITY = 0.63
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/tie_padding.tcl
# With the band's rows kept, the placement's legalizing puts logic in them (31 cells on fp-e-7),
# which then moves out
ifeq ($(BAND_ROWS),kept)
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/band_hold.tcl
endif
export SKIP_REPORT_METRICS = 1

# Clock trees. designed: entry buffers, trunks along the channels and gaps, the clock gates at a hub
# and taps, built by our own script, with the tree builder's trees below the taps (runs clk-0 to
# clk-13, release 1.1). balanced: the tree builder's tree from each pin, the clock gates moved to
# their registers, the gap mouths closed to clock cells and the reset release on a tree of its own
# (fp-e, fp-f, release 1.2). equal_depth: our own tree of
# equal depth to every tap (equal-1 to equal-8, not adopted). stock: the tree builder's trees, as
# in release 1.0. Under a skew limit of about 0.38 ns the tree builder pads every branch to keep
# that much in hand, at 0.4 ns it keeps no reserve.
CLOCK_STRUCTURE ?= balanced
ifeq ($(CLOCK_STRUCTURE),designed)
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -keep_tree
else ifeq ($(CLOCK_STRUCTURE),balanced)
export PRE_CTS_TCL = $(FLOW_DIR)/clock_balanced.tcl
export CTS_ARGS = -keep_tree
else ifeq ($(CLOCK_STRUCTURE),equal_depth)
export PRE_CTS_TCL = $(FLOW_DIR)/clock_equal_depth.tcl
export CTS_ARGS = -keep_tree
else ifeq ($(CLOCK_STRUCTURE),stock)
export PRE_CTS_TCL = $(FLOW_DIR)/tie_padding.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.4
else
$(error CLOCK_STRUCTURE is '$(CLOCK_STRUCTURE)', not balanced, designed, equal_depth or stock)
endif
# Repair after the tree in our own hook, once the SDC has been read with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SETUP_SLACK_MARGIN = 0.05
# Slew and load are repaired 20% inside the limits before routing, because the routed wires
# extracted with the kit's max rules came out heavier than the estimates: 142 pins over a
# limit on the route-5 layout before its ECO round
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export HOLD_SLACK_MARGIN = 0.1

# Global routing and antennas
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_setup.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
