# Setup slack of every clk_sample endpoint within ENDPOINT_BOUND ns of failing, one line an
# endpoint with its startpoint and logic depth (cells on the path, buffers counted apart), for
# sorting endpoints by unit and path class (flow/endpoint_classes.py). One session, one corner.
#   ENDPOINT_ODB     database to time
#   ENDPOINT_SPEF    parasitics; absent, they are estimated (flow/layer_rc.tcl)
#   ENDPOINT_PARASITICS  the estimate without SPEF: placement (the default, ideal clocks) or
#                    global_routing (a database after global routing, propagated clocks)
#   ENDPOINT_SDC     constraints; sign-off's functional mode (scan_en held low) is set
#   ENDPOINT_CORNER  Liberty corner, such as ss_100C_1v60
#   ENDPOINT_BOUND   endpoints with less slack than this are written
#   ENDPOINT_REPORT  output file
set corner $::env(ENDPOINT_CORNER)
switch -glob $corner {
  ss_* { set rc_corner slow }
  ff_* { set rc_corner fast }
  default { error "endpoint_slack.tcl: ENDPOINT_CORNER is $corner" }
}
define_corners $rc_corner
read_liberty -corner $rc_corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [glob $::env(PROJECT_ROOT)/build/lib/sky130_sram_*.lib] {
  read_liberty -corner $rc_corner $lib
}
read_db $::env(ENDPOINT_ODB)
set ::SIGNOFF_MODE 1
if {[info exists ::env(ENDPOINT_SPEF)] && $::env(ENDPOINT_SPEF) ne ""} {
  set source "spef"
} elseif {[info exists ::env(ENDPOINT_PARASITICS)] && $::env(ENDPOINT_PARASITICS) ne ""} {
  set source $::env(ENDPOINT_PARASITICS)
} else {
  set source "placement"
}
if {$source ni {spef placement global_routing}} {
  error "endpoint_slack.tcl: ENDPOINT_PARASITICS is $source"
}
if {$source ne "placement"} {
  set ::clock_tree_built 1
}
read_sdc $::env(ENDPOINT_SDC)
# Ideal clocks at placement, as in the flow
if {$source ne "placement"} {
  set_propagated_clock [all_clocks]
}
if {$source eq "spef"} {
  read_spef $::env(ENDPOINT_SPEF)
} else {
  set layer_rc_corners [list $rc_corner]
  source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
  if {[llength [get_cells -quiet -hierarchical *] ] == 0} {
    error "endpoint_slack.tcl: no cells in $::env(ENDPOINT_ODB)"
  }
  estimate_parasitics -$source
}

set bound $::env(ENDPOINT_BOUND)
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $bound -sort_by_slack]
if {![llength $ends]} {
  error "endpoint_slack.tcl: no endpoint below $bound ns"
}
set report [open $::env(ENDPOINT_REPORT) w]
puts $report "# endpoint_slack.tcl: $::env(ENDPOINT_ODB) at $corner, parasitics from $source, SDC $::env(ENDPOINT_SDC)"
puts $report "# slack_ns endpoint startpoint end_clock cells buffers"
foreach end $ends {
  set path [$end path]
  set cells 0
  set buffers 0
  foreach pin [$path pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_property [get_property $pin instance] ref_name]
    if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} $name]} {
      incr buffers
    } else {
      incr cells
    }
  }
  set start [$end startpoint]
  # A bound set by set_max_delay has no capturing clock.
  set edge [$end target_clk_edge]
  set clock [expr {$edge eq "NULL" ? "none" : [get_name [$edge clock]]}]
  puts $report [format "%.4f %s %s %s %d %d" [expr {[$end slack] * 1e9}] \
    [get_full_name [$end endpoint]] [get_full_name $start] $clock $cells $buffers]
}
close $report
puts "endpoint_slack: [llength $ends] endpoints below $bound ns"
