# Clock figures of a final layout at one corner: insertion delay and skew, the clock network's power
# at the workload's activity, and the spread of cell counts along the clock paths
set corner $::env(FIGURES_CORNER)
set volts [dict get {ss_100C_1v60 1.60 ff_n40C_1v95 1.95} $corner]
set label $::env(FIGURES_LABEL)
set clocks {clk_sample hclk}
set failures {}

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [glob $::env(PROJECT_ROOT)/build/lib/sky130_sram_*.lib] {
  read_liberty $lib
}
read_db $::env(FIGURES_ODB)
set_cmd_units -time ns -capacitance pF
if {![file readable $::env(FIGURES_SPEF)]} {
  error "clock_figures.tcl: no SPEF at $::env(FIGURES_SPEF)"
}
read_spef $::env(FIGURES_SPEF)

# Parasitics on every net that reaches a load. Spare cells, antenna loads and unread ports drive
# no net, and the timer counts them as unannotated too.
proc net_of {object} {
  set net [get_nets -quiet -of_objects $object]
  expr {$net eq "NULL" ? "" : $net}
}
proc loads_of {net} {
  llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "clock_figures.tcl: report_parasitic_annotation printed no count of unannotated drivers:\n$text"
}
set bare 0
foreach line [lrange [split $text "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    error "clock_figures.tcl: report_parasitic_annotation names $name, which is no pin or port"
  }
  set net [net_of $driver]
  if {$net ne "" && [loads_of $net]} {
    incr bare
  }
}
if {$bare} {
  lappend failures "$bare nets with loads have no parasitics in $::env(FIGURES_SPEF)"
}

# Power is taken before the constraints are read. With clocks defined the timer runs every clock
# net at the clock's rate and drops the workload's gating, so only the ports' drivers and loads come
# from the SDC here, as in sign-off's power figure.
set channel [open $::env(PROJECT_ROOT)/constraints/func.sdc]
set port_lines [lsearch -all -inline -regexp [split [read $channel] "\n"] {^set_(driving_cell|load) }]
close $channel
if {[llength $port_lines] != 2} {
  error "clock_figures.tcl: func.sdc has [llength $port_lines] set_driving_cell and set_load lines, expected 2"
}
foreach line $port_lines {
  eval $line
}

# Toggle rates and duty cycles of the workload, per second, as sign-off's power run writes them
set activity {}
set channel [open $::env(FIGURES_ACTIVITY)]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [subst -nocommands -novariables $name] [list $density $duty]
  } elseif {[regexp {^(foreach|\s|\}|$)} $line]} {
    # Sign-off's own loop that applies the rates, which this script does itself
    continue
  } else {
    error "clock_figures.tcl: $::env(FIGURES_ACTIVITY) line $number is not a toggle rate: $line"
  }
}
close $channel
if {[dict size $activity] == 0} {
  error "clock_figures.tcl: no toggle rate in $::env(FIGURES_ACTIVITY)"
}

# The activity file names pins with dots for slashes and without escapes
proc activity_name {object} {
  string map {\\ {} / .} [get_full_name $object]
}
set annotated 0
set pin_count 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ni {input output}} {
    continue
  }
  incr pin_count
  set name [activity_name $pin]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [activity_name $port]
  if {[get_property $port direction] eq "input" && [dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
set annotated_share [expr {100.0 * $annotated / $pin_count}]
if {$annotated_share < 95.0} {
  lappend failures [format "the workload's activity covers %.1f%% of %d pins, under 95%%" $annotated_share $pin_count]
}

# Each instance's power in W: internal, switching, leakage and total
set instance_power {}
set total 0.0
foreach inst [get_cells *] {
  set parts [sta::instance_power $inst [sta::cmd_scene]]
  dict set instance_power [get_full_name $inst] $parts
  set total [expr {$total + [lindex $parts 3]}]
}

# Macros draw what the sign-off configuration allows them, beside their Liberty power
set macro_total 0.0
foreach {master milliwatts} $::env(FIGURES_MACRO_MW) {
  set copies [get_cells -quiet -filter "ref_name == $master" *]
  if {![llength $copies]} {
    lappend failures "no instance of $master, which FIGURES_MACRO_MW names"
  }
  set macro_total [expr {$macro_total + [llength $copies] * $milliwatts * 1e-3}]
}
set total [expr {$total + $macro_total}]
if {!($total > 0.0)} {
  lappend failures "total power is $total W"
}

# Constraints as sign-off reads the functional mode, clocks propagated, and the wires read again
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FIGURES_SPEF)
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    lappend failures "func.sdc defines no clock $clock"
  }
}

# Macros
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
}
if {![dict size $macros]} {
  lappend failures "the layout holds no macro"
}

# Walk of each clock's network from its port. Every cell whose output carries the clock is a tree
# cell; a clock pin of a register or a macro ends a path, at the count of tree cells on the way.
set tree_cells {}
set clock_nets {}
set depth {}
set stray {}
set apart {}
# Returns the most cells on the way to a register below the net, -1 for none. Where ways part at a
# net, the two deepest branches give the most cells that lie on one way and not on the other.
proc walk {clock net level} {
  global tree_cells clock_nets depth stray macros apart
  dict set clock_nets [get_full_name $net] $clock
  set branches {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set all_outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set outputs [lsearch -all -inline -not -exact [lmap output $all_outputs {
      expr {[sta::is_clock $output] ? $output : ""}
    }] ""]
    set macro [dict exists $macros $name]
    if {![llength $all_outputs] && !$macro} {
      # Antenna diodes
      continue
    } elseif {[llength $outputs]} {
      if {[dict exists $tree_cells $name]} {
        continue
      }
      dict set tree_cells $name $clock
      foreach output $outputs {
        set next [net_of $output]
        if {$next ne ""} {
          lappend branches [walk $clock $next [expr {$level + 1}]]
        }
      }
    } elseif {$macro || [get_property $pin is_register_clock]} {
      dict set depth [get_full_name $pin] [list $clock $level $pin]
      if {!$macro} {
        lappend branches $level
      }
    } else {
      lappend stray [get_full_name $pin]
    }
  }
  set branches [lsort -integer -decreasing $branches]
  if {[llength $branches] >= 2 && [lindex $branches 1] >= 0} {
    set cells [expr {[lindex $branches 0] + [lindex $branches 1] - 2 * $level}]
    if {![dict exists $apart $clock] || $cells > [dict get $apart $clock]} {
      dict set apart $clock $cells
    }
  }
  expr {[llength $branches] ? [lindex $branches 0] : -1}
}
foreach clock $clocks {
  set port [get_ports -quiet $clock]
  set net [expr {[llength $port] ? [net_of $port] : ""}]
  if {$net eq ""} {
    lappend failures "the clock port $clock drives no net"
    continue
  }
  walk $clock $net 0
}

# Sinks: the clock pins of every register and macro. A clock gate is part of the tree, no sink.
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
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[dict exists $tree_cells [get_full_name $cell]]} {
    continue
  }
  set name [get_full_name $pin]
  if {![dict exists $depth $name]} {
    lappend failures "no clock reaches $name"
    continue
  }
  dict set sinks $name [lreplace [dict get $depth $name] 1 1]
}
foreach inst [dict keys $macros] {
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == input"] {
    if {![regexp {/clk[0-9]*$} [get_full_name $pin]]} {
      continue
    }
    set name [get_full_name $pin]
    if {![dict exists $depth $name]} {
      lappend failures "no clock reaches $name"
      continue
    }
    dict set sinks $name [lreplace [dict get $depth $name] 1 1]
  }
}
foreach pin $stray {
  lappend failures "a clock reaches $pin, which is no clock pin"
}

# Registers on port paths, as sign-off's clocks check takes them: the capture registers of the
# timed paths from data inputs, bounds set by set_max_delay aside, and the launch registers of
# the paths to outputs with an output delay
set port_sinks {}
set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach end $ends {
  if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} {
    continue
  }
  set clock_pin [get_property $end endpoint_clock_pin]
  if {$clock_pin ne "" && [dict exists $sinks [get_full_name $clock_pin]]} {
    dict set port_sinks [get_full_name $clock_pin] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {[dict exists $sinks [get_full_name $pin]]} {
    dict set port_sinks [get_full_name $pin] 1
  }
}

# Insertion delay, in ns
set report [open $::env(FIGURES_REPORT) a]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
proc spread {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $count $low [expr {[tcl::mathop::+ {*}$values] / $count}] $high [expr {$high - $low}]
}
say [format "%-10s %-13s %-11s %-12s %6s %7s %7s %7s %7s" layout corner clock sinks pins min_ns mean_ns max_ns skew_ns]
foreach clock $clocks {
  foreach group {all port} {
    set values {}
    dict for {pin entry} $sinks {
      lassign $entry owner object
      if {$owner ne $clock || ($group eq "port" && ![dict exists $port_sinks $pin])} {
        continue
      }
      set value [arrival $object]
      if {$value eq ""} {
        lappend failures "no arrival of $clock at $pin"
        continue
      }
      lappend values $value
    }
    if {![llength $values]} {
      lappend failures "$clock has no [expr {$group eq "all" ? "sink" : "port register"}] with an arrival"
      continue
    }
    say [format "%-10s %-13s %-11s %-12s %6d %7.3f %7.3f %7.3f %7.3f" $label $corner $clock \
      [dict get {all registers+macros port port_registers} $group] {*}[spread $values]]
  }
}

# Clock network power, in mW. OpenSTA books a net's switching power on its driver, so the tree
# cells' switching includes the register clock pins they drive; the wire share is split off from
# each net's wire capacitance and the toggle rate of its driver.
set power {}
foreach clock $clocks {
  dict set power $clock {cells 0 internal 0.0 leakage 0.0 switching 0.0 wire 0.0}
}
dict for {name clock} $tree_cells {
  set parts [dict get $instance_power $name]
  dict with power $clock {
    incr cells
    set internal [expr {$internal + [lindex $parts 0]}]
    set switching [expr {$switching + [lindex $parts 1]}]
    set leakage [expr {$leakage + [lindex $parts 2]}]
  }
}
dict for {name clock} $clock_nets {
  set net [get_nets $name]
  with_output_to_variable text {report_net -digits 6 $net}
  if {![regexp {Wire capacitance: ([0-9.e+-]+)} $text -> wire_cap]} {
    error "clock_figures.tcl: report_net gave no wire capacitance of $name:\n$text"
  }
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  set source [expr {$driver eq "" ? [get_ports $clock] : $driver}]
  set source_name [activity_name $source]
  if {![dict exists $activity $source_name]} {
    lappend failures "no toggle rate for $source_name, the driver of $name"
    continue
  }
  set density [lindex [dict get $activity $source_name] 0]
  dict with power $clock {
    set wire [expr {$wire + 0.5 * $wire_cap * 1e-12 * $volts * $volts * $density}]
  }
}

say ""
say [format "%-10s %-13s %-11s %6s %9s %9s %9s %9s %9s %9s" layout corner clock cells internal_mw switching_mw \
  leakage_mw tree_mw wire_mw total_mw]
set network 0.0
foreach clock $clocks {
  dict with power $clock {
    if {$cells == 0} {
      lappend failures "$clock has no tree cell"
    }
    set tree [expr {$internal + $switching + $leakage}]
    set network [expr {$network + $tree}]
    say [format "%-10s %-13s %-11s %6d %9.3f %9.3f %9.3f %9.3f %9.3f %9s" $label $corner $clock $cells \
      [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$tree * 1e3}] \
      [expr {$wire * 1e3}] ""]
  }
}
say [format "%-10s %-13s %-11s %6s %9s %9s %9s %9.3f %9s %9.3f" $label $corner design "" "" "" "" \
  [expr {$network * 1e3}] "" [expr {$total * 1e3}]]
say [format "%-10s %-13s activity on %.1f%% of %d pins, macros %.1f mW by the sign-off configuration" $label $corner \
  $annotated_share $pin_count [expr {$macro_total * 1e3}]]

# Cells along the clock paths of the registers: the fewest and the most from the port, and the
# most that lie on the way to one of two registers and not on the way to the other
say ""
say [format "%-10s %-13s %-11s %9s %10s %10s %10s %10s" layout corner clock registers min_cells max_cells difference \
  not_shared]
foreach clock $clocks {
  set levels {}
  dict for {pin entry} $depth {
    lassign $entry owner level
    if {$owner eq $clock && [dict exists $sinks $pin] && ![dict exists $macros [file dirname $pin]]} {
      lappend levels $level
    }
  }
  if {![llength $levels] || ![dict exists $apart $clock]} {
    lappend failures "$clock has no two registers at the ends of its walk"
    continue
  }
  set low [tcl::mathfunc::min {*}$levels]
  set high [tcl::mathfunc::max {*}$levels]
  say [format "%-10s %-13s %-11s %9d %10d %10d %10d %10d" $label $corner $clock [llength $levels] $low $high \
    [expr {$high - $low}] [dict get $apart $clock]]
}
say ""

foreach failure $failures {
  say "FAIL $label $corner: $failure"
}
close $report
if {[llength $failures]} {
  puts "clock_figures: FAIL, [llength $failures] faults"
  exit 1
}
puts "clock_figures: $label $corner done"
