# The 125 MHz speed grade: the respin's function (FADE_HOLD set) closed at an 8.0 ns sample clock on
# the base's outline, pins and macros, as a full mask set. The root Makefile includes this file.
#
# The grade's RTL is the respin's patched copy (build/respin/rtl) with the grade's own files of
# rtl/g125/ laid over it, so that the frozen RTL in rtl/ and its netlist stay as they are. The
# grade's layout runs the project's own Makefile in a folder of its own (build/g125/root), whose
# rtl/, design.json, constraints/func.sdc and sign-off configuration are the grade's and whose
# other folders are links to the project's: every target of the base then serves the grade, as
# 'make g125-TARGET' (g125-final, g125-check-floorplan, g125-clock-figures-layout and so on).
G125 ?= build/g125
G125_ROOT := $(G125)/root
G125_FILES := $(sort $(wildcard rtl/g125/*.sv))
G125_LINKS := Makefile grade.mk tools flow tb tests model eco doc
# Settings that the grade's runs take from the command line, as the base's do, and the grade's
# own: synthesis derates late paths by 1.10 where layout takes 1.05 (run g125-place-3)
G125_SYNTH_LATE_DERATE ?= 1.10
# The grade's floorplan keeps gap W-W2 beside row R3 clear of cells, since the nets of the cells
# there outnumbered the tracks out of its mouths (GRT-1285, g125-pdn-1), and has a quarter of the
# base's met4 straps over the cells, since the base's drop is a ninth of its budget and the straps
# and their via stacks take met4, met3 and met2 tracks (g125-gap-1 to g125-gap-3). Its ECO stage
# holds the wires that its own repairs route again to twice their pins' half perimeter, since the
# slew repair's new nets went round crowded channels (g125-gap-2).
G125_PDN_MET4_PITCH ?= 108.56
G125_GAP_CLEAR ?= u_fft.u_delay2.u_macro:u_fft.u_delay4.u_macro
G125_ECO_ROUTE_LENGTH_FACTOR ?= 2
# and lets the ECO stage's placement check make room for a buffer that legalizing took beyond the
# bound, since the rows of the north margin were full (g125-gap-3)
G125_ECO_MAKE_ROOM ?= 1
# and gives the shift-mode hold repair 0.06 ns more between clk_sample and hclk, since its view read
# +0.032 ns where sign-off read -0.023 on u_registers.u_sticky_sync.stage1[2] (g125-shift-1)
G125_ECO_SHIFT_CROSSING_MARGIN ?= 0.06
# and puts a well tap beside each cell that reaches farther than 14 um from one, since sign-off's tap
# check failed a spare flop 18.86 um from a tap where the south band's pieces meet the tap step's
# rows (g125-shift-2); taps there from the floorplan on moved the placement, and the ECO stage then
# ended at -0.262 ns (g125-tap-1)
G125_ECO_TAP_GAPS ?= 1
# and keeps the constraints' 0.75 ns as the shift-mode ECO's slew limit, as on release 1.3's layout,
# whose sign-off electrical check passed (signoff-13)
G125_ECO_SHIFT_SLEW_LIMIT ?= 0.75
# The grade's layout is release 1.3's: synthesis reads the grade's RTL with the enable synchronizer
# of the sample registers reset as it was then, and the ECO stage takes that synchronizer's two
# flops out of reset on metal alone. Laid out afresh from the RTL as it stands (792ce38), the grade
# came out of detailed routing at -0.837 ns with 74 slew misses and 17,743 tracks of overflow
# in the ECO stage's global routes, where release 1.3's layout had +0.008 ns (g125-enable-1).
G125_SYNTH_PATCHES ?= eco/g125_layout_netlist.diff
G125_ECO_UNRESET ?= u_sample_registers.u_enable_sync
G125_SETTINGS = $(foreach name,FLOORPLAN UNIT_PLACEMENT CLOCK_STRUCTURE GAP_MOUTH_DEPTH BAND_ROWS \
  PLACEMENT_DRAW THREADS ROUTE_THREADS SIGNOFF_FLAGS,$(if $($(name)),$(name)=$($(name)))) \
  SYNTH_LATE_DERATE=$(G125_SYNTH_LATE_DERATE) PDN_MET4_PITCH=$(G125_PDN_MET4_PITCH) GAP_CLEAR=$(G125_GAP_CLEAR) \
  ECO_ROUTE_LENGTH_FACTOR=$(G125_ECO_ROUTE_LENGTH_FACTOR) ECO_MAKE_ROOM=$(G125_ECO_MAKE_ROOM) \
  ECO_SHIFT_CROSSING_MARGIN=$(G125_ECO_SHIFT_CROSSING_MARGIN) ECO_TAP_GAPS=$(G125_ECO_TAP_GAPS) \
  SYNTH_PATCHES=$(G125_SYNTH_PATCHES) ECO_UNRESET=$(G125_ECO_UNRESET) ECO_SHIFT_SLEW_LIMIT=$(G125_ECO_SHIFT_SLEW_LIMIT)

.PHONY: g125-rtl g125-root g125-signoff g125-design base-netlist-check base-netlist-check-bad-input

# The respin's copy with the grade's files over it. Each grade file replaces one of the same name,
# and G125_REPLACED holds the sha256 of each replaced file as the grade's copy was made from it, so
# that a later change to the respin's file stops the build rather than vanish under the grade's.
G125_REPLACED := rtl/g125/replaced.sha256
g125-rtl: $(G125)/rtl/files.f
$(G125)/rtl/files.f: $(RESPIN)/rtl/files.f $(G125_FILES) $(G125_REPLACED) flow/grade_replaced.py
	python3 flow/grade_replaced.py --check $(G125_REPLACED) --respin $(RESPIN)/rtl $(G125_FILES)
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	cp $$(cat $<) $(dir $@)
	for file in $(G125_FILES); do \
	  test -f $(dir $@)$$(basename $$file) || { echo "g125-rtl: $$file replaces no file of the respin"; exit 1; }; \
	  cp $$file $(dir $@); \
	done
	grep -q "parameter bit FADE_HOLD = 1'b1" $(dir $@)ofdr_combiner.sv
	printf '%s\n' $(addprefix $(CURDIR)/$(dir $@),$(notdir $(RTL_FILES))) > $@

# The grade's project folder. Links for the shared folders; copies, made here, for what differs.
g125-root: $(G125_ROOT)/design.json
$(G125_ROOT)/design.json: $(G125)/rtl/files.f constraints/func_g125.sdc constraints/shift.sdc \
    signoff/ofdr_combiner_g125.toml signoff/ofdr_combiner_g125.limits.toml signoff/ofdr_combiner_respin.toml \
    design.json flow/grade_root.py $(wildcard signoff/pending)
	mkdir -p $(G125_ROOT)/constraints $(G125_ROOT)/signoff $(G125_ROOT)/rtl
	for name in $(G125_LINKS); do ln -sfn $(CURDIR)/$$name $(G125_ROOT)/$$name; done
	rm -f $(G125_ROOT)/rtl/*.sv
	cp $(G125)/rtl/*.sv $(G125_ROOT)/rtl/
	cp constraints/func_g125.sdc $(G125_ROOT)/constraints/func.sdc
	cp constraints/shift.sdc $(G125_ROOT)/constraints/shift.sdc
	python3 flow/grade_root.py --root $(G125_ROOT) --design design.json --config signoff/ofdr_combiner_g125.toml \
	  --limits signoff/ofdr_combiner_g125.limits.toml --respin signoff/ofdr_combiner_respin.toml

# Any target of the project's Makefile on the grade, in its folder
g125-%: $(G125_ROOT)/design.json
	$(MAKE) --no-print-directory -C $(G125_ROOT) $* $(G125_SETTINGS)

# The grade's design description for sign-off, from the project root
g125-design: $(G125)/design.json
$(G125)/design.json: $(G125_ROOT)/design.json
	python3 flow/grade_root.py --design-out $@ --root $(G125_ROOT) --design design.json

# Sign-off of the grade: its layout, the checks that the base's sign-off takes, and the run
g125-signoff: $(G125)/design.json
	@status=0; \
	$(MAKE) --no-print-directory g125-final g125-synth-rtl || { echo "signoff: the grade's layout failed"; status=1; }; \
	for check in final-timing check-floorplan check-power spares clocks fourstate equivalence check-clock-mouths; do \
	  $(MAKE) --no-print-directory g125-$$check || { echo "signoff: the grade's $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory g125-scan-shift SCAN_NETLIST=build/flow/final/ofdr_combiner.v \
	  || { echo "signoff: the grade's scan-shift failed"; status=1; }; \
	signoff run signoff/ofdr_combiner_g125.toml $(SIGNOFF_FLAGS) || { echo "signoff: the grade's sign-off run failed"; status=1; }; \
	exit $$status

# The guard must stop on a respin file with one line changed
.PHONY: g125-rtl-guard-bad-input
g125-rtl-guard-bad-input: $(RESPIN)/rtl/files.f
	rm -rf $(G125)/guard_bad
	mkdir -p $(G125)/guard_bad
	cp $$(cat $<) $(G125)/guard_bad/
	sed -i '0,/^module /s//\/\/ changed\nmodule /' $(G125)/guard_bad/estimator_solver.sv
	! cmp -s $(RESPIN)/rtl/estimator_solver.sv $(G125)/guard_bad/estimator_solver.sv
	python3 flow/grade_replaced.py --check $(G125_REPLACED) --respin $(RESPIN)/rtl $(G125_FILES)
	! python3 flow/grade_replaced.py --check $(G125_REPLACED) --respin $(G125)/guard_bad $(G125_FILES)

# The base's netlist stays as it was laid out: synthesis of rtl/ through SYNTH_PATCHES must give the
# netlist whose sha256 flow/base_netlist.sha256 holds (written by flow/netlist_hash.py --write from
# the build that it names).
base-netlist-check: $(NETLIST)
	python3 flow/netlist_hash.py --check flow/base_netlist.sha256 $(NETLIST)
# The check must fail on a netlist with one cell changed
base-netlist-check-bad-input: $(NETLIST)
	mkdir -p build/netlist_check
	sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nand2_2 /' $(NETLIST) > build/netlist_check/changed.v
	! cmp -s $(NETLIST) build/netlist_check/changed.v
	! python3 flow/netlist_hash.py --check flow/base_netlist.sha256 build/netlist_check/changed.v

# The respin's bench, unchanged, on the grade's RTL, with the respin's expectations
.PHONY: g125-bench
g125-bench: $(G125)/rtl/files.f
	$(RESPIN_BENCH) BENCH_ARGS=+revision=respin $(BENCH_RUN) $(G125)/rtl $(G125)/bench $(RESPIN_BENCH_TESTS)

# Hand-off views of the grade, as the base's, in build/handoff/g125, with its pin order, spare map
# and the timing summary of its sign-off run beside them; make handoff builds them after make signoff.
.PHONY: handoff-g125
handoff-g125: $(G125_ROOT)/design.json
	$(MAKE) --no-print-directory -C $(G125_ROOT) handoff-base $(G125_SETTINGS)
	rm -rf $(HANDOFF)/g125
	mkdir -p $(HANDOFF)
	cp -r $(G125_ROOT)/$(HANDOFF)/base $(HANDOFF)/g125
	PIN_DB=$(abspath $(G125_ROOT))/build/flow/results/sky130hd/ofdr_combiner/base/6_final.odb PIN_REVISION=g125 PIN_ORDER=$(CURDIR)/$(HANDOFF)/g125/pin_order.txt \
	  $(PNR_RUN) flow/pin_order.tcl
	SPARE_DB=$(abspath $(G125_ROOT))/build/flow/results/sky130hd/ofdr_combiner/base/6_final.odb SPARE_REVISION=g125 SPARE_MAP=$(CURDIR)/$(HANDOFF)/g125/spare_map.txt \
	  $(PNR_RUN) flow/spare_map.tcl
	python3 flow/timing_summary.py $(SIGNOFF_REPORTS)/ofdr_combiner_g125 g125 $(HANDOFF)/g125/timing_summary.txt
	ls -l $(HANDOFF)/g125

# The estimator's unit and arithmetic benches on the grade's copy of the estimator. The unit bench
# runs twice for each width and seed: with the locked cases, and with the grade's cases, whose two
# stored states reach the overflow tests by halves of cycle 6.
G125_ESTIMATOR := $(G125)/estimator
G125_ESTIMATOR_WIDTHS ?= 12 13 14 15 16
G125_ESTIMATOR_SEEDS ?= 1 2 3
G125_ESTIMATOR_NAMES := estimator_multiplier estimator_square estimator_product estimator_leading_one \
  estimator_accumulator estimator_powers estimator_rsqrt_table estimator_reference estimator_solver estimator \
  sram_256x32 clock_gate
G125_ESTIMATOR_RTL = $(patsubst %,$(G125)/rtl/%.sv,$(G125_ESTIMATOR_NAMES))
G125_ESTIMATOR_ARITHMETIC_RTL = $(patsubst %,$(G125)/rtl/%.sv,estimator_square estimator_product estimator_multiplier)
G125_ESTIMATOR_MAKE = $(MAKE) --no-print-directory -f tb/units/estimator.mk ESTIMATOR_BUILD=$(G125_ESTIMATOR) \
  ESTIMATOR_WIDTHS="$(G125_ESTIMATOR_WIDTHS)" ESTIMATOR_SEEDS="$(G125_ESTIMATOR_SEEDS)"

.PHONY: g125-estimator-bench g125-estimator-arithmetic
g125-estimator-bench: $(G125)/rtl/files.f
	@status=0; \
	$(G125_ESTIMATOR_MAKE) ESTIMATOR_RTL="$(G125_ESTIMATOR_RTL)" estimator-bench || status=1; \
	for width in $(G125_ESTIMATOR_WIDTHS); do \
	  for seed in $(G125_ESTIMATOR_SEEDS); do \
	    cases=$(G125_ESTIMATOR)/grade_cases_$${width}_$${seed}; \
	    log=$(G125_ESTIMATOR)/grade_run_$${width}_$${seed}.log; \
	    python3 tests/g125_estimator_cases.py $$width $$cases $$seed > $$log 2>&1 || status=1; \
	    $(G125_ESTIMATOR)/obj_$${width}/estimator_tb +cases=$$cases +verilator+seed+$$seed +verilator+rand+reset+2 \
	      >> $$log 2>&1 || status=1; \
	    grep -q "^PASS estimator" $$log || status=1; \
	    result=$$(grep -E "^(PASS|FAIL)" $$log | tail -1); \
	    echo "grade cases, seed $$seed: $${result:-FAIL estimator SAMPLE_WIDTH=$$width: no result}"; \
	  done; \
	done; \
	exit $$status

g125-estimator-arithmetic: $(G125)/rtl/files.f
	$(G125_ESTIMATOR_MAKE) ESTIMATOR_ARITHMETIC_RTL="$(G125_ESTIMATOR_ARITHMETIC_RTL)" estimator-arithmetic

# The grade's cases must fail on the overflow tests by halves, each broken in turn (the high case
# never overflowing, the low case without its upper half), where the locked cases pass both
G125_ESTIMATOR_BAD := high_overflow_off low_upper_dropped
G125_ESTIMATOR_CHANGE_high_overflow_off = s/high_found ? upper_found \&\& upper_top > high_position/high_found ? 1'b0/
G125_ESTIMATOR_CHANGE_low_upper_dropped = s/: upper_found || (lower_found/: (lower_found/
G125_ESTIMATOR_BAD_WIDTHS ?= 12 16

.PHONY: g125-estimator-bench-bad-input
g125-estimator-bench-bad-input: $(G125)/rtl/files.f
	rm -rf $(G125)/estimator_bad
	@status=0; \
	for name in $(G125_ESTIMATOR_BAD); do \
	  $(MAKE) --no-print-directory $(G125)/estimator_bad/$$name/result || status=1; \
	done; \
	exit $$status

$(G125)/estimator_bad/%/result:
	mkdir -p $(@D)/rtl
	cp $(G125_ESTIMATOR_RTL) $(@D)/rtl/
	sed -i "$(G125_ESTIMATOR_CHANGE_$*)" $(@D)/rtl/estimator_solver.sv
	! cmp -s $(G125)/rtl/estimator_solver.sv $(@D)/rtl/estimator_solver.sv
	-$(MAKE) --no-print-directory g125-estimator-bench G125_ESTIMATOR=$(@D) \
	  G125_ESTIMATOR_RTL="$(patsubst %,$(@D)/rtl/%.sv,$(G125_ESTIMATOR_NAMES))" \
	  G125_ESTIMATOR_WIDTHS="$(G125_ESTIMATOR_BAD_WIDTHS)" G125_ESTIMATOR_SEEDS=1 > $(@D)/bench.log 2>&1
	@locked=$$(grep -l "^PASS estimator" $(@D)/run_*.log | wc -l); \
	failed=$$(grep -l "^MISMATCH" $(@D)/grade_run_*.log | wc -l); \
	echo "$*: the locked cases pass $$locked of $(words $(G125_ESTIMATOR_BAD_WIDTHS)) runs, the grade's cases fail $$failed" \
	  | tee $@.log; \
	grep -h -m 1 "^MISMATCH" $(@D)/grade_run_*.log; \
	test $$failed -eq $(words $(G125_ESTIMATOR_BAD_WIDTHS))
	mv $@.log $@

# Shortest sample period at which the grade's final layout meets setup at ss in functional mode:
# the grade's functional constraints with the period and every bound drawn from it set to each
# candidate in turn, from 8.0 ns up in steps of 0.05 ns, on the final-timing extraction. The
# first period that meets setup is written; none up to the base's 9.09 ns fails the target.
G125_PERIOD := $(G125)/period
G125_FINAL_ODB = $(abspath $(G125_ROOT))/build/flow/results/sky130hd/ofdr_combiner/base/6_final.odb
.PHONY: g125-shortest-period
g125-shortest-period: $(G125_ROOT)/design.json
	$(MAKE) --no-print-directory -C $(G125_ROOT) final-timing $(G125_SETTINGS)
	rm -rf $(G125_PERIOD)
	mkdir -p $(G125_PERIOD)
	@for step in $$(seq 0 22); do \
	  period=$$(python3 -c "print(f'{8.0 + 0.05 * $$step:.2f}')"); \
	  sdc=$(G125_PERIOD)/func_$$period.sdc; \
	  sed -e "s/-period 8\.0 /-period $$period /" -e "s/0\.25 \* 8\.0}/0.25 * $$period}/" \
	    -e "s/^set_max_delay 8\.0 /set_max_delay $$period /" constraints/func_g125.sdc > $$sdc; \
	  test $$(grep -c -- "$$period" $$sdc) -eq 5 || { echo "g125-shortest-period: $$sdc lacks the period"; exit 1; }; \
	  log=$(G125_PERIOD)/timing_$$period.log; \
	  FINAL_ODB=$(G125_FINAL_ODB) FINAL_CORNER=ss_100C_1v60 FINAL_MODE=func_$$period SIGNOFF_MODE=func \
	    FINAL_SPEF=$(abspath $(G125_ROOT))/build/timing/base/max.spef FINAL_SDC=$(CURDIR)/$$sdc \
	    FINAL_TIMING_REPORT=$(CURDIR)/$(G125_PERIOD)/slack.txt $(PNR_RUN) flow/final_timing.tcl > $$log 2>&1 \
	    || { tail -n 20 $$log; exit 1; }; \
	  tail -n 1 $(G125_PERIOD)/slack.txt; \
	  if awk '{ exit !($$4 >= 0) }' <<< "$$(tail -n 1 $(G125_PERIOD)/slack.txt)"; then \
	    echo "g125-shortest-period: setup met at ss from $$period ns" | tee $(G125_PERIOD)/shortest.txt; exit 0; \
	  fi; \
	done; \
	echo "g125-shortest-period: setup missed at ss up to 9.10 ns"; exit 1
