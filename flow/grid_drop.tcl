# Static drop of the supply grid of a placed database, fed at the met5 strap ends as sign-off feeds it
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(PROJECT_ROOT)/build/lib/*_TT_1p8V_25C.lib] {
  read_liberty $lib
}
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(PROJECT_ROOT)/build/lib/*.lef] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
read_sdc $::env(STAGE_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sources from the feed points of export_stage.tcl, 1.6 um on a side
set voltage(VDD) 1.6
set voltage(VSS) 0.0
set feeds [open $::env(SUPPLY_FEEDS)]
foreach line [split [read $feeds] \n] {
  if {![regexp {^sources\.(VDD|VSS) = \[(.*)\]$} $line -> net points]} {
    continue
  }
  set file [open $::env(DROP_DIR)/$net.vsrc w]
  foreach {point x y} [regexp -all -inline {\["met5", ([-0-9.]+), ([-0-9.]+)\]} $points] {
    puts $file "$x, $y, 1.6, $voltage($net)"
  }
  close $file
}
close $feeds

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(DROP_DIR)/$net.connectivity.rpt
  set_pdnsim_net_voltage -net $net -voltage $voltage($net)
  analyze_power_grid -net $net -vsrc $::env(DROP_DIR)/$net.vsrc -voltage_file $::env(DROP_DIR)/$net.voltage.csv
}
report_power
