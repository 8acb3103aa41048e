# Unit regions for global placement, after the macro placement
source $::env(FLOW_DIR)/unit_areas.tcl

# Each region holds its unit at the 60% start limit of a region, with the spare pool's 1.5% of
# the cell area. The layout tool's placers keep a region's cells inside it and every other cell
# out of it, whatever its type, so a region larger than its unit only takes room from the rest.
set unit_density 0.60
set spares 1.015
set halo [expr {round(10.0 * $dbu)}]
set closed {}
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  lappend closed [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Room for cells in a box, outside the macros with their halos and the blockages, which do not
# overlap on this grid
proc open_area {box} {
  upvar closed closed
  lassign $box x0 y0 x1 y1
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  foreach keepout $closed {
    lassign $keepout kx0 ky0 kx1 ky1
    set dx [expr {min($x1, $kx1) - max($x0, $kx0)}]
    set dy [expr {min($y1, $ky1) - max($y0, $ky0)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area - double($dx) * $dy}]
    }
  }
  return $area
}

# The part of a box that reaches from one side far enough to hold an area
proc box_part {box side depth} {
  lassign $box x0 y0 x1 y1
  switch $side {
    south { return [list $x0 $y0 $x1 [expr {$y0 + $depth}]] }
    north { return [list $x0 [expr {$y1 - $depth}] $x1 $y1] }
    west  { return [list $x0 $y0 [expr {$x0 + $depth}] $y1] }
    east  { return [list [expr {$x1 - $depth}] $y0 $x1 $y1] }
  }
}
proc fill_box {box side wanted} {
  upvar closed closed
  lassign $box x0 y0 x1 y1
  set low 0
  set high [expr {$side in {south north} ? $y1 - $y0 : $x1 - $x0}]
  while {$high - $low > 1} {
    set depth [expr {($low + $high) / 2}]
    if {[open_area [box_part $box $side $depth]] < $wanted} {
      set low $depth
    } else {
      set high $depth
    }
  }
  return [box_part $box $side $high]
}

# One region and group a unit, filled box by box
set placed_boxes {}
foreach {unit include exclude boxes} $unit_areas {
  set cells [unit_cells $include $exclude]
  if {![llength $cells]} {
    error "unit_placement.tcl: no cells match $include for $unit"
  }
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set wanted [expr {$spares * $area / $unit_density}]
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  set taken {}
  foreach entry $boxes {
    lassign $entry box side
    if {$wanted <= 0} {
      break
    }
    # A box that another unit's region already reaches into ends where that region begins
    foreach other $placed_boxes {
      lassign $other ox0 oy0 ox1 oy1
      lassign $box x0 y0 x1 y1
      if {min($x1, $ox1) > max($x0, $ox0) && min($y1, $oy1) > max($y0, $oy0)} {
        switch $side {
          west { set box [list $x0 $y0 [expr {min($x1, $ox0)}] $y1] }
          east { set box [list [expr {max($x0, $ox1)}] $y0 $x1 $y1] }
          south { set box [list $x0 $y0 $x1 [expr {min($y1, $oy0)}]] }
          north { set box [list $x0 [expr {max($y0, $oy1)}] $x1 $y1] }
        }
      }
    }

    lassign $box x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} {
      continue
    }

    # A sliver left over would only crowd the cells that spill into it, so the unit takes it too
    set room [open_area $box]
    if {$room > 1.05 * $wanted} {
      set box [fill_box $box $side $wanted]
      set room [open_area $box]
    }
    foreach other $placed_boxes {
      lassign $other ox0 oy0 ox1 oy1
      lassign $box x0 y0 x1 y1
      if {min($x1, $ox1) > max($x0, $ox0) && min($y1, $oy1) > max($y0, $oy0)} {
        error "unit_placement.tcl: the region of $unit overlaps another unit's region"
      }
    }
    lappend placed_boxes $box
    odb::dbBox_create $region {*}$box
    lappend taken [lmap value $box { format %.2f [expr {$value / double($dbu)}] }]
    set wanted [expr {$wanted - $room}]
  }
  if {$wanted > 0} {
    error [format "unit_placement.tcl: the boxes of %s lack %.0f um2 of room" $unit [expr {$wanted / $dbu / $dbu}]]
  }
  set group [odb::dbGroup_create $region $unit]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "unit_placement: %s, %d cells of %.0f um2, region %s" $unit [llength $cells] \
    [expr {$area / $dbu / $dbu}] [join $taken ", "]]
}
