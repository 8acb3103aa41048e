# The flow's last timing reading of a final database: one corner and one mode a session, on the
# parasitics that OpenROAD extracts with the kit's calibre rules (flow/handoff_spef.tcl), since
# sign-off extracts there and the place and route tool's own extractor reads heavier (18% more
# capacitance on the median net, run handoff-1). Appends one line to FINAL_TIMING_REPORT.
set corner $::env(FINAL_CORNER)
set mode $::env(FINAL_MODE)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [glob $::env(PROJECT_ROOT)/build/lib/sky130_sram_*.lib] {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)

# As in the hand-off views: the wires before the constraints, and again after them
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FINAL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)

set line "$mode $corner"
foreach {label kind} {setup max hold min} {
  set slack [sta::worst_slack_cmd $kind]
  if {![string is double -strict $slack] || abs($slack) > 1e-6} {
    error "final_timing.tcl: no $label slack in $mode mode at $corner (read '$slack')"
  }
  set paths [llength [find_timing_paths -path_delay $kind -group_path_count 1]]
  if {!$paths} {
    error "final_timing.tcl: no timed $label path in $mode mode at $corner"
  }
  append line [format " %s %.3f" $label [expr {$slack * 1e9}]]
}
puts "final_timing: $line"
set report [open $::env(FINAL_TIMING_REPORT) a]
puts $report $line
close $report
