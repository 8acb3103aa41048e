# Estimator unit bench: make -f tb/units/estimator.mk [ESTIMATOR_WIDTHS="12 16"] [ESTIMATOR_SEEDS="1 2"]

PDK_ROOT ?= /opt/pdk
ESTIMATOR_BUILD := build/estimator
ESTIMATOR_WIDTHS ?= 12 14 16
ESTIMATOR_SEEDS ?= 1 2
ESTIMATOR_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
ESTIMATOR_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

ESTIMATOR_RTL := \
	rtl/estimator_multiplier.sv \
	rtl/estimator_square.sv \
	rtl/estimator_product.sv \
	rtl/estimator_leading_one.sv \
	rtl/estimator_accumulator.sv \
	rtl/estimator_powers.sv \
	rtl/estimator_rsqrt_table.sv \
	rtl/estimator_reference.sv \
	rtl/estimator_solver.sv \
	rtl/estimator.sv \
	rtl/sram_256x32.sv \
	rtl/clock_gate.sv

ESTIMATOR_MODEL := model/estimator.py model/estimator_rsqrt_table.py tb/units/estimator_cases.py

.PHONY: estimator-bench
estimator-bench: $(foreach w,$(ESTIMATOR_WIDTHS),$(ESTIMATOR_BUILD)/obj_$(w)/estimator_tb)
	@status=0; \
	for width in $(ESTIMATOR_WIDTHS); do \
	  for seed in $(ESTIMATOR_SEEDS); do \
	    cases=$(ESTIMATOR_BUILD)/cases_$${width}_$${seed}; \
	    log=$(ESTIMATOR_BUILD)/run_$${width}_$${seed}.log; \
	    python3 tb/units/estimator_cases.py $$width $$cases $$seed > $$log 2>&1 || status=1; \
	    $(ESTIMATOR_BUILD)/obj_$${width}/estimator_tb +cases=$$cases +verilator+seed+$$seed +verilator+rand+reset+2 \
	      >> $$log 2>&1 || status=1; \
	    grep -q "^PASS estimator" $$log || status=1; \
	    grep -E "^(PASS|FAIL)" $$log | tail -1 || echo "FAIL estimator SAMPLE_WIDTH=$$width seed $$seed: no result"; \
	  done; \
	done; \
	exit $$status

# The kit's macro model prints every access unless VERBOSE is 0, so the bench
# compiles a copy with that one parameter changed.
$(ESTIMATOR_BUILD)/sram_256x32_model.v: $(ESTIMATOR_SRAM)
	mkdir -p $(ESTIMATOR_BUILD)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@
	grep -q "parameter VERBOSE = 0" $@

$(ESTIMATOR_BUILD)/obj_%/estimator_tb: $(ESTIMATOR_RTL) tb/units/estimator_tb.sv $(ESTIMATOR_BUILD)/sram_256x32_model.v $(ESTIMATOR_MODEL)
	mkdir -p $(ESTIMATOR_BUILD)/obj_$*
	verilator --binary --timing --assert -j 2 --timescale 1ns/1ps --x-assign unique --x-initial unique \
	  -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-lint -Wno-style -Wno-TICKCOUNT \
	  -GSAMPLE_WIDTH=$* --top-module estimator_tb -Mdir $(ESTIMATOR_BUILD)/obj_$* -o estimator_tb \
	  $(ESTIMATOR_CELLS)/primitives.v $(ESTIMATOR_CELLS)/sky130_fd_sc_hd.v \
	  $(ESTIMATOR_BUILD)/sram_256x32_model.v $(ESTIMATOR_RTL) tb/units/estimator_tb.sv \
	  > $(ESTIMATOR_BUILD)/compile_$*.log 2>&1 || (tail -40 $(ESTIMATOR_BUILD)/compile_$*.log; exit 1)

# Arithmetic bench of the carry-save squares and products and of the pool multiplier:
# make -f tb/units/estimator.mk estimator-arithmetic [ESTIMATOR_WIDTHS="12 16"]
ESTIMATOR_ARITHMETIC_RTL := rtl/estimator_square.sv rtl/estimator_product.sv rtl/estimator_multiplier.sv

.PHONY: estimator-arithmetic
estimator-arithmetic: $(foreach w,$(ESTIMATOR_WIDTHS),$(ESTIMATOR_BUILD)/arithmetic_$(w)/estimator_arithmetic_tb)
	@status=0; \
	for width in $(ESTIMATOR_WIDTHS); do \
	  log=$(ESTIMATOR_BUILD)/arithmetic_$${width}.log; \
	  $(ESTIMATOR_BUILD)/arithmetic_$${width}/estimator_arithmetic_tb +verilator+seed+$$width > $$log 2>&1 || status=1; \
	  grep -q "^PASS estimator arithmetic" $$log || status=1; \
	  grep -E "^(PASS|FAIL)" $$log | tail -1 || echo "FAIL estimator arithmetic SAMPLE_WIDTH=$$width: no result"; \
	done; \
	exit $$status

$(ESTIMATOR_BUILD)/arithmetic_%/estimator_arithmetic_tb: $(ESTIMATOR_ARITHMETIC_RTL) tb/units/estimator_arithmetic_tb.sv
	mkdir -p $(ESTIMATOR_BUILD)/arithmetic_$*
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  -GSAMPLE_WIDTH=$* --top-module estimator_arithmetic_tb -Mdir $(ESTIMATOR_BUILD)/arithmetic_$* \
	  -o estimator_arithmetic_tb $(ESTIMATOR_ARITHMETIC_RTL) tb/units/estimator_arithmetic_tb.sv \
	  > $(ESTIMATOR_BUILD)/arithmetic_compile_$*.log 2>&1 || (tail -40 $(ESTIMATOR_BUILD)/arithmetic_compile_$*.log; exit 1)
