# ECO round on the routed database: setup, hold and the router's leftovers
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform $::env(FLOW_HOME)/platforms/sky130hd
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [glob $::env(PROJECT_ROOT)/build/lib/sky130_sram_*.lib] {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
source $::env(PROJECT_ROOT)/flow/extraction.tcl
source $::env(PROJECT_ROOT)/flow/hold_round.tcl
source $::env(PROJECT_ROOT)/flow/placement_check.tcl
if {![info exists ::env(ECO_ROUTE_LENGTH_FACTOR)] || ![string is double -strict $::env(ECO_ROUTE_LENGTH_FACTOR)]} {
  error "eco.tcl: ECO_ROUTE_LENGTH_FACTOR is not set to a number"
}
if {$::env(ECO_ROUTE_LENGTH_FACTOR) > 0} {
  source $::env(ECO_ROUTE_LIMITS)
}
set_cut_resistances
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set drc_report $::env(ECO_DIR)/eco_drc.rpt
# Setup slack that the stage holds (ECO_SETUP_TARGET, from the Makefile), and the margin that its
# repairs aim at: the target, and 0.03 ns at least
if {![info exists ::env(ECO_SETUP_TARGET)] || ![string is double -strict $::env(ECO_SETUP_TARGET)]} {
  error "eco.tcl: ECO_SETUP_TARGET is not set to a number"
}
set setup_target $::env(ECO_SETUP_TARGET)
set setup_margin [expr {max(0.03, $setup_target)}]
puts [format "eco: setup target %.3f ns, repair margin %.3f ns" $setup_target $setup_margin]

# Worst setup slack at the slow corner and hold slack at the fast one over every path group, and the
# pins over their slew or capacitance limit
proc worst {delay scene} {
  set ends [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "eco.tcl: no $delay paths at $scene"
  }
  return [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
}
proc measure {label} {
  set setup [worst max slow]
  set hold [worst min fast]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set electrical [regexp -all -line {VIOLATED} $text]
  puts [format "eco %s: setup WNS %.3f ns, hold WNS %.3f ns, %d slew or capacitance misses" $label $setup $hold $electrical]
  return [list $setup $hold $electrical]
}

# Router violations left in the routed database's own report
proc violations {report} {
  if {![file exists $report]} {
    error "eco.tcl: no router report $report"
  }
  set channel [open $report]
  set count [regexp -all -line -nocase {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Timing sees the extracted wires only once they come back as SPEF
file mkdir $::env(ECO_DIR)/before $::env(ECO_DIR)/after
extract_corners $::env(ECO_DIR)/before
lassign [measure before] setup hold slews
set drc [violations $::env(ROUTE_DRC)]
puts "eco before: $drc router violations"

# A database that meets the setup target, hold and limits and routes clean passes through unchanged,
# with the router's report of the route stage as this stage's
if {$setup >= $setup_target && $hold >= 0 && $drc == 0 && $slews == 0} {
  puts "eco: nothing to mend"
  file copy -force $::env(ROUTE_DRC) $drc_report
  write_db $::env(ECO_OUT)
  exit
}

# Repair on the extracted wires: slew, setup and hold, with the changed nets routed again
remove_fillers
if {![info exists ::env(ECO_MOVE_LIMIT)]} {
  error "eco.tcl: ECO_MOVE_LIMIT is not set"
}
eco_placement::start eco $::env(ECO_MOVE_LIMIT)
set cells_before [llength [$block getInsts]]
eco_placement::begin_round combined
source $::env(ECO_REPAIR)
eco_placement::end_round
route_moved_nets $drc_report
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells more"

# The repair undoes a round that leaves timing worse, but the router's leftovers of the last round
# can stay: on g125-final-2 the extraction then stopped on 30 shorts. The router runs again over
# what is left while each pass clears some, six times at most, and the stage stops if anything is
# still left.
set left [violations $drc_report]
for {set pass 1} {$pass <= 6 && $left > 0} {incr pass} {
  puts "eco: $left router violations after the repair, routing again"
  detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
  set before $left
  set left [violations $drc_report]
  if {$left >= $before} {
    break
  }
}
if {$left > 0} {
  error "eco.tcl: $left router violations left after the repair"
}

# Hold at the fast corner on its own min extraction. The repair above extracts the max rules for
# both corners, which time the fast corner's clock wires heavier than sign-off does and shift the
# mean clock arrival that the port budgets count from.
extract_corners $::env(ECO_DIR)/after
set hold_now [worst min fast]
puts [format "eco: hold WNS %.3f ns at fast on the min extraction" $hold_now]
if {$hold_now < 0.02} {
  repair_hold_routed $drc_report
}

# Slew and load 10% inside the limits, with scan_mode freed from case analysis: the timer gives no
# slew on a net it holds constant, while sign-off judges it. The reset bypass mux's select, on
# scan_mode, came out at 0.754 ns against 0.75 on route-7 (so-check-3, so-check-4). The slew
# repair buffers without regard to timing, and on a reset tree it has cost up to 1 ns of recovery
# slack, so if setup comes out below what the stage found, setup is repaired once more on the
# changed wires. New wires can detour round a crowded gap and miss the limit again, so the pair
# repeats up to three times.
for {set pass 1} {$pass <= 3} {incr pass} {
  unset_case_analysis [get_ports scan_mode]
  repair_routed $drc_report [list repair_design -slew_margin 10 -cap_margin 10]
  set_case_analysis 0 [get_ports scan_mode]
  extract_corners $::env(ECO_DIR)/after
  lassign [measure "slew repair $pass"] setup_now hold_now slews_now
  if {$setup_now < min($setup, $setup_target)} {
    repair_routed $drc_report [list repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning]
    extract_corners $::env(ECO_DIR)/after
    lassign [measure "setup repair $pass"] setup_now hold_now slews_now
  }
  if {$slews_now == 0} {
    break
  }
}
# Setup rounds on the changed wires while the stage stands under its target and a round still gains
# 5 ps: on fp-f-3 the slew repair took setup to -0.861 ns and one round back to +0.102 only
for {set round 1} {$round <= 2 && $setup_now < $setup_target} {incr round} {
  set setup_round $setup_now
  repair_routed $drc_report [list repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning]
  extract_corners $::env(ECO_DIR)/after
  lassign [measure "setup round $round"] setup_now hold_now slews_now
  if {$setup_now < $setup_round + 0.005} {
    break
  }
}

# Antennas on the new wires. Each repair routes its nets again, which can break the rule on
# another layer, so it is repeated up to three times.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}
if {[check_antennas] > 0} {
  error "eco.tcl: antenna violations left after three repairs"
}

filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
write_db $::env(ECO_OUT)

extract_corners $::env(ECO_DIR)/after
lassign [measure after] setup_after hold_after slews_after
set drc_after [violations $drc_report]
puts "eco after: $drc_after router violations"

# A round that leaves timing worse than it found it, or the routing unclean, stops the flow
set faults {}
if {$setup_after < min($setup, $setup_target) - 0.005} {
  lappend faults [format "setup WNS from %.3f to %.3f ns" $setup $setup_after]
}
if {$hold_after < min($hold, 0) - 0.005} {
  lappend faults [format "hold WNS from %.3f to %.3f ns" $hold $hold_after]
}
if {$drc_after > 0} {
  lappend faults "$drc_after router violations"
}
if {[llength $faults]} {
  error "eco.tcl: the round made things worse: [join $faults {, }]"
}
