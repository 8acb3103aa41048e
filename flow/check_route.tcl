# Holds a routed database to the flow's rules: constraints, macros, supplies, wiring and router DRC
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {ok name text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $text"
  } else {
    incr failed
    puts "FAIL $name: $text"
  }
}

# Constraints: every endpoint timed, every register clocked. Input ports that nothing reads (hburst,
# hprot) are listed as endpoints too, and are no fault of the layout.
foreach check {unconstrained_endpoints no_clock no_output_delay} {
  with_output_to_variable text {check_setup -$check -verbose}
  set faults {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
      continue
    }
    lappend faults $name
  }
  if {![llength $faults] && [string trim $text] ne "" && ![regexp {^\s*Warning: There (are|is) [0-9]+ } [string trim $text]]} {
    lappend faults "unparsed: [string trim $text]"
  }
  result [expr {![llength $faults]}] constraints "check_setup -$check: [llength $faults] [lrange $faults 0 4]"
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, N or FS, apart
set grid [expr {round(0.005 * $dbu)}]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  lassign [$inst getOrigin] x y
  set ok [expr {$inside && [$inst getPlacementStatus] in {FIRM LOCKED COVER} && \
    $x % $grid == 0 && $y % $grid == 0 && [$inst getOrient] in {R0 MX}}]
  foreach other $boxes {
    lassign $other x0 y0 x1 y1 other_name
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      set ok 0
      puts "  $name overlaps $other_name"
    }
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
  result $ok macro "$name [$inst getPlacementStatus] [$inst getOrient] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
result [expr {[llength $boxes] == 14}] macro_count "[llength $boxes] macros"

# Supplies: every supply pin on a net of its kind, and each grid in one piece
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {![llength $loose]}] supply_pins "[llength $loose] supply pins off their net [lrange $loose 0 4]"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  result $ok supply_grid "$net [expr {$ok ? "in one piece" : $message}]"
}

# Wiring: every net routed
result [design_is_routed -verbose] routed "design_is_routed"

# Router DRC: the router's last report lists each violation
if {![file exists $::env(DRC_REPORT)]} {
  result 0 router_drc "no report $::env(DRC_REPORT)"
} else {
  set report [open $::env(DRC_REPORT)]
  set violations 0
  foreach line [split [read $report] \n] {
    if {[regexp -nocase {^\s*violation type} $line]} {
      incr violations
    }
  }
  close $report
  result [expr {$violations == 0}] router_drc "$violations violations in $::env(DRC_REPORT)"
}

puts "check_route: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
