# Clock sinks by region of the macro grid: registers, registers on port paths, macro clock pins and
# clock gates of each clock, counted in the strips, gaps, channels, south band and free slots
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(PROJECT_ROOT)/build/lib/sky130_sram_*.lib] {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 10.0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Columns by the x spans of the macros, rows by the y spans of each column's macros
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set columns [lsort -real -unique [lmap box $boxes {lindex $box 0}]]
set names {W W2 E2 E}
if {[llength $columns] != 4} {
  puts "clock_sink_map: [llength $columns] macro columns, not 4"
  exit 1
}
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]

# Region of a point: a strip or gap by x outside the columns, else a channel or band between the
# macros of its column, else a free slot
proc region {x y} {
  global boxes columns names halo
  set index 0
  foreach left $columns {
    set width 0
    foreach box $boxes {
      if {[lindex $box 0] == $left} {
        set width [expr {[lindex $box 2] - $left}]
      }
    }
    if {$x < $left - $halo} {
      return [expr {$index == 0 ? "west strip" : "gap [lindex $names [expr {$index - 1}]]-[lindex $names $index]"}]
    }
    if {$x <= $left + $width + $halo} {
      set below {}
      set above {}
      foreach box $boxes {
        if {[lindex $box 0] != $left} {
          continue
        }
        lassign $box x0 y0 x1 y1
        if {$y >= $y0 - $halo && $y <= $y1 + $halo} {
          return "macros of [lindex $names $index]"
        }
        if {$y1 < $y} {
          lappend below $y1
        } else {
          lappend above $y0
        }
      }
      set rows_below [llength $below]
      set rows_above [llength $above]
      if {$rows_below == 0} {
        return "south band"
      }
      if {$rows_above == 0} {
        return "C4"
      }
      set gap [expr {[tcl::mathfunc::min {*}$above] - [tcl::mathfunc::max {*}$below]}]
      if {$gap > 200.0} {
        return "free slot of [lindex $names $index]"
      }
      return "C$rows_below"
    }
    incr index
  }
  return "east strip"
}

# Registers on port paths, as the clock structure counts them
set port_registers {}
foreach port [get_ports {in_* out_* h*}] {
  if {[get_full_name $port] eq "hclk"} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $ends {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}

# Walk each clock through its gates; buffers are not expected before the tree is built
set counts {}
proc walk {net clock} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$iterm getAvgXY] ok x y
    set place [region [um $x] [um $y]]
    if {[string match *lclkp* [$master getName]]} {
      dict incr ::counts [list $clock $place gates]
      walk [[$inst findITerm GCLK] getNet] $clock
    } elseif {[$master isBlock]} {
      dict incr ::counts [list $clock $place macro_pins]
    } elseif {[dict exists $::port_registers [string map {\\ {}} [$inst getName]]]} {
      dict incr ::counts [list $clock $place port_registers]
    } else {
      dict incr ::counts [list $clock $place registers]
    }
  }
}
foreach clock {clk_sample hclk} {
  walk [[$block findBTerm $clock] getNet] $clock
}

puts [format "%-10s %-22s %10s %14s %10s %6s" clock region registers port_registers macro_pins gates]
set keys [lsort -unique [lmap key [dict keys $counts] {lrange $key 0 1}]]
foreach key $keys {
  set row {}
  foreach kind {registers port_registers macro_pins gates} {
    lappend row [expr {[dict exists $counts [list {*}$key $kind]] ? [dict get $counts [list {*}$key $kind]] : 0}]
  }
  puts [format "%-10s %-22s %10d %14d %10d %6d" {*}$key {*}$row]
}
