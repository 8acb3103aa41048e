# Unit bench of the segment buffer and the combiner: make -f tb/units/combiner.mk [COMBINER_WIDTHS="12 16"]

PYTHON ?= python3
VERILATOR ?= verilator
PDK_ROOT ?= /opt/pdk
COMBINER_BUILD ?= build/combiner
COMBINER_WIDTHS ?= 12 13 14 15 16
COMBINER_CASES := plain sink_waits budget late_weights zero_fill drop_whole tail_overlap double_drop \
  first_read_race random extremes reset
COMBINER_VERILATOR_FLAGS := --binary --timing --assert --build-jobs 2 --timescale 1ns/1ps \
  -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL
COMBINER_RTL := rtl/segment_buffer.sv rtl/combiner.sv rtl/weight_queue.sv rtl/dot_product.sv rtl/output_fifo.sv \
  rtl/sram_256x32.sv rtl/clock_gate.sv
COMBINER_SRAM := $(COMBINER_BUILD)/sky130_sram_1kbyte_1rw1r_32x256_8.v
COMBINER_GATE := $(COMBINER_BUILD)/sdlclkp_stand_in.sv
COMBINER_RUNS := $(foreach w,$(COMBINER_WIDTHS),$(foreach c,$(COMBINER_CASES),combiner-run-$(w)-$(c)))

.PHONY: combiner-units combiner-cases $(COMBINER_RUNS)

combiner-units: $(COMBINER_RUNS)

combiner-cases: $(foreach w,$(COMBINER_WIDTHS),$(COMBINER_BUILD)/cases_$(w)/written)

$(COMBINER_BUILD)/cases_%/written: tb/units/combiner_cases.py model/combiner.py model/ifft32.py
	$(PYTHON) tb/units/combiner_cases.py $(dir $@) --width $*
	touch $@

# The kit's macro model prints every access unless VERBOSE is 0, so the bench
# compiles a copy with that one parameter changed.
$(COMBINER_SRAM): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
	mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@
	grep -q "parameter VERBOSE = 0" $@

# behavioural clock gate cell, for the unit bench only
$(COMBINER_GATE):
	mkdir -p $(dir $@)
	printf '%s\n' \
	  'module sky130_fd_sc_hd__sdlclkp_4 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);' \
	  '  logic enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = GATE | SCE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

$(COMBINER_BUILD)/width_%/Vcombiner_tb: tb/units/combiner_tb.sv $(COMBINER_RTL) $(COMBINER_SRAM) $(COMBINER_GATE)
	$(VERILATOR) $(COMBINER_VERILATOR_FLAGS) -GSAMPLE_WIDTH=$* -Mdir $(dir $@) --top-module combiner_tb $^ \
	  > $(COMBINER_BUILD)/width_$*.build.log 2>&1 || { cat $(COMBINER_BUILD)/width_$*.build.log; exit 1; }

# one run for each width and case
define COMBINER_RUN
combiner-run-$(1)-$(2): $(COMBINER_BUILD)/width_$(1)/Vcombiner_tb $(COMBINER_BUILD)/cases_$(1)/written
	$$< +stimulus=$(COMBINER_BUILD)/cases_$(1)/$(2)_stimulus.txt +expected=$(COMBINER_BUILD)/cases_$(1)/$(2)_expected.txt \
	  > $(COMBINER_BUILD)/run_$(1)_$(2).log 2>&1; status=$$$$?; grep "^combiner_tb:" $(COMBINER_BUILD)/run_$(1)_$(2).log; \
	  exit $$$$status
endef

$(foreach w,$(COMBINER_WIDTHS),$(foreach c,$(COMBINER_CASES),$(eval $(call COMBINER_RUN,$(w),$(c)))))
