# Tool commands of the flow; the root Makefile includes this file
THREADS ?= 8

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_RUN = THREADS=$(THREADS) PROJECT_ROOT=$(CURDIR) $(SYNTH_TOOL) tools/synth.tcl

# Place and route, through OpenROAD-flow-scripts and by script
PNR_TOOL := $(shell command -v laypnr)
PNR_RUN = PROJECT_ROOT=$(CURDIR) $(PNR_TOOL) -exit -no_init -threads $(THREADS)
ORFS_TOOLS = OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS)
# Another placement draw: PLACEMENT_DRAW sets laypnr's global placement seed, which is 1 without it
ORFS_TOOLS += $(if $(PLACEMENT_DRAW),GLOBAL_PLACEMENT_ARGS='-random_seed $(PLACEMENT_DRAW)')

# Equivalence, by a job for eqcheck that tools/equivalence.sh writes
EQUIV_RUN = PDK_ROOT=$(PDK_ROOT) THREADS=$(THREADS) tools/equivalence.sh

# Top-level testbench in the simulator on the RTL of one folder
BENCH_RUN = PDK_ROOT=$(PDK_ROOT) THREADS=$(THREADS) tools/bench.sh
