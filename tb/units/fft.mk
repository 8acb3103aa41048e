# Unit benches of fft2048 with reorder and of the twiddle and W_8 multipliers alone:
# make -f tb/units/fft.mk [FFT_WIDTHS="12 16"]

FFT_BUILD ?= build/fft
FFT_WIDTHS ?= 12 13 14 15 16
PYTHON ?= python3
VERILATOR ?= verilator
PDK_ROOT ?= /opt/pdk

FFT_CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
FFT_SRAM_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
FFT_SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
FFT_SRAM_COPIES = $(foreach name,$(FFT_SRAM_NAMES),$(FFT_BUILD)/$(name).v)
FFT_VERILATOR_FLAGS = --binary --timing --assert --timescale 1ns/1ps --build-jobs 2 \
	--x-assign unique --x-initial unique \
	-Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD \
	-DFUNCTIONAL -DUNIT_DELAY=

FFT_RTL = rtl/fft2048.sv rtl/fft_stage_sdf.sv rtl/fft_butterfly.sv rtl/fft_delay_sram.sv \
	rtl/fft_delay_flops.sv rtl/fft_twiddle_multiplier.sv rtl/fft_twiddle_rom.sv \
	rtl/fft_multiplier_eighth.sv rtl/complex_multiplier.sv rtl/reorder.sv \
	rtl/sram_512x32.sv rtl/sram_256x32.sv rtl/clock_gate.sv
FFT_GENERATOR = tb/units/fft_cases.py
FFT_MULTIPLIER_RTL = rtl/fft_twiddle_multiplier.sv rtl/complex_multiplier.sv
FFT_MULTIPLIER_GENERATOR = tb/units/fft_multiplier_cases.py
FFT_EIGHTH_RTL = rtl/fft_multiplier_eighth.sv
FFT_EIGHTH_GENERATOR = tb/units/fft_eighth_cases.py

# Runs: every width with the default table, and W = 16 with random table words
FFT_RUNS = $(foreach w,$(FFT_WIDTHS),w$(w)_default) w16_random

.PHONY: fft-all fft-model fft-rom-check fft-bench fft-multiplier fft-eighth
.SECONDARY: $(foreach run,$(FFT_RUNS),$(FFT_BUILD)/cases_$(run)/done) \
	$(foreach w,$(FFT_WIDTHS),$(FFT_BUILD)/multiplier_cases_w$(w)/done $(FFT_BUILD)/multiplier_obj_w$(w)/Vfft_multiplier_tb) \
	$(foreach w,$(FFT_WIDTHS),$(FFT_BUILD)/eighth_cases_w$(w)/done $(FFT_BUILD)/eighth_obj_w$(w)/Vfft_eighth_tb)

fft-all: fft-model fft-rom-check fft-multiplier fft-eighth fft-bench

fft-model:
	$(PYTHON) -m unittest -v model.test_fft

# The constant tables in rtl/fft_twiddle_rom.sv must be what the model writes
fft-rom-check:
	$(PYTHON) -m model.fft rom | diff - rtl/fft_twiddle_rom.sv

fft-bench: $(foreach run,$(FFT_RUNS),$(FFT_BUILD)/$(run).pass)

fft-multiplier: $(foreach w,$(FFT_WIDTHS),$(FFT_BUILD)/multiplier_w$(w).pass)

fft-eighth: $(foreach w,$(FFT_WIDTHS),$(FFT_BUILD)/eighth_w$(w).pass)

# The kit's macro model prints every access unless VERBOSE is 0, so the bench
# compiles a copy with that one parameter changed.
$(FFT_BUILD)/%.v: $(FFT_SRAM_MODELS)/%.v
	mkdir -p $(FFT_BUILD)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@
	grep -q "parameter VERBOSE = 0" $@

$(FFT_BUILD)/cases_w%_default/done: $(FFT_GENERATOR) model/fft.py
	mkdir -p $(@D)
	$(PYTHON) $(FFT_GENERATOR) $(@D) $* default > $(@D)/generator.log
	touch $@

$(FFT_BUILD)/cases_w16_random/done: $(FFT_GENERATOR) model/fft.py
	mkdir -p $(@D)
	$(PYTHON) $(FFT_GENERATOR) $(@D) 16 random > $(@D)/generator.log
	touch $@

$(FFT_BUILD)/obj_w%/Vfft_tb: tb/units/fft_tb.sv $(FFT_RTL) $(FFT_SRAM_COPIES)
	$(VERILATOR) $(FFT_VERILATOR_FLAGS) -GSAMPLE_WIDTH=$* --top-module fft_tb -Mdir $(@D) \
		tb/units/fft_tb.sv $(FFT_RTL) $(FFT_SRAM_COPIES) \
		$(FFT_CELL_MODELS)/primitives.v $(FFT_CELL_MODELS)/sky130_fd_sc_hd.v \
		> $(@D).log 2>&1 || (tail -40 $(@D).log; exit 1)

# A run passes when the bench ends normally and reports no error
FFT_RUN = $< +cases=$(patsubst %/,%,$(dir $(word 2,$^))) +verilator+rand+reset+2 > $(@:.pass=.log) 2>&1 \
	|| (tail -30 $(@:.pass=.log); exit 1); \
	grep "^fft_tb: .* 0 errors" $(@:.pass=.log) && touch $@

$(FFT_BUILD)/w%_default.pass: $(FFT_BUILD)/obj_w%/Vfft_tb $(FFT_BUILD)/cases_w%_default/done
	$(FFT_RUN)

$(FFT_BUILD)/w16_random.pass: $(FFT_BUILD)/obj_w16/Vfft_tb $(FFT_BUILD)/cases_w16_random/done
	$(FFT_RUN)

# Twiddle multiplier alone, random and extreme operands at every width
$(FFT_BUILD)/multiplier_cases_w%/done: $(FFT_MULTIPLIER_GENERATOR) model/fft.py
	mkdir -p $(@D)
	$(PYTHON) $(FFT_MULTIPLIER_GENERATOR) $(@D) $* > $(@D)/generator.log
	touch $@

$(FFT_BUILD)/multiplier_obj_w%/Vfft_multiplier_tb: tb/units/fft_multiplier_tb.sv $(FFT_MULTIPLIER_RTL)
	mkdir -p $(FFT_BUILD)
	$(VERILATOR) $(FFT_VERILATOR_FLAGS) -GSAMPLE_WIDTH=$* --top-module fft_multiplier_tb -Mdir $(@D) \
		tb/units/fft_multiplier_tb.sv $(FFT_MULTIPLIER_RTL) > $(@D).log 2>&1 || (tail -40 $(@D).log; exit 1)

$(FFT_BUILD)/multiplier_w%.pass: $(FFT_BUILD)/multiplier_obj_w%/Vfft_multiplier_tb $(FFT_BUILD)/multiplier_cases_w%/done
	$< +cases=$(patsubst %/,%,$(dir $(word 2,$^))) +verilator+rand+reset+2 > $(@:.pass=.log) 2>&1 \
		|| (tail -30 $(@:.pass=.log); exit 1); \
	grep "^fft_multiplier_tb: .* 0 errors" $(@:.pass=.log) && touch $@

# W_8 multiplier alone, with the words turned as stage 10 sends them, at every width
$(FFT_BUILD)/eighth_cases_w%/done: $(FFT_EIGHTH_GENERATOR) model/fft.py
	mkdir -p $(@D)
	$(PYTHON) $(FFT_EIGHTH_GENERATOR) $(@D) $* > $(@D)/generator.log
	touch $@

$(FFT_BUILD)/eighth_obj_w%/Vfft_eighth_tb: tb/units/fft_eighth_tb.sv $(FFT_EIGHTH_RTL)
	mkdir -p $(FFT_BUILD)
	$(VERILATOR) $(FFT_VERILATOR_FLAGS) -GSAMPLE_WIDTH=$* --top-module fft_eighth_tb -Mdir $(@D) \
		tb/units/fft_eighth_tb.sv $(FFT_EIGHTH_RTL) > $(@D).log 2>&1 || (tail -40 $(@D).log; exit 1)

$(FFT_BUILD)/eighth_w%.pass: $(FFT_BUILD)/eighth_obj_w%/Vfft_eighth_tb $(FFT_BUILD)/eighth_cases_w%/done
	$< +cases=$(patsubst %/,%,$(dir $(word 2,$^))) +verilator+rand+reset+2 > $(@:.pass=.log) 2>&1 \
		|| (tail -30 $(@:.pass=.log); exit 1); \
	grep "^fft_eighth_tb: .* 0 errors" $(@:.pass=.log) && touch $@
