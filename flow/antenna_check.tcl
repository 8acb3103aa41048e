# Antenna check of an exported layout in OpenROAD, with the LEF that sign-off reads, and the list
# of every violating gate pin for flow/antenna_diodes.tcl
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(PROJECT_ROOT)/build/lib/sky130_sram_*.lef]] {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)
set_thread_count $::env(THREADS)

source [file join [file dirname [info script]] antenna_report.tcl]
set report $::env(ANTENNA_REPORT)
file delete -force $report
utl::teeStringBegin
set net_count [check_antennas -report_file $report]
set summary [utl::teeStringEnd]
if {![regexp {Found (\d+) pin violations} $summary -> pin_count]} {
  error "antenna_check.tcl: no pin count in the check's summary"
}

set gates [antenna_violations $report]

# The parsed list must agree with the check's own counts
set nets [lsort -unique [lmap key [dict keys $gates] { lindex $key 0 }]]
if {[dict size $gates] != $pin_count || [llength $nets] != $net_count} {
  error "antenna_check.tcl: report lists [dict size $gates] pins on [llength $nets] nets, the check counted $pin_count on $net_count"
}

set list [open $::env(ANTENNA_GATES) w]
dict for {key violations} $gates {
  foreach violation $violations {
    lassign $violation layer kind ratio required
    puts $list [format "%s %s %s %s %.2f %.2f" {*}$key $layer [string map {" " _} $kind] $ratio $required]
    puts [format "antenna: %s at %s on %s, %s ratio %.2f against %.2f" {*}$key $layer [string tolower $kind] $ratio $required]
  }
}
close $list
puts "antenna: $pin_count violating pins on $net_count nets"
