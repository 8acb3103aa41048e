# Clock cells against the gap mouths: no buffer, inverter or gate of a clock network may stand in
# the mouth of a gap between two macros, where the buses along the gap turn into the channel
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_ROOT)/flow/gap_mouths.tcl

set failed 0
set passed 0
proc result {ok item text} {
  if {$ok} {
    puts "PASS $item: $text"
    incr ::passed
  } else {
    puts "FAIL $item: $text"
    incr ::failed
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set mouths [gap_mouths $macros]
result [expr {[llength $mouths] > 0}] gap_mouths "[llength $mouths] mouths found between the macros"

# Cells of the clock networks: every cell with an output reached from a clock pin through
# buffers, inverters and clock gates
set cells {}
proc clock_cell {inst} {
  if {[string match *lclkp* [[$inst getMaster] getName]]} {
    return 1
  }
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
    } elseif {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc walk {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::cells $inst] || ![clock_cell $inst]} {
      continue
    }
    dict set ::cells $inst 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        walk [$output getNet]
      }
    }
  }
}
foreach port {clk_sample hclk} {
  walk [[$block findBTerm $port] getNet]
}
result [expr {[dict size $cells] > 0}] clock_cells "[dict size $cells] buffers, inverters and gates on the clock networks"

foreach mouth $mouths {
  lassign $mouth x0 y0 x1 y1
  set inside {}
  foreach inst [dict keys $cells] {
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
      lappend inside [$inst getName]
    }
  }
  set where [format "(%.1f, %.1f) to (%.1f, %.1f) um" $x0 $y0 $x1 $y1]
  if {[llength $inside]} {
    result 0 clock_mouth "[llength $inside] clock cells in the gap mouth $where: [lrange $inside 0 4]"
  } else {
    result 1 clock_mouth "no clock cell in the gap mouth $where"
  }
}

puts "check_clock_mouths: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
