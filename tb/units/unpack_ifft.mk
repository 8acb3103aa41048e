# Unit benches of unpack and ifft32: make -f tb/units/unpack_ifft.mk

UNIT_BUILD ?= build/unpack
WIDTHS ?= 12 14 16
SEED ?= 1
PYTHON ?= python3
VERILATOR ?= verilator
PDK_ROOT ?= /opt/pdk

CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
GATE_MODEL = $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v
VERILATOR_FLAGS = --binary --timing --assert --timescale 1ns/1ps --build-jobs 2 \
	-DFUNCTIONAL -DUNIT_DELAY=

UNPACK_RTL = rtl/unpack.sv rtl/scaled_product.sv rtl/clock_gate.sv
IFFT_RTL = rtl/ifft32.sv rtl/ifft32_butterfly.sv rtl/ifft32_twiddle32.sv \
	rtl/ifft32_twiddle8.sv rtl/scaled_product.sv rtl/clock_gate.sv
GENERATOR = tb/units/unpack_ifft_vectors.py
MODEL = model/unpack.py model/ifft32.py

.PHONY: all model unpack ifft32 clean
.SECONDARY:
all: model unpack ifft32

model:
	$(PYTHON) -m unittest -v model.test_unpack_ifft

unpack: $(foreach w,$(WIDTHS),$(UNIT_BUILD)/unpack_w$(w).pass)
ifft32: $(foreach w,$(WIDTHS),$(UNIT_BUILD)/ifft32_w$(w).pass)

$(UNIT_BUILD)/w%/vectors.done: $(GENERATOR) $(MODEL)
	$(PYTHON) $(GENERATOR) --width $* --seed $(SEED) --out $(@D)
	touch $@

$(UNIT_BUILD)/unpack_w%/Vunpack_tb: tb/units/unpack_tb.sv $(UNPACK_RTL)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -GSAMPLE_WIDTH=$* --top-module unpack_tb \
		-Mdir $(@D) $^ $(GATE_MODEL)

$(UNIT_BUILD)/ifft32_w%/Vifft32_tb: tb/units/ifft32_tb.sv $(IFFT_RTL)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -GSAMPLE_WIDTH=$* --top-module ifft32_tb \
		-Mdir $(@D) $^ $(GATE_MODEL)

$(UNIT_BUILD)/unpack_w%.pass: $(UNIT_BUILD)/unpack_w%/Vunpack_tb $(UNIT_BUILD)/w%/vectors.done
	$< +vectors=$(UNIT_BUILD)/w$* | tee $(UNIT_BUILD)/unpack_w$*.log
	grep -q "unpack_tb: PASS" $(UNIT_BUILD)/unpack_w$*.log
	touch $@

$(UNIT_BUILD)/ifft32_w%.pass: $(UNIT_BUILD)/ifft32_w%/Vifft32_tb $(UNIT_BUILD)/w%/vectors.done
	$< +vectors=$(UNIT_BUILD)/w$* | tee $(UNIT_BUILD)/ifft32_w$*.log
	grep -q "ifft32_tb: PASS" $(UNIT_BUILD)/ifft32_w$*.log
	touch $@

clean:
	rm -rf $(UNIT_BUILD)/w* $(UNIT_BUILD)/unpack_w* $(UNIT_BUILD)/ifft32_w*
