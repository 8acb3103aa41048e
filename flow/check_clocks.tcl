# Clock trees of a saved stage: insertion delay and skew of each clock, and the registers on port paths
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform $::env(FLOW_HOME)/platforms/sky130hd
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [glob $::env(PROJECT_ROOT)/build/lib/sky130_sram_*.lib] {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
switch $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted {
    # Timing sees the extracted wires only once they come back as SPEF
    source $::env(PROJECT_ROOT)/flow/extraction.tcl
    set_cut_resistances
    extract_corners [file dirname $::env(CLOCK_REPORT)]
  }
  default { error "check_clocks.tcl: PARASITICS is $parasitics" }
}

# Registers on port paths stay within the smaller of these of their clock's mean arrival. The
# allowance for blocks with macros (3% or 500 ps) is printed beside it.
set port_share 0.02
set port_limit 0.300
set macro_share 0.03
set macro_limit 0.500
set corners {slow fast}
set failures {}
set out [open $::env(CLOCK_REPORT) w]

proc say {text} {
  global out
  puts $text
  puts $out $text
}

# Early and late arrival of a clock's rising edge at a pin, from the timer's report
proc arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "check_clocks.tcl: no rising arrival of $clock at [get_full_name $pin] at $corner: $text"
  }
  return [list $early $late]
}

# Clock pins of each clock's registers; clock gates and macros are no sinks
set sinks {}
foreach clock {clk_sample hclk} {
  set period [get_property [get_clocks $clock] period]
  dict set periods $clock $period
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
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![regexp {/clk[0-9]*$} [get_full_name $pin]]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    foreach clock {clk_sample hclk} {
      if {[string first "($clock ^) r " $text] >= 0} {
        dict lappend macro_pins $clock $pin
      }
    }
  }
}

# Insertion delay and skew of each clock at each corner
say [format "%-10s %-5s %8s %8s %8s %8s %8s %8s" clock corner sinks min_ns mean_ns max_ns skew_ns macros_ns]
set latency {}
set means {}
dict for {clock pins} $sinks {
  foreach corner $corners {
    set values {}
    foreach pin $pins {
      lassign [arrival $pin $clock $corner] early late
      set middle [expr {($early + $late) / 2.0}]
      dict set latency $clock $corner [get_full_name $pin] $middle
      lappend values $middle
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $corner $mean
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set macro_text "none"
    if {[dict exists $macro_pins $clock]} {
      set macro_values {}
      foreach pin [dict get $macro_pins $clock] {
        lassign [arrival $pin $clock $corner] early late
        lappend macro_values [expr {($early + $late) / 2.0}]
      }
      set macro_text [format "%.3f..%.3f" [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]]
    }
    say [format "%-10s %-5s %8d %8.3f %8.3f %8.3f %8.3f %s" $clock $corner [llength $values] $low $mean $high \
      [expr {$high - $low}] $macro_text]
  }
}
foreach corner $corners {
  say ""
  say "report_clock_skew at $corner:"
  with_output_to_variable text {report_clock_skew -setup -scenes $corner -digits 3}
  say $text
}

# Registers on the port paths: the first registers behind inputs and the last ones before outputs
set port_registers {}
foreach port [get_ports {in_* out_* h*}] {
  set name [get_full_name $port]
  if {$name eq "hclk"} {
    continue
  }
  set input [expr {[get_property $port direction] eq "input"}]
  if {[info commands all_fanout] ne ""} {
    set ends [expr {$input ? [all_fanout -from $port -endpoints_only -flat] : [all_fanin -to $port -startpoints_only -flat]}]
  } else {
    set ends [expr {$input ? [get_fanout -from $port -endpoints_only -flat] : [get_fanin -to $port -startpoints_only -flat]}]
  }
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $cell] {
      set pin_name [get_full_name $clock_pin]
      foreach clock {clk_sample hclk} {
        if {[dict exists $latency $clock slow $pin_name]} {
          dict set port_registers $clock $pin_name $name
        }
      }
    }
  }
}

say ""
say [format "%-10s %-5s %9s %11s %11s %11s  %s" clock corner registers worst_ps limit_ps macro_ps worst_register]
dict for {clock registers} $port_registers {
  set period [dict get $periods $clock]
  set limit [expr {min($port_share * $period, $port_limit)}]
  set macro_allowance [expr {min($macro_share * $period, $macro_limit)}]
  foreach corner $corners {
    set mean [dict get $means $clock $corner]
    set worst -1
    set worst_name ""
    dict for {pin port} $registers {
      set off [expr {abs([dict get $latency $clock $corner $pin] - $mean)}]
      if {$off > $worst} {
        set worst $off
        set worst_name "$pin ($port)"
      }
    }
    say [format "%-10s %-5s %9d %11.0f %11.0f %11.0f  %s" $clock $corner [dict size $registers] \
      [expr {1000 * $worst}] [expr {1000 * $limit}] [expr {1000 * $macro_allowance}] $worst_name]
    if {$worst > $limit} {
      lappend failures [format "%s at %s: a port register %.0f ps from the mean, over %.0f ps" $clock $corner \
        [expr {1000 * $worst}] [expr {1000 * $limit}]]
    }
  }
}
foreach clock {clk_sample hclk} {
  if {![dict exists $port_registers $clock]} {
    lappend failures "no port register found on $clock"
  }
}

foreach failure $failures {
  say "FAIL $failure"
}
close $out
if {[llength $failures]} {
  puts "clocks: FAIL, [llength $failures] faults"
  exit 1
}
puts "clocks: PASS"
