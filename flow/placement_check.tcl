# How far legalizing moves the cells that the ECO stage adds
#
# detailed_placement is wrapped for the whole session, so that the legalizations inside the combined
# repair of tools/eco_repair.tcl are measured as well as the stage's own. A cell's aimed point is its
# location just before the call. A cell that lands farther than the bound from it is placed again at
# the centroid of the pins it connects to and legalized once more. One that lands farther than the
# bound from there too stops the stage when its round ends, if it is still in the database then: the
# combined repair undoes rounds that cost slack, and their cells go with them.
namespace eval eco_placement {
  variable limit ""
  variable known {}
  variable stage ""
  variable counts {}
  variable round ""
  variable round_cells {}
  variable round_failure ""
  variable round_calls 0
  variable round_worst 0.0
  variable round_worst_cell ""
  variable round_replaced 0
  variable round_beyond {}
  variable moved_nets {}
  variable make_room 0
}

proc eco_placement::um {dbu value} {
  return [expr {$value / double($dbu)}]
}

# Centre of the other pins on the cell's signal nets: its driver and its loads
proc eco_placement::pin_centroid {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set box [$other getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Locations of the added cells, and the names of those without one
proc eco_placement::added_locations {block} {
  variable known
  set locations {}
  set missing {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $known $name]} {
      continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend missing $name
    } else {
      dict set locations $name [$inst getLocation]
    }
  }
  return [list $locations $missing]
}

# Distance of each aimed cell from its aimed point after legalizing, and the names lost on the way
proc eco_placement::distances {block aimed} {
  set dbu [$block getDbUnitsPerMicron]
  set result {}
  set missing {}
  dict for {name point} $aimed {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend missing $name
      continue
    }
    lassign $point x y
    lassign [$inst getLocation] placed_x placed_y
    dict set result $name [um $dbu [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]
  }
  return [list $result $missing]
}

# The failure is kept as well as raised, since a repair command may catch the error of a call inside it
proc eco_placement::fail {message} {
  variable round_failure
  if {$round_failure eq ""} {
    set round_failure $message
  }
  error $message
}

proc eco_placement::start {stage_name limit_um} {
  variable limit
  variable known
  variable stage
  variable counts
  set stage $stage_name
  set counts {}
  if {![string is double -strict $limit_um] || $limit_um < 0} {
    error "placement_check.tcl: the bound '$limit_um' is not a distance in um"
  }
  set limit $limit_um
  variable make_room [expr {[info exists ::env(ECO_MAKE_ROOM)] && $::env(ECO_MAKE_ROOM) == 1}]
  set known {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set known [$inst getName] 1
  }
  if {[info commands ::eco_placement::legalize] eq ""} {
    rename ::detailed_placement ::eco_placement::legalize
    proc ::detailed_placement {args} {
      eco_placement::checked_legalize $args
    }
  }
  puts [format "%s placement: %d cells before the stage, bound %.1f um" $stage [dict size $known] $limit]
}

proc eco_placement::begin_round {kind} {
  variable round_beyond
  variable stage
  variable counts
  variable round_failure
  variable round
  variable round_cells
  variable round_calls
  variable round_worst
  variable round_worst_cell
  variable round_replaced
  variable known
  if {$stage eq ""} {
    error "placement_check.tcl: a round begins before eco_placement::start"
  }
  if {$round ne ""} {
    error "placement_check.tcl: a $kind round begins inside round '$round'"
  }
  dict incr counts $kind
  set round "$kind [dict get $counts $kind]"
  set round_failure ""
  set round_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set round_cells [$inst getName] 1
  }
  set round_calls 0
  set round_worst 0.0
  set round_worst_cell ""
  set round_replaced 0
  set round_beyond {}
}

proc eco_placement::checked_legalize {options} {
  variable round_beyond
  variable stage
  variable round_failure
  variable limit
  variable round
  variable round_calls
  variable round_worst
  variable round_worst_cell
  variable round_replaced
  if {$limit eq ""} {
    error "placement_check.tcl: legalizing before eco_placement::start"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set label [expr {$round eq "" ? "$stage placement outside a round" : "$stage placement $round"}]
  incr round_calls

  lassign [added_locations $block] aimed missing
  if {[llength $missing]} {
    fail "$label: [llength $missing] added cells have no aimed point before legalizing: [lrange $missing 0 9]"
  }
  eco_placement::legalize {*}$options
  lassign [distances $block $aimed] moved missing
  if {[llength $missing]} {
    fail "$label: [llength $missing] added cells are not placed after legalizing: [lrange $missing 0 9]"
  }

  # Cells beyond the bound go to the centre of their pins and are legalized again
  set far {}
  dict for {name distance} $moved {
    if {$distance > $round_worst} {
      set round_worst $distance
      set round_worst_cell $name
    }
    if {$distance > $limit} {
      dict set far $name $distance
    }
  }
  if {![dict size $far]} {
    return
  }
  set retried {}
  dict for {name distance} $far {
    set inst [$block findInst $name]
    set centre [pin_centroid $inst]
    if {![llength $centre]} {
      dict set round_beyond $name [format "%s %.1f um, no pins to aim at" $name $distance]
      continue
    }
    lassign $centre x y
    set x [expr {$x - [[$inst getMaster] getWidth] / 2}]
    set y [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    dict set retried $name [list $x $y]
  }
  if {[dict size $retried]} {
    eco_placement::legalize {*}$options
    lassign [distances $block $retried] again missing
    if {[llength $missing]} {
      fail "$label: [llength $missing] re-placed cells are not placed after legalizing: [lrange $missing 0 9]"
    }
    dict for {name distance} $again {
      incr round_replaced
      if {$distance > $limit} {
        # Last, where the layout settings ask for it (ECO_MAKE_ROOM), the cell goes back to its
        # aimed point and its neighbours make room
        variable make_room
        set near {}
        if {$make_room} {
          set near [make_room $block [$block findInst $name] [dict get $aimed $name] $options]
        }
        if {[llength $near] && [lindex $near 0] <= $limit} {
          puts [format "%s: %s re-placed at its aimed point, now %.1f um from it, with %d neighbours moved up to %.1f um" \
            $label $name {*}$near]
          continue
        }
        dict set round_beyond $name [format "%s %.1f um from its aimed point, %.1f um from its pins' centre" \
          $name [dict get $far $name] $distance]
      } else {
        puts [format "%s: %s re-placed, %.1f um from its aimed point, now %.1f um from its pins' centre" \
          $label $name [dict get $far $name] $distance]
      }
    }
  }
}

# A cell that neither legalizing nor its pins' centre brings within the bound: it is held at the
# site nearest its aimed point, and the movable cells of the rows round it, within the bound, are
# legalized round it. Clock, dont_touch and fixed cells stay. The nets of the neighbours that move
# are kept in moved_nets, whose wires the stage routes again. Returns the cell's distance from its
# aimed point, the neighbours moved and their largest move, or nothing where no site is free of
# fixed cells.
proc eco_placement::make_room {block inst point options} {
  variable limit
  variable moved_nets
  set dbu [$block getDbUnitsPerMicron]
  lassign $point aim_x aim_y
  set master [$inst getMaster]
  set row_found ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$aim_x < [$box xMin] || $aim_x + [$master getWidth] > [$box xMax]} {
      continue
    }
    if {$row_found eq "" || abs([$box yMin] - $aim_y) < abs([[$row_found getBBox] yMin] - $aim_y)} {
      set row_found $row
    }
  }
  if {$row_found eq ""} {
    return {}
  }
  set row_box [$row_found getBBox]
  set site_width [[$row_found getSite] getWidth]
  set y [$row_box yMin]
  set x [expr {[$row_box xMin] + round(double($aim_x - [$row_box xMin]) / $site_width) * $site_width}]
  set window [expr {round($limit * $dbu)}]
  set height [expr {[$row_box yMax] - $y}]

  # Neighbours, and the fixed cells that the held cell must not cover
  set neighbours {}
  set fixed {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isBlock]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] < $x - $window || [$box xMin] > $x + $window || [$box yMax] < $y - 2 * $height \
        || [$box yMin] > $y + 3 * $height} {
      continue
    }
    set status [$other getPlacementStatus]
    set clocked [regexp {clkbuf|clkinv|dlclkp|clkdly} [[$other getMaster] getName]]
    if {$status in {FIXED FIRM COVER} || [$other isDoNotTouch] || $clocked} {
      lappend fixed [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      continue
    }
    lappend neighbours [list $other $status [$other getLocation]]
  }
  # The site nearest the aimed point, stepping along the row, where no fixed cell stands
  set width [$master getWidth]
  set chosen ""
  for {set step 0} {$step * $site_width <= $window && $chosen eq ""} {incr step} {
    foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
      if {$candidate < [$row_box xMin] || $candidate + $width > [$row_box xMax]} {
        continue
      }
      set clear 1
      foreach box $fixed {
        lassign $box x0 x1 y0 y1
        if {$candidate < $x1 && $candidate + $width > $x0 && $y < $y1 && $y + $height > $y0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set chosen $candidate
        break
      }
    }
  }
  if {$chosen eq ""} {
    return {}
  }
  $inst setOrient [$row_found getOrient]
  $inst setLocation $chosen $y
  $inst setPlacementStatus LOCKED
  foreach entry $neighbours {
    [lindex $entry 0] setPlacementStatus PLACED
  }
  eco_placement::legalize {*}$options
  $inst setPlacementStatus PLACED
  set moved 0
  set farthest 0.0
  foreach entry $neighbours {
    lassign $entry other status location
    $other setPlacementStatus $status
    lassign $location old_x old_y
    lassign [$other getLocation] new_x new_y
    if {$new_x == $old_x && $new_y == $old_y} {
      continue
    }
    incr moved
    set farthest [expr {max($farthest, (abs($new_x - $old_x) + abs($new_y - $old_y)) / double($dbu))}]
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set moved_nets [$net getName] 1
      }
    }
  }
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {(abs($placed_x - $aim_x) + abs($placed_y - $aim_y)) / double($dbu)}]
  return [list $distance $moved $farthest]
}

# Names of the nets whose cells make_room moved, emptied on reading
proc eco_placement::take_moved_nets {} {
  variable moved_nets
  set names [dict keys $moved_nets]
  set moved_nets {}
  return $names
}

# One line for the round; a round that added cells and never legalized them has no measurement
proc eco_placement::end_round {} {
  variable limit
  variable round_beyond
  variable stage
  variable round_failure
  variable round
  variable round_cells
  variable round_calls
  variable round_worst
  variable round_worst_cell
  variable round_replaced
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $round_cells [$inst getName]]} {
      incr added
    }
  }
  set label "$stage placement $round"
  set round ""
  if {$round_failure ne ""} {
    error "$label failed: $round_failure"
  }

  # Cells beyond the bound that the round kept
  set stayed {}
  set undone 0
  dict for {name message} $round_beyond {
    if {[$block findInst $name] eq "NULL"} {
      incr undone
    } else {
      lappend stayed $message
    }
  }
  if {[llength $stayed]} {
    error "$label: [llength $stayed] added cells stay beyond [format %.1f $limit] um after re-placing: [join $stayed {; }]"
  }
  if {$added > 0 && $round_calls == 0} {
    error "$label: $added cells added and never legalized, so their displacement is not measured"
  }
  set worst [expr {$round_worst_cell eq "" ? "0.0 um" : [format "%.1f um (%s)" $round_worst $round_worst_cell]}]
  puts "$label: $added cells added, largest displacement $worst, $round_replaced re-placed, $undone beyond the bound taken out again by the repair, $round_calls calls to the legalizer"
}
