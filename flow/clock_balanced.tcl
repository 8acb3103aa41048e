# Clock trees of both clocks, built by the tree builder from each clock pin with the clock gates at
# their registers and the gap mouths closed to clock cells
source $::env(FLOW_DIR)/tie_padding.tcl
source $::env(FLOW_DIR)/gap_mouths.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Clock gates at the middle of the registers and gates that they drive, so that each gated tree
# starts in its unit: the placer leaves a gate near its enable logic, from where its whole gated
# clock would cross to the unit. Two rounds, so that a gate that drives gates follows them.
proc gate_loads {inst} {
  set places {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend places [list [um $x] [um $y]]
    }
  }
  return $places
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set mouths [gap_mouths $macros]

# A gate whose registers centre in a gap mouth goes to the nearest side of the mouth
proc out_of_mouths {x y mouths} {
  foreach mouth $mouths {
    lassign $mouth x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x0 - 8.0}] $y] [list [expr {$x1 + 8.0}] $y] \
        [list $x [expr {$y0 - 4.0}]] [list $x [expr {$y1 + 4.0}]]]
      set best [lindex [lsort -real -index 1 [lmap move $moves {
        list $move [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}]
      }]] 0 0]
      return $best
    }
  }
  return [list $x $y]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match *lclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach round {1 2} {
  foreach inst $gates {
    set places [gate_loads $inst]
    if {![llength $places]} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    lassign [out_of_mouths $x $y $mouths] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
}
puts "clock_balanced: [llength $gates] clock gates placed at their registers"
global_connect
detailed_placement

# Hard blockages over the gap mouths while the tree is built: the tree builder puts its cells
# clear of obstructions. They go again before the flow legalizes, so the registers and logic
# already placed in the mouths stay where they are.
set core [$block getCoreArea]
set mouth_blockages {}
foreach mouth $mouths {
  lassign $mouth x0 y0 x1 y1
  set y0 [expr {max($y0, [um [$core yMin]])}]
  set y1 [expr {min($y1, [um [$core yMax]])}]
  lappend mouth_blockages [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}
puts "clock_balanced: [llength $mouth_blockages] gap mouths closed to the tree"

# The tree: clusters under the builder's own limits, the skew limit of release 1.0, and the
# non-default rule on the upper half of the levels, which is the builder's default made explicit
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -max_skew 0.4 -apply_ndr half

foreach blockage $mouth_blockages {
  odb::dbBlockage_destroy $blockage
}
detailed_placement

# Repair after the tree and at the ECO stage leaves the clock cells as built: the ECO stage's slew
# repair took setup from -0.218 to -1.167 ns on a tree it was free to change (fp-e-1)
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

set clock_cells {}
set nets [list [[$block findBTerm clk_sample] getNet] [[$block findBTerm hclk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [dict exists $clock_cells $inst] || ![clock_cell $inst]} {
      continue
    }
    dict set clock_cells $inst 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
# A clock cell that legalization left in a mouth moves out. The mouths are closed again and every
# other cell is locked, so that the legalizer finds the clock cells sites outside the mouths and
# moves nothing else.
proc in_mouths {cells mouths} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inside {}
  foreach inst $cells {
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach mouth $mouths {
      lassign $mouth x0 y0 x1 y1
      if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
        lappend inside $inst
        break
      }
    }
  }
  return $inside
}

set stray [in_mouths [dict keys $clock_cells] $mouths]
puts "clock_balanced: [llength $stray] clock cells left in the gap mouths by legalization"
if {[llength $stray]} {
  set locked {}
  set moving {}
  foreach inst $stray {
    dict set moving $inst 1
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set closed {}
  foreach mouth $mouths {
    lassign $mouth x0 y0 x1 y1
    set y0 [expr {max($y0, [um [$core yMin]])}]
    set y1 [expr {min($y1, [um [$core yMax]])}]
    lappend closed [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  }
  detailed_placement
  foreach blockage $closed {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "clock_balanced: [llength [in_mouths [dict keys $clock_cells] $mouths]] clock cells in the gap mouths after moving them"
}

# Firm places, so that the legalizing after this step and at routing moves no clock cell back
foreach inst [dict keys $clock_cells] {
  set_dont_touch [$inst getName]
  $inst setPlacementStatus FIRM
}
puts "clock_balanced: [dict size $clock_cells] clock cells kept from repair"
