# Hold in shift mode on the database of the ECO round. The functional constraints leave hold
# between hclk and clk_sample to the synchronizers, while shift mode times both clocks together,
# so a crossing into a synchronizer's first flop needs its own hold repair (-0.047 ns at ss on
# u_sample_registers.u_snapshot_sync.stage1 in sign-off's slack check of the route-6 layout).
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [glob $::env(PROJECT_ROOT)/build/lib/sky130_sram_*.lib] {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
read_db $::env(ECO_OUT)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/shift.sdc
set_propagated_clock [all_clocks]

# Slew limit of this stage's view. Its extraction reads long nets lighter than sign-off's: on the
# base of 792ce38 a hold buffer 421 um from the scan input's buffer had 0.724 ns here and 0.789 ns
# in sign-off, against 0.75 (enable-1).
if {![info exists ::env(ECO_SHIFT_SLEW_LIMIT)] || ![string is double -strict $::env(ECO_SHIFT_SLEW_LIMIT)]} {
  error "eco_shift.tcl: ECO_SHIFT_SLEW_LIMIT is not set to a number"
}
set_max_transition $::env(ECO_SHIFT_SLEW_LIMIT) [current_design]
# Shift mode times clk_sample and hclk together, and their trees share no buffer, so a path between
# them sees the whole of each tree's arrival. This stage's own extraction reads those arrivals
# lighter than sign-off's: on the grade's layout it read +0.032 ns of hold into
# u_registers.u_sticky_sync.stage1[2] where sign-off read -0.023 (capture tree 110 ps and launch
# tree 51 ps later there, g125-shift-1). A margin above zero adds that much to the hold
# uncertainty between the two clocks, in this stage's view only; sign-off reads the SDC's.
if {![info exists ::env(ECO_SHIFT_CROSSING_MARGIN)] || ![string is double -strict $::env(ECO_SHIFT_CROSSING_MARGIN)]} {
  error "eco_shift.tcl: ECO_SHIFT_CROSSING_MARGIN is not set to a number"
}
if {$::env(ECO_SHIFT_CROSSING_MARGIN) > 0} {
  set crossing_uncertainty [expr {0.05 + $::env(ECO_SHIFT_CROSSING_MARGIN)}]
  foreach {from to} {clk_sample hclk hclk clk_sample} {
    set_clock_uncertainty -hold $crossing_uncertainty -from [get_clocks $from] -to [get_clocks $to]
  }
  puts [format "eco shift: hold uncertainty %.3f ns between clk_sample and hclk" $crossing_uncertainty]
}
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
source $::env(PROJECT_ROOT)/flow/extraction.tcl
source $::env(PROJECT_ROOT)/flow/hold_round.tcl
source $::env(PROJECT_ROOT)/flow/placement_check.tcl
if {![info exists ::env(ECO_ROUTE_LENGTH_FACTOR)] || ![string is double -strict $::env(ECO_ROUTE_LENGTH_FACTOR)]} {
  error "eco_shift.tcl: ECO_ROUTE_LENGTH_FACTOR is not set to a number"
}
if {$::env(ECO_ROUTE_LENGTH_FACTOR) > 0} {
  source $::env(ECO_ROUTE_LIMITS)
}
set_cut_resistances
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set dir $::env(ECO_DIR)/shift
file mkdir $dir

# Worst hold at either corner
proc worst_hold {} {
  set worst ""
  foreach scene {slow fast} {
    set ends [find_timing_paths -path_delay min -scene $scene -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "eco_shift.tcl: no hold paths at $scene"
    }
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

extract_corners $dir
set before [worst_hold]
puts [format "eco shift before: hold WNS %.3f ns" $before]
if {$before >= 0.02} {
  puts "eco shift: nothing to mend"
  exit
}

remove_fillers
if {![info exists ::env(ECO_MOVE_LIMIT)]} {
  error "eco_shift.tcl: ECO_MOVE_LIMIT is not set"
}
eco_placement::start "eco shift" $::env(ECO_MOVE_LIMIT)
repair_hold_routed $dir/drc.rpt
# Slew on the hold buffers' nets: where the rows near a synchronizer are full, legalizing put a
# buf_1 333 um from its load, at 1.353 ns of slew at ss against 0.75 (fp-f-8, shift hold -0.476 ns
# into u_sample_registers.u_control_sync.stage1). The slew repair buffers those wires, and hold is
# read again below. A repair that leaves no miss is not followed by one.
extract_corners $dir
with_output_to_variable slew_text {report_check_types -max_slew -max_capacitance -violators}
set slews [regexp -all -line {VIOLATED} $slew_text]
puts [format "eco shift hold repair: hold WNS %.3f ns, %d slew or capacitance misses" [worst_hold] $slews]
if {$slews > 0} {
  repair_routed $dir/drc.rpt [list repair_design -slew_margin 10 -cap_margin 10]
  extract_corners $dir
  puts [format "eco shift slew repair: hold WNS %.3f ns" [worst_hold]]
  if {[worst_hold] < 0.02} {
    repair_hold_routed $dir/drc.rpt
  }
}
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
write_db $::env(ECO_OUT)

extract_corners $dir
set after [worst_hold]
puts [format "eco shift after: hold WNS %.3f ns" $after]
set channel [open $dir/drc.rpt]
set violations [regexp -all -line -nocase {^\s*violation type} [read $channel]]
close $channel
with_output_to_variable slew_text {report_check_types -max_slew -max_capacitance -violators}
set slews [regexp -all -line {VIOLATED} $slew_text]
puts "eco shift after: $slews slew or capacitance misses"
if {$after < 0 || $violations > 0 || [check_antennas] > 0 || $slews > 0} {
  error [format "eco_shift.tcl: hold WNS %.3f ns, %d router violations, %d slew or capacitance misses left" $after $violations $slews]
}
