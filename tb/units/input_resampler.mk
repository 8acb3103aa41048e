# Unit benches of the input stage and the resampler, run from the repository root.

PYTHON ?= python3
VERILATOR ?= verilator
INPUT_BUILD ?= build/input
INPUT_CASES := $(INPUT_BUILD)/cases
INPUT_WIDTHS := 12 13 14 15 16
INPUT_VERILATOR_FLAGS := --binary --timing --assert --build-jobs 2
RESAMPLER_RTL := rtl/resampler.sv rtl/resampler_coefficients.sv rtl/resampler_channel.sv

.PHONY: input-units input-cases input-stage-bench resampler-benches resampler-float

input-units: input-stage-bench resampler-benches resampler-float

input-cases: $(INPUT_CASES)/written

$(INPUT_CASES)/written: tb/units/input_resampler_cases.py model/input_stage.py model/resampler.py
	$(PYTHON) tb/units/input_resampler_cases.py $(INPUT_CASES)
	touch $@

# input stage
$(INPUT_BUILD)/input_stage/Vinput_stage_tb: tb/units/input_stage_tb.sv rtl/input_stage.sv
	$(VERILATOR) $(INPUT_VERILATOR_FLAGS) -Mdir $(INPUT_BUILD)/input_stage --top-module input_stage_tb $^

input-stage-bench: $(INPUT_BUILD)/input_stage/Vinput_stage_tb $(INPUT_CASES)/written
	$< +stimulus=$(INPUT_CASES)/input_stage_stimulus.txt +expected=$(INPUT_CASES)/input_stage_expected.txt \
	  > $(INPUT_BUILD)/input_stage.log 2>&1; status=$$?; cat $(INPUT_BUILD)/input_stage.log; exit $$status

# resampler, once for each sample width
$(INPUT_BUILD)/resampler_%/Vresampler_tb: tb/units/resampler_tb.sv $(RESAMPLER_RTL)
	$(VERILATOR) $(INPUT_VERILATOR_FLAGS) -GSAMPLE_WIDTH=$* -Mdir $(INPUT_BUILD)/resampler_$* \
	  --top-module resampler_tb $^

resampler-bench-%: $(INPUT_BUILD)/resampler_%/Vresampler_tb $(INPUT_CASES)/written
	$< +stimulus=$(INPUT_CASES)/resampler_stimulus.txt +expected=$(INPUT_CASES)/resampler_expected_$*.txt \
	  > $(INPUT_BUILD)/resampler_$*.log 2>&1; status=$$?; cat $(INPUT_BUILD)/resampler_$*.log; exit $$status

resampler-benches: $(addprefix resampler-bench-,$(INPUT_WIDTHS))

resampler-float:
	$(PYTHON) -m model.test_resampler
