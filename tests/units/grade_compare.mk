# Comparison benches of the 125 MHz grade's units with the frozen ones: make -f tests/units/grade_compare.mk
# Each bench compiles the frozen files with their module names prefixed by frozen_, beside the grade's.

VERILATOR ?= verilator
PDK_ROOT ?= /opt/pdk
COMPARE_BUILD ?= build/grade_compare
COMPARE_VERILATOR_FLAGS := --binary --timing --assert --build-jobs 2 --timescale 1ns/1ps \
  -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC

SEGMENT_MODULES := segment_buffer output_fifo
SEGMENT_FROZEN := $(addprefix $(COMPARE_BUILD)/frozen/,$(addsuffix .sv,$(SEGMENT_MODULES)))
SEGMENT_GRADE ?= $(foreach name,$(SEGMENT_MODULES),$(firstword $(wildcard rtl/g125/$(name).sv) rtl/$(name).sv))
SEGMENT_SRAM := $(COMPARE_BUILD)/sky130_sram_1kbyte_1rw1r_32x256_8.v
SEGMENT_GATE := $(COMPARE_BUILD)/sdlclkp_stand_in.sv

.PHONY: grade-compare segment-compare segment-compare-bad-input
.SECONDARY:

grade-compare: segment-compare segment-compare-bad-input

# frozen copies, renamed
FROZEN_NAMES := $(SEGMENT_MODULES)
$(COMPARE_BUILD)/frozen/%.sv: rtl/%.sv
	mkdir -p $(dir $@)
	sed -E 's/\b($(subst $(eval) ,|,$(FROZEN_NAMES)))\b/frozen_\1/g' $< > $@
	grep -q "^module frozen_$*\b" $@

# Segment buffer and output FIFO. The kit's macro model prints every access unless VERBOSE is 0,
# so the bench compiles a copy with that one parameter changed.
$(SEGMENT_SRAM): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
	mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@
	grep -q "parameter VERBOSE = 0" $@

# behavioural clock gate cell, for the bench only
$(SEGMENT_GATE):
	mkdir -p $(dir $@)
	printf '%s\n' \
	  'module sky130_fd_sc_hd__sdlclkp_4 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);' \
	  '  logic enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = GATE | SCE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

$(COMPARE_BUILD)/segment/Vsegment_compare_tb: tests/units/segment_compare_tb.sv $(SEGMENT_FROZEN) $(SEGMENT_GRADE) \
    rtl/sram_256x32.sv rtl/clock_gate.sv $(SEGMENT_SRAM) $(SEGMENT_GATE)
	mkdir -p $(dir $@)
	$(VERILATOR) $(COMPARE_VERILATOR_FLAGS) -Mdir $(dir $@) --top-module segment_compare_tb $^ \
	  > $(dir $@)build.log 2>&1 || { cat $(dir $@)build.log; exit 1; }

segment-compare: $(COMPARE_BUILD)/segment/Vsegment_compare_tb
	$< > $(COMPARE_BUILD)/segment.log 2>&1; status=$$?; grep "^segment_compare_tb:" $(COMPARE_BUILD)/segment.log; \
	  grep -q "Assertion failed\|%Error" $(COMPARE_BUILD)/segment.log && { grep -m5 "Assertion failed\|%Error" $(COMPARE_BUILD)/segment.log; exit 1; }; \
	  exit $$status

# The bench must fail on a grade segment buffer whose zero-fill test misses the first read
$(COMPARE_BUILD)/broken/segment_buffer.sv: $(firstword $(wildcard rtl/g125/segment_buffer.sv) rtl/segment_buffer.sv)
	mkdir -p $(dir $@)
	sed 's/(reader_started | at_first_word)/reader_started/' $< > $@
	! cmp -s $< $@

segment-compare-bad-input: $(COMPARE_BUILD)/broken/segment_buffer.sv
	$(MAKE) -f tests/units/grade_compare.mk COMPARE_BUILD=$(COMPARE_BUILD)/broken_run \
	  SEGMENT_GRADE="$< $(filter-out %/segment_buffer.sv,$(SEGMENT_GRADE))" segment-compare \
	  > $(COMPARE_BUILD)/segment_bad_input.log 2>&1; status=$$?; grep "^segment_compare_tb:" $(COMPARE_BUILD)/segment_bad_input.log | tail -2; \
	  test $$status -ne 0 && grep -q "mismatching" $(COMPARE_BUILD)/segment_bad_input.log \
	  && ! grep -q "PASSED" $(COMPARE_BUILD)/segment_bad_input.log
