# Timing of a saved stage at the slow and fast corners, with the worst paths sorted by unit
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_libs [glob $::env(PROJECT_ROOT)/build/lib/sky130_sram_*.lib]
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib $sram_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_ODB)

# Placement is timed with ideal clocks. Behind the tree the SDC counts the port budgets from the
# registers' mean clock arrival.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {$parasitics ne "placement"} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
if {$parasitics ne "placement"} {
  set_propagated_clock [all_clocks]
}
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
switch $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted {
    # Timing sees the extracted wires only once they come back as SPEF
    source $::env(PROJECT_ROOT)/flow/extraction.tcl
    set_cut_resistances
    extract_corners $::env(STAGE_DIR)
  }
  default { error "report_stage.tcl: PARASITICS is $parasitics" }
}

set out [open $::env(STAGE_DIR)/timing_summary.txt w]

# Unit of a pin: the first part of its instance's name
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  set dot [string first . $instance]
  if {$dot < 0} {
    return top
  }
  return [string range $instance 0 [expr {$dot - 1}]]
}

# Worst slack and total negative slack of each clock
# The row "all" takes every path group, the bounds on crossings and the recovery checks included
foreach clock {clk_sample hclk all} {
  foreach {check delay scene} {setup max slow hold min fast} {
    set group [expr {$clock eq "all" ? {} : [list -path_group $clock]}]
    set ends [find_timing_paths {*}$group -path_delay $delay -scene $scene \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts $out [format "%-10s %-5s %-4s wns %8.3f tns %10.3f failing %6d endpoints %6d" \
      $clock $check $scene $worst $total $failing [llength $ends]]
  }
}

# Failing setup endpoints at the slow corner, by the units where their paths start and end
set count {}
set worst_by {}
set example {}
set worst_end {}
foreach end [find_timing_paths -path_delay max -scene slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [get_property $end startpoint]] -> [unit_of [get_property $end endpoint]]"
  set slack [get_property $end slack]
  dict incr count $key
  if {![dict exists $worst_by $key] || $slack < [dict get $worst_by $key]} {
    dict set worst_by $key $slack
    dict set example $key "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
    dict set worst_end $key [list [get_property $end startpoint] [get_property $end endpoint]]
  }
}
puts $out "\nfailing setup endpoints at the slow corner by unit (start -> end): count, worst slack, worst path"
if {[dict size $count]} {
  set rows [lmap key [dict keys $count] { list [dict get $worst_by $key] $key }]
  foreach row [lsort -real -index 0 $rows] {
    set key [lindex $row 1]
    puts $out [format "  %-36s %6d %8.3f  %s" $key [dict get $count $key] [lindex $row 0] [dict get $example $key]]
  }
} else {
  puts $out "  none"
}
close $out

# The worst path of each pair of units in full, for the owners of the RTL
set by_unit $::env(STAGE_DIR)/worst_by_unit.rpt
file delete $by_unit
foreach row [lsort -real -index 0 [lmap key [dict keys $count] { list [dict get $worst_by $key] $key }]] {
  lassign [dict get $worst_end [lindex $row 1]] start end
  report_checks -from $start -to $end -path_delay max -scene slow -fields {fanout capacitance} -digits 3 >> $by_unit
}

# Worst paths in full
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 3 > $::env(STAGE_DIR)/worst_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -digits 3 > $::env(STAGE_DIR)/worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt
report_design_area > $::env(STAGE_DIR)/area.rpt
check_setup -verbose > $::env(STAGE_DIR)/check_setup.rpt
report_clock_skew -setup -digits 3 > $::env(STAGE_DIR)/clock_skew.rpt
report_clock_skew -hold -digits 3 >> $::env(STAGE_DIR)/clock_skew.rpt
