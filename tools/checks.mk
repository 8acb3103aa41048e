# The project's own simulation checks in Poppy; the root Makefile includes this file
CHECK_THREADS ?= 4
SCAN_NETLIST ?= build/flow/place/ofdr_combiner.v

.PHONY: fourstate scan-shift

# Control outputs known in four states from the reset on
fourstate:
	THREADS=$(CHECK_THREADS) tools/fourstate.sh

# Shift through every stitched chain of the gate-level netlist
scan-shift:
	python3 tools/scan_shift.py --netlist $(SCAN_NETLIST) --threads $(CHECK_THREADS)
