# Clock tree by level: for each clock and each depth below its pin, the cells, their kinds and the
# range of the clock's rising edge at their outputs, at the slow corner on placement parasitics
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
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

proc is_inverter {inst} {
  return [regexp {__(clk)?inv} [[$inst getMaster] getName]]
}

proc is_clock_cell {inst} {
  return [regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s|sdlclkp|dlclkp)[0-9]*_} [[$inst getMaster] getName]]
}

# The rising edge at the pin arrives as a fall behind an odd number of inverters
proc edge_arrival {iterm inverted} {
  set pin [sta::db_to_sta_pin $iterm]
  return [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
}

foreach clock {clk_sample hclk} {
  set front [list [list [[$block findBTerm $clock] getNet] 0]]
  set level 0
  while {[llength $front]} {
    set next {}
    set kinds {}
    set arrivals {}
    set sinks 0
    foreach item $front {
      lassign $item net inverted
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![is_clock_cell $inst]} {
          incr sinks
          continue
        }
        set output [expr {[string match *lclkp* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : ""}]
        if {$output eq ""} {
          foreach candidate [$inst getITerms] {
            if {[$candidate isOutputSignal]} {
              set output $candidate
            }
          }
        }
        set out_inverted [expr {$inverted ^ [is_inverter $inst]}]
        regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} kind
        dict incr kinds $kind
        set arrival [edge_arrival $output $out_inverted]
        if {$arrival ne "" && abs($arrival) < 1e6} {
          lappend arrivals $arrival
        }
        if {[$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] $out_inverted]
        }
      }
    }
    if {[llength $arrivals]} {
      set text [join [lmap {kind count} [lsort -stride 2 -index 0 $kinds] {list $count $kind}] ", "]
      puts [format "%s level %d: %d cells (%s), outputs at %.3f to %.3f ns; %d sinks" $clock $level \
        [llength $arrivals] $text [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $sinks]
    } elseif {$sinks} {
      puts [format "%s level %d: %d sinks" $clock $level $sinks]
    }
    set front $next
    incr level
  }
}
