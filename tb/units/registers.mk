# Register block unit bench: make -f tb/units/registers.mk [SEEDS="1 2 3"]

REGISTERS_BUILD := build/registers
REGISTERS_SEEDS ?= $(if $(SEEDS),$(SEEDS),1 2 3 4 5 6 7 8)
REGISTERS_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

REGISTERS_RTL := \
	rtl/synchronizer.sv \
	rtl/reset_sync.sv \
	rtl/sweep_counter.sv \
	rtl/sample_registers.sv \
	rtl/ahb_registers.sv \
	rtl/sram_512x32.sv

# Each seed runs twice, with the RTL synchronizer and with the bench model
# that lets every crossing settle on the second or the third edge.
.PHONY: registers-bench
registers-bench: $(REGISTERS_BUILD)/obj/registers_tb $(REGISTERS_BUILD)/skew/registers_tb
	@status=0; \
	for variant in obj skew; do \
	  for seed in $(REGISTERS_SEEDS); do \
	    log=$(REGISTERS_BUILD)/$${variant}_seed_$$seed.log; \
	    $(REGISTERS_BUILD)/$$variant/registers_tb +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 \
	      > $$log 2>&1 || status=1; \
	    grep -q "^PASS registers" $$log || status=1; \
	    echo "$$variant: $$(grep -E '^(PASS|FAIL) registers' $$log || echo "FAIL seed $$seed: no verdict")"; \
	  done; \
	done; \
	exit $$status

# The kit's macro model prints every access unless VERBOSE is 0, so the bench
# compiles a copy with that one parameter changed.
$(REGISTERS_BUILD)/sram_512x32_model.v: $(REGISTERS_SRAM)
	mkdir -p $(REGISTERS_BUILD)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@
	grep -q "parameter VERBOSE = 0" $@

REGISTERS_FLAGS := --binary --timing --assert -j 2 --timescale 1ps/1ps --x-assign unique --x-initial unique \
	-Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-ZERODLY --top-module registers_tb -o registers_tb

$(REGISTERS_BUILD)/obj/registers_tb: $(REGISTERS_RTL) tb/units/registers_tb.sv $(REGISTERS_BUILD)/sram_512x32_model.v
	verilator $(REGISTERS_FLAGS) -Mdir $(REGISTERS_BUILD)/obj \
	  $(REGISTERS_BUILD)/sram_512x32_model.v $(REGISTERS_RTL) tb/units/registers_tb.sv \
	  > $(REGISTERS_BUILD)/compile.log 2>&1 || (tail -40 $(REGISTERS_BUILD)/compile.log; exit 1)

$(REGISTERS_BUILD)/skew/registers_tb: $(REGISTERS_RTL) tb/units/registers_tb.sv tb/units/synchronizer.sv $(REGISTERS_BUILD)/sram_512x32_model.v
	verilator $(REGISTERS_FLAGS) -Mdir $(REGISTERS_BUILD)/skew \
	  $(REGISTERS_BUILD)/sram_512x32_model.v tb/units/synchronizer.sv $(filter-out rtl/synchronizer.sv,$(REGISTERS_RTL)) \
	  tb/units/registers_tb.sv > $(REGISTERS_BUILD)/compile_skew.log 2>&1 || (tail -40 $(REGISTERS_BUILD)/compile_skew.log; exit 1)
