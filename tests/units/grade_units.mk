# The 125 MHz grade's arithmetic units against the respin's, step by step:
# make -f tb/units/grade_units.mk [grade-units | grade-units-bad-input]
#
# Each bench simulates the grade's module of rtl/g125/ beside the respin's of rtl/, renamed here
# with the suffix _frozen. grade-units-bad-input runs the same benches on grade copies with one
# deliberate fault each and passes only if every one of them fails.

GRADE_BUILD ?= build/grade_units
VERILATOR ?= verilator
GRADE_VERILATOR_FLAGS = --binary --timing --assert --timescale 1ns/1ps --build-jobs 2 \
	--x-assign unique --x-initial unique -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-UNUSEDSIGNAL

# Widths of the W_8 multiplier: 8 and 10 run every pair of words
EIGHTH_WIDTHS ?= 8 10 12 16
# scaled_product as IN-OUT-SATURATE-EARLY: the unpack stage's and the inverse FFT's, and small
# ones that run every value and coefficient
PRODUCT_SHAPES ?= 17-16-0-1 17-16-1-1 17-17-0-0 9-8-0-0 9-8-1-1 9-9-0-1

EIGHTH_PASSES = $(foreach w,$(EIGHTH_WIDTHS),$(GRADE_BUILD)/eighth_w$(w).pass)
PRODUCT_PASSES = $(foreach s,$(PRODUCT_SHAPES),$(GRADE_BUILD)/product_$(s).pass)
shape_part = $(word $(1),$(subst -, ,$(2)))

.PHONY: grade-units grade-units-bad-input
.SECONDARY:

grade-units: $(EIGHTH_PASSES) $(PRODUCT_PASSES)

$(GRADE_BUILD)/%_frozen.sv: rtl/%.sv
	mkdir -p $(@D)
	sed 's/^module $*\b/module $*_frozen/' $< > $@
	grep -q "^module $*_frozen" $@

# W_8 multiplier
$(GRADE_BUILD)/eighth_obj_w%/Vgrade_eighth_tb: tb/units/grade_eighth_tb.sv rtl/g125/fft_multiplier_eighth.sv \
    $(GRADE_BUILD)/fft_multiplier_eighth_frozen.sv
	$(VERILATOR) $(GRADE_VERILATOR_FLAGS) -GSAMPLE_WIDTH=$* --top-module grade_eighth_tb -Mdir $(@D) \
		$^ > $(@D).log 2>&1 || (tail -40 $(@D).log; exit 1)

$(GRADE_BUILD)/eighth_w%.pass: $(GRADE_BUILD)/eighth_obj_w%/Vgrade_eighth_tb
	$< +verilator+rand+reset+2 > $(@:.pass=.log) 2>&1 || (tail -20 $(@:.pass=.log); exit 1)
	grep "_tb: " $(@:.pass=.log)
	grep -q "^grade_eighth_tb: PASS" $(@:.pass=.log) && touch $@

# scaled_product
$(GRADE_BUILD)/product_obj_%/Vgrade_scaled_product_tb: tb/units/grade_scaled_product_tb.sv rtl/g125/scaled_product.sv \
    $(GRADE_BUILD)/scaled_product_frozen.sv
	$(VERILATOR) $(GRADE_VERILATOR_FLAGS) -GIN_WIDTH=$(call shape_part,1,$*) -GOUT_WIDTH=$(call shape_part,2,$*) \
		-GSATURATE=$(call shape_part,3,$*) -GEARLY_INPUTS=$(call shape_part,4,$*) --top-module grade_scaled_product_tb -Mdir $(@D) \
		$^ > $(@D).log 2>&1 || (tail -40 $(@D).log; exit 1)

$(GRADE_BUILD)/product_%.pass: $(GRADE_BUILD)/product_obj_%/Vgrade_scaled_product_tb
	$< +verilator+rand+reset+2 > $(@:.pass=.log) 2>&1 || (tail -20 $(@:.pass=.log); exit 1)
	grep "_tb: " $(@:.pass=.log)
	grep -q "^grade_scaled_product_tb: PASS" $(@:.pass=.log) && touch $@

# Faults: the W_8 multiplier's low carry taken one bit short, and the product's rounding half one less
BAD = $(GRADE_BUILD)/bad
grade-units-bad-input: $(GRADE_BUILD)/fft_multiplier_eighth_frozen.sv $(GRADE_BUILD)/scaled_product_frozen.sv
	mkdir -p $(BAD)
	sed 's/below_low\[p\]\[7\]/below_low[p][6]/' rtl/g125/fft_multiplier_eighth.sv > $(BAD)/fft_multiplier_eighth.sv
	sed "s/SUM_WIDTH'(32768) -/SUM_WIDTH'(32767) -/" rtl/g125/scaled_product.sv > $(BAD)/scaled_product.sv
	! cmp -s rtl/g125/fft_multiplier_eighth.sv $(BAD)/fft_multiplier_eighth.sv
	! cmp -s rtl/g125/scaled_product.sv $(BAD)/scaled_product.sv
	$(VERILATOR) $(GRADE_VERILATOR_FLAGS) -GSAMPLE_WIDTH=8 --top-module grade_eighth_tb -Mdir $(BAD)/eighth_obj \
		tb/units/grade_eighth_tb.sv $(BAD)/fft_multiplier_eighth.sv $(GRADE_BUILD)/fft_multiplier_eighth_frozen.sv \
		> $(BAD)/eighth_obj.log 2>&1 || (tail -40 $(BAD)/eighth_obj.log; exit 1)
	$(VERILATOR) $(GRADE_VERILATOR_FLAGS) -GIN_WIDTH=17 -GOUT_WIDTH=16 -GSATURATE=1 -GEARLY_INPUTS=1 --top-module grade_scaled_product_tb \
		-Mdir $(BAD)/product_obj tb/units/grade_scaled_product_tb.sv $(BAD)/scaled_product.sv \
		$(GRADE_BUILD)/scaled_product_frozen.sv > $(BAD)/product_obj.log 2>&1 || (tail -40 $(BAD)/product_obj.log; exit 1)
	! $(BAD)/eighth_obj/Vgrade_eighth_tb +verilator+rand+reset+2 > $(BAD)/eighth.log 2>&1
	grep -q "^grade_eighth_tb: step" $(BAD)/eighth.log
	! $(BAD)/product_obj/Vgrade_scaled_product_tb +verilator+rand+reset+2 > $(BAD)/product.log 2>&1
	grep -q "^grade_scaled_product_tb: step" $(BAD)/product.log
	grep -h "differ" $(BAD)/eighth.log $(BAD)/product.log
	@echo "grade-units-bad-input: both faulty copies fail"
