# Clock trees of a saved stage at one corner: insertion and skew of each clock, the macros' clock pins
set corner $::env(CLOCK_CORNER)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform $::env(FLOW_HOME)/platforms/sky130hd
switch $corner {
  slow { set cell_lib $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib }
  fast { set cell_lib $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib }
  default { error "check_clocks.tcl: CLOCK_CORNER is $corner" }
}

# One corner alone is loaded, so that no figure mixes the delays of two corners
define_corners $corner
read_liberty -corner $corner $cell_lib
foreach lib [glob $::env(PROJECT_ROOT)/build/lib/sky130_sram_*.lib] {
  read_liberty -corner $corner $lib
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
set layer_rc_corners [list $corner]
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
switch $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted {
    # Timing sees the extracted wires only once they come back as SPEF
    source $::env(PROJECT_ROOT)/flow/extraction.tcl
    set_cut_resistances
    set spef [file dirname $::env(CLOCK_REPORT)]/clocks_$corner.spef
    extract_parasitics -ext_model_file $extraction_rules($corner)
    write_spef $spef
    read_spef $spef
  }
  default { error "check_clocks.tcl: PARASITICS is $parasitics" }
}
set label [file rootname [file tail $::env(STAGE_ODB)]]
if {[info exists ::env(LAYOUT_LABEL)]} {
  set label $::env(LAYOUT_LABEL)
}

set failures {}
set out [open $::env(CLOCK_REPORT) a]
proc say {text} {
  global out
  puts $text
  puts $out $text
}

# Arrival of the rising clock edge at a pin, midway between early and late
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e3} {
      return ""
    }
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of each clock's registers; clock gates and macros are no sinks
set sinks {}
foreach clock {clk_sample hclk} {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate && ![get_property $cell is_macro]} {
      dict lappend sinks $clock $pin
    }
  }
  if {![dict exists $sinks $clock]} {
    lappend failures "$clock reaches no register"
  }
}

# Clock pins of the macros, by the clock that reaches each
set macro_pins {}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![regexp {/clk[0-9]*$} [get_full_name $pin]]} {
      continue
    }
    incr macro_count
    with_output_to_variable text {report_arrival -digits 4 $pin}
    set reached 0
    foreach clock {clk_sample hclk} {
      if {[string first "($clock ^) r " $text] >= 0} {
        dict lappend macro_pins $clock $pin
        set reached 1
      }
    }
    if {!$reached} {
      lappend failures "no clock reaches [get_full_name $pin]"
    }
  }
}

if {$macro_count == 0} {
  lappend failures "no macro clock pin found"
}

# Insertion delay and skew of each clock
say [format "%-8s %-10s %-5s %6s %8s %8s %8s %8s %8s %8s  %s" layout clock corner sinks min_ns p1_ns mean_ns \
  p99_ns max_ns skew_ns macros_ns]
dict for {clock pins} $sinks {
  set values {}
  foreach pin $pins {
    set value [arrival $pin]
    if {$value eq ""} {
      lappend failures "no arrival of $clock at [get_full_name $pin]"
      continue
    }
    lappend values $value
  }
  if {![llength $values]} {
    continue
  }
  set values [lsort -real $values]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [lindex $values 0]
  set high [lindex $values end]
  set p1 [lindex $values [expr {int(0.01 * ($count - 1))}]]
  set p99 [lindex $values [expr {int(0.99 * ($count - 1))}]]
  set macro_text "none"
  if {[dict exists $macro_pins $clock]} {
    set macro_values {}
    foreach pin [dict get $macro_pins $clock] {
      set value [arrival $pin]
      if {$value eq ""} {
        lappend failures "no arrival of $clock at [get_full_name $pin]"
        continue
      }
      lappend macro_values $value
    }
    if {[llength $macro_values]} {
      set macro_text [format "%.3f..%.3f (%d pins)" [tcl::mathfunc::min {*}$macro_values] \
        [tcl::mathfunc::max {*}$macro_values] [llength $macro_values]]
    }
  }
  say [format "%-8s %-10s %-5s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %s" $label $clock $corner $count \
    $low $p1 $mean $p99 $high [expr {$high - $low}] $macro_text]
}
say ""
say "$label: report_clock_skew at $corner:"
with_output_to_variable text {report_clock_skew -setup -digits 3}
say $text

foreach failure $failures {
  say "FAIL $label $corner: $failure"
}
close $out
if {[llength $failures]} {
  puts "clocks: FAIL, [llength $failures] faults"
  exit 1
}
puts "clocks: PASS"
