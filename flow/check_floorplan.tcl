# Holds a placed database and the layout settings to the floorplan and scan targets
read_db $::env(STAGE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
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

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# Area of the union of rectangles {x0 y0 x1 y1} inside a box, by slabs between their x edges
proc union_area {rectangles box} {
  lassign $box bx0 by0 bx1 by1
  set clipped {}
  set edges [list $bx0 $bx1]
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    set x0 [expr {max($x0, $bx0)}]
    set y0 [expr {max($y0, $by0)}]
    set x1 [expr {min($x1, $bx1)}]
    set y1 [expr {min($y1, $by1)}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend edges $x0 $x1
    }
  }
  set edges [lsort -integer -unique $edges]
  set area 0.0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach rectangle $clipped {
      lassign $rectangle x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set reach ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$reach eq "" || $y0 > $reach} {
        incr covered [expr {$y1 - $y0}]
        set reach $y1
      } elseif {$y1 > $reach} {
        incr covered [expr {$y1 - $reach}]
        set reach $y1
      }
    }
    set area [expr {$area + double($right - $left) * $covered}]
  }
  return $area
}

# Settings of the layout
set settings {}
set config [open $::env(PROJECT_ROOT)/flow/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach {name expected} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4 MACRO_PLACE_HALO {10 10}} {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
  result [expr {$value eq $expected}] setting "$name is '$value', the plan asks '$expected'"
}
set density [expr {[dict exists $settings PLACE_DENSITY] ? [dict get $settings PLACE_DENSITY] : 1.0}]
# The placer's target density bounds the bins, so at 58% start with taps it must stay a few points
# above 0.61, and at most 0.65 keeps the densest regions near the 60% start limit
result [expr {$density <= 0.65}] setting "PLACE_DENSITY $density, at most 0.65"

# Outline: a 20 um core margin, except on the south edge of the banded floorplan, where the core
# reaches down to the band in front of row R1
set floorplan [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "banded"}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
if {$floorplan eq "banded"} {
  set wide_margins [lreplace $margins 1 1]
  set south_ok [expr {[lindex $margins 1] == 2 * $row_height}]
} else {
  set wide_margins $margins
  set south_ok 1
}
set least [tcl::mathfunc::min {*}$wide_margins]
set most [tcl::mathfunc::max {*}$wide_margins]
result [expr {$south_ok && $least >= 20 * $dbu && $most < 20 * $dbu + $row_height}] outline \
  "floorplan $floorplan: die [um [$die dx]] x [um [$die dy]] um, core margins [lmap margin $margins { um $margin }] um (west, south, east, north), 20 um up to a row[expr {$floorplan eq "banded" ? ", south two rows" : ""}]"

# Routing layers of the database: signals met1 to met4
set low [$tech findRoutingLayer [$block getMinRoutingLayer]]
set high [$tech findRoutingLayer [$block getMaxRoutingLayer]]
result [expr {[$low getName] eq "met1" && [$high getName] eq "met4"}] routing_layers \
  "signals from [$low getName] to [$high getName]"

# Macros: N or FS, fixed, inside the core, top edges 0.8 um above the 6.9 um grid, 10 um halos
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
  set orientation [$inst getOrient]
  result [expr {$orientation in {R0 MX}}] macro_orientation "$name is $orientation"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_fixed \
    "$name is [$inst getPlacementStatus]"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result $inside macro_inside "$name at [um [$box xMin]] [um [$box yMin]]"
  set top [expr {[$box yMax] / double($dbu) - 0.8}]
  set off [expr {abs($top - 6.9 * round($top / 6.9))}]
  result [expr {$off < 0.01}] macro_grid "$name top edge at [um [$box yMax]] um, [format %.3f $off] um off the grid"
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    result 0 macro_halo "$name has no halo"
  } else {
    set sides [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    result [expr {[tcl::mathfunc::min {*}$sides] >= 10 * $dbu}] macro_halo "$name halo [lmap side $sides { um $side }] um"
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      set net [[$inst findITerm [$mterm getName]] getNet]
      set ok [expr {$net ne "NULL" && [$net getSigType] eq [$mterm getSigType]}]
      result $ok macro_supply "$name [$mterm getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
  }
}
result [expr {[llength $macros] == 14}] macro_count "[llength $macros] macros, 14 planned"

# Keep-outs: macros with their halos apart, and 60 um between macros side by side
set keepouts [lmap macro $macros {
  lassign $macro x0 y0 x1 y1
  list [expr {$x0 - 10 * $dbu}] [expr {$y0 - 10 * $dbu}] [expr {$x1 + 10 * $dbu}] [expr {$y1 + 10 * $dbu}]
}]
set pairs {}
foreach first $macros {
  foreach second $macros {
    lassign $first ax0 ay0 ax1 ay1 a
    lassign $second bx0 by0 bx1 by1 b
    if {[$a getName] >= [$b getName]} {
      continue
    }
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      result 0 macro_overlap "[$a getName] overlaps [$b getName]"
    }
    if {$overlap_y > 0 && $overlap_x < 0 && -$overlap_x < 100 * $dbu} {
      result [expr {-$overlap_x >= 60 * $dbu}] macro_gap "[um [expr {-$overlap_x}]] um between [$a getName] and [$b getName]"
      lappend pairs [expr {$ax1 < $bx0 ? [list $first $second] : [list $second $first]}]
    }
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result [expr {![llength $intruders]}] keepout "[llength $intruders] cells inside a macro or its halo [lrange $intruders 0 4]"

# Soft blockages over the first GAP_MOUTH_DEPTH um of each gap between macros side by side, at
# both ends
if {![info exists ::env(GAP_MOUTH_DEPTH)]} {
  result 0 mouth_blockage "GAP_MOUTH_DEPTH is not set, so the depth of the gap mouths is unknown"
  set mouth_depth 0
} else {
  set mouth_depth $::env(GAP_MOUTH_DEPTH)
}
set soft {}
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend blocked $rectangle
  if {[$blockage isSoft]} {
    lappend soft $rectangle
  }
}
foreach pair $pairs {
  lassign $pair left right
  set x0 [expr {[lindex $left 2] + 10 * $dbu}]
  set x1 [expr {[lindex $right 0] - 10 * $dbu}]
  set y0 [expr {max([lindex $left 1], [lindex $right 1])}]
  set y1 [expr {min([lindex $left 3], [lindex $right 3])}]
  foreach mouth [list [list $x0 $y0 $x1 [expr {$y0 + $mouth_depth * $dbu}]] [list $x0 [expr {$y1 - $mouth_depth * $dbu}] $x1 $y1]] {
    set wanted [union_area [list $mouth] $mouth]
    set covered [union_area $soft $mouth]
    result [expr {$covered >= 0.99 * $wanted}] mouth_blockage \
      "gap between [[lindex $left 4] getName] and [[lindex $right 4] getName] at y [um [lindex $mouth 1]], [format %.0f [expr {100 * $covered / $wanted}]]% covered"
  }
}

# Utilization and start density of each region, over the core outside macros, halos and blockages.
# The start counts the cells of the floorplan database (synthesis after scan replacement, without
# taps) at their placed sites, and adds the spare pool, which is not placed yet, at 1.5% of their
# area. The placed figures also count taps and the buffers of placement.
set spares 1.015
set start_cells {}
set names [open $::env(START_CELLS)]
foreach name [split [read $names] \n] {
  if {$name ne ""} {
    dict set start_cells $name 1
  }
}
close $names
result [expr {[dict size $start_cells] > 0}] start_cells "[dict size $start_cells] logic cells in the floorplan database"

# Cell area with centres in a box: {start placed}
proc cell_area {box} {
  global start_cells
  set start 0.0
  set placed 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    if {$x >= [lindex $box 0] && $x < [lindex $box 2] && $y >= [lindex $box 1] && $y < [lindex $box 3]} {
      set area [expr {double([$master getWidth]) * [$master getHeight]}]
      set placed [expr {$placed + $area}]
      if {[dict exists $start_cells [$inst getName]]} {
        set start [expr {$start + $area}]
      }
    }
  }
  return [list $start $placed]
}
set closed [concat $keepouts $blocked]
set core_area [expr {double([$core dx]) * [$core dy]}]
set free [expr {$core_area - [union_area $closed $core_box]}]
lassign [cell_area $core_box] start placed
set utilization [expr {100 * $spares * $start / $free}]
# A row of the pending list whose first word is the key carries a miss of this check
proc pending_row {key} {
  set path $::env(PROJECT_ROOT)/signoff/pending
  if {![file exists $path]} {
    return 0
  }
  set pending [open $path]
  set rows [split [read $pending] \n]
  close $pending
  foreach line $rows {
    if {[lindex [split [string trim $line]] 0] eq $key} {
      return 1
    }
  }
  return 0
}

# Die cost fixes the outline at 58%, so a start more than a point below it fails too, unless the
# pending list carries the miss as start_utilization
set utilization_text [format "start %.1f%% of %.3f mm2 outside macros, halos and blockages, 57%% to 58%%; placed %.1f%%" \
  $utilization [expr {$free / $dbu / $dbu / 1e6}] [expr {100 * $placed / $free}]]
if {$utilization >= 57.0 && $utilization <= 58.0} {
  result 1 utilization $utilization_text
} elseif {[pending_row start_utilization]} {
  puts "LISTED utilization: $utilization_text (signoff/pending start_utilization)"
} else {
  result 0 utilization "$utilization_text, and signoff/pending has no row start_utilization"
}

set columns [lsort -integer -unique [lmap macro $macros { lindex $macro 0 }]]
if {[llength $columns] != 4} {
  result 0 regions "macros stand in [llength $columns] columns, not 4"
} else {
  foreach column {W W2 E2 E} left $columns {
    set right $left
    foreach macro $macros {
      if {[lindex $macro 0] == $left} {
        set right [expr {max($right, [lindex $macro 2])}]
      }
    }
    set edge($column) [list $left $right]
  }
  lassign $core_box cx0 cy0 cx1 cy1
  set regions [list \
    "west strip" [list [list $cx0 $cy0 [lindex $edge(W) 0] $cy1]] \
    "bands W and W2 with their gap and the W2 slot" [list [list [lindex $edge(W) 0] $cy0 [lindex $edge(W2) 1] $cy1]] \
    "gap W2 to E2 and band E2 with its slot" [list [list [lindex $edge(W2) 1] $cy0 [lindex $edge(E2) 1] $cy1]] \
    "band E" [list [list [lindex $edge(E) 0] $cy0 [lindex $edge(E) 1] $cy1]] \
    "gap E2 to E and east strip" [list [list [lindex $edge(E2) 1] $cy0 [lindex $edge(E) 0] $cy1] \
      [list [lindex $edge(E) 1] $cy0 $cx1 $cy1]]]
  foreach {region boxes} $regions {
    set room 0.0
    set start 0.0
    set placed 0.0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set room [expr {$room + double($x1 - $x0) * ($y1 - $y0) - [union_area $closed $box]}]
      lassign [cell_area $box] box_start box_placed
      set start [expr {$start + $box_start}]
      set placed [expr {$placed + $box_placed}]
    }
    set share [expr {100 * $spares * $start / $room}]
    set text [format "%s: start %.1f%% of %.3f mm2, at most 60%%; placed %.1f%%" \
      $region $share [expr {$room / $dbu / $dbu / 1e6}] [expr {100 * $placed / $room}]]
    if {$share > 60.0 && [pending_row region_density]} {
      puts "LISTED region_density: $text (signoff/pending region_density)"
    } else {
      result [expr {$share <= 60.0}] region_density $text
    }
  }
}

# Channel heights: the rows outside the halos between the macros of each column, from the core's
# south edge to row R1 and from row R4 to the core's north edge. The least heights are those of
# the floorplan document's Channel widths: 87.86 um between rows, 19.84 um in C4, and three rows
# in the south band, which the edge floorplan of release 1.0 does not have.
set least_height(channel) 87.8
set least_height(C4) 19.8
set least_height(band) [expr {3 * $row_height / double($dbu)}]
if {[info exists edge(W)]} {
  foreach column {W W2 E2 E} {
    set column_stack [lsort -integer -index 1 [lmap macro $macros {
      expr {[lindex $macro 0] == [lindex $edge($column) 0] ? $macro : [continue]}
    }]]
    set floor [$core yMin]
    set below "the core's south edge"
    set spans {}
    foreach macro $column_stack {
      set name [[lindex $macro 4] getName]
      lappend spans [expr {$below eq "the core's south edge" ? "band" : "channel"}] $below $name \
        [expr {([lindex $macro 1] - 10 * $dbu - $floor) / double($dbu)}]
      set floor [expr {[lindex $macro 3] + 10 * $dbu}]
      set below $name
    }
    lappend spans C4 $below "the core's north edge" [expr {([$core yMax] - $floor) / double($dbu)}]
    foreach {kind from to height} $spans {
      set text [format "column %s, %s between %s and %s: %.2f um of rows" $column $kind $from $to $height]
      if {$kind eq "channel" && $height > 400.0} {
        puts "INFO channel_height: $text, a free slot"
      } elseif {$kind eq "band" && $floorplan ne "banded"} {
        puts "SKIP channel_height: $text; the edge floorplan of release 1.0 has no south band"
      } else {
        result [expr {$height >= $least_height($kind)}] channel_height \
          [format "%s, at least %.2f um" $text $least_height($kind)]
      }
    }
  }
}

# The south band is reserved for the cells of repair, the clock structure and the antenna stage:
# a soft blockage covers it, and no cell of the floorplan database stands in it
if {$floorplan eq "banded"} {
  set band_top [$core yMax]
  foreach macro $macros {
    set band_top [expr {min($band_top, [lindex $macro 1] - 10 * $dbu)}]
  }
  set band [list [$core xMin] [$core yMin] [$core xMax] $band_top]
  set covered [union_area $soft $band]
  set wanted [union_area [list $band] $band]
  result [expr {$wanted > 0 && $covered >= 0.99 * $wanted}] band_blockage \
    [format "south band %s to %s um high, %.0f%% under a soft blockage" [um [$core yMin]] [um $band_top] \
    [expr {$wanted > 0 ? 100 * $covered / $wanted : 0}]]
  set logic 0
  set others 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    lassign [$inst getLocation] x y
    set y [expr {$y + [$master getHeight] / 2}]
    if {$y >= [$core yMin] && $y < $band_top} {
      if {[dict exists $start_cells [$inst getName]]} {
        incr logic
      } else {
        incr others
      }
    }
  }
  result [expr {$logic == 0}] band_cells "$logic cells of the floorplan database in the south band, none allowed; $others others (taps, spares, buffers)"
}

# Pins: sides, buses grouped and ordered by bit, bands beside their logic, layers met1 to met4
set sides {clk_sample west rst_sample_n west in_* west out_* east scan_* south h* north}
set on_edge {}
set pin_places {}
set misplaced 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne "met5"} {
          result 0 supply_pin "[$bterm getName] has a pin on $layer"
        }
      }
    }
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side none
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  }
  set wanted ""
  foreach {pattern place} $sides {
    if {[string match $pattern $name]} {
      set wanted $place
      break
    }
  }
  if {$side ne $wanted} {
    incr misplaced
    result 0 pin_side "$name on the [expr {$side eq "none" ? "inside" : $side}] side, not $wanted"
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > [$high getRoutingLevel] || [$layer getRoutingLevel] < [$low getRoutingLevel]} {
    incr misplaced
    result 0 pin_layer "$name on [$layer getName]"
  }
  set along [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  dict lappend on_edge $side [list $along $name]
  dict set pin_places $name [list $side $along [$box xMin] [$box xMax] [$layer getPitch]]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base [list $index $along $side]
  }
}
result [expr {$misplaced == 0}] pin_sides "$misplaced signal pins off their side or layer"
dict for {base bits} $buses {
  set bits [lsort -integer -index 0 $bits]
  set places [lmap bit $bits { lindex $bit 1 }]
  set ordered [expr {$places eq [lsort -integer $places] && [llength [lsort -unique -integer $places]] == [llength $places]}]
  result $ordered pin_order "$base\[[lindex $bits 0 0]:[lindex $bits end 0]\] ordered by bit"
  if {$base in {scan_in scan_out}} {
    continue
  }
  set low_place [lindex $places 0]
  set high_place [lindex $places end]
  set strangers {}
  foreach pin [dict get $on_edge [lindex $bits 0 2]] {
    lassign $pin along name
    if {$along > $low_place && $along < $high_place && ![string match "$base\\\[*" $name]} {
      lappend strangers $name
    }
  }
  result [expr {![llength $strangers]}] pin_group "$base grouped[expr {[llength $strangers] ? ", with [lrange $strangers 0 3] between" : ""}]"
}
proc column_macros {left} {
  global macros
  set column {}
  foreach macro $macros {
    if {[lindex $macro 0] == $left} {
      lappend column $macro
    }
  }
  return [lsort -integer -index 1 $column]
}
if {[info exists edge(W)]} {
  set column_w [column_macros [lindex $edge(W) 0]]
  set column_e [column_macros [lindex $edge(E) 0]]

  # The east pins keep to channel C3, between rows R3 and R4 of column E, where the combiner and
  # the output FIFO sit
  set bands [list \
    west "rows R1 and R2 of column W" 1 [lindex $column_w 0 1] [lindex $column_w 1 3] \
    north "columns W and W2" 0 [lindex $edge(W) 0] [lindex $edge(W2) 1]]
  if {[llength $column_e] != 4} {
    result 0 pin_band "column E holds [llength $column_e] macros, not 4"
  } else {
    lappend bands east "channel C3 between rows R3 and R4 of column E" 1 [lindex $column_e 2 3] \
      [lindex $column_e 3 1]
  }
  foreach {side text vertical from to} $bands {
    set outside {}
    foreach pin [dict get $on_edge $side] {
      lassign $pin along name
      if {$along < $from || $along > $to} {
        lappend outside $name
      }
    }
    result [expr {![llength $outside]}] pin_band "$side pins within $text ([um $from] to [um $to] um)[expr {[llength $outside] ? ", not [lrange $outside 0 3]" : ""}]"
  }
}

# South scan pins. pins.tcl puts scan_en and scan_mode at the west end of the core, then takes the
# chains in order and gives each pair the opening nearest the middle of its chain's strip, with the
# strips running west to east by chain and every opening filled from its west end. Along the edge the
# pins thus run scan_en, scan_mode, scan_in[0], scan_out[0], scan_in[1] and so on to scan_out[15].
# A chain whose nearest opening is full can fall back to one west of an earlier chain, far from its
# strip, and the check fails that as well.
set scan_pins {scan_en scan_mode}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set unplanned {}
set south_pins {}
dict for {name place} $pin_places {
  if {[string match scan_* $name] && $name ni $scan_pins} {
    lappend unplanned $name
  }
  if {[lindex $place 0] eq "south"} {
    lappend south_pins [list [lindex $place 1] $name]
  }
}
set missing {}
set off_edge {}
foreach name $scan_pins {
  if {![dict exists $pin_places $name]} {
    lappend missing $name
  } elseif {[lindex [dict get $pin_places $name] 0] ne "south"} {
    lappend off_edge "$name ([lindex [dict get $pin_places $name] 0])"
  }
}
set problems [concat \
  [expr {[llength $missing] ? [list "missing [join [lrange $missing 0 3] ", "]"] : {}}] \
  [expr {[llength $unplanned] ? [list "not planned [join [lrange $unplanned 0 3] ", "]"] : {}}] \
  [expr {[llength $off_edge] ? [list "off the south edge [join [lrange $off_edge 0 3] ", "]"] : {}}]]
result [expr {![llength $problems]}] south_pin_edge \
  "[llength $scan_pins] scan pins of 16 chains on the south edge[expr {[llength $problems] ? ", [join $problems ", "]" : ""}]"

set south_scan [lmap pin [lsort -real -index 0 $south_pins] {
  expr {[string match scan_* [lindex $pin 1]] ? [lindex $pin 1] : [continue]}
}]
set pin_groups [list "scan_en and scan_mode" {scan_en scan_mode}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend pin_groups "chain $chain" [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set expected 1
foreach {group names} $pin_groups {
  set found [lmap name $names {
    set rank [lsearch -exact $south_scan $name]
    expr {$rank < 0 ? "none" : $rank + 1}
  }]
  set wanted [list $expected [expr {$expected + 1}]]
  set where [join [lmap name $names {
    expr {[dict exists $pin_places $name] ? "$name at [um [lindex [dict get $pin_places $name] 1]]" : "$name nowhere"}
  }] ", "]
  result [expr {$found eq $wanted}] south_pin_order \
    "$group: $where um, scan pins [join $found " and "] of the south edge from the west, [join $wanted " and "] in the order of pins.tcl"
  incr expected 2
}

# No south pin under a macro of row R1, the lowest of each column, or under its halo. pins.tcl starts
# an opening at the halo's edge and rounds every pin to the nearest track of its layer, so a pin
# centre up to half a track inside the halo stands on the opening's first track and is let through.
if {![info exists edge(W)]} {
  result 0 south_pin_clear "no row R1 to check against: macros stand in [llength $columns] columns, not 4"
} else {
  foreach column {W W2 E2 E} {
    set inst [lindex [column_macros [lindex $edge($column) 0]] 0 4]
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set west_end [expr {[$box xMin] - ($halo eq "NULL" ? 0 : [$halo xMin])}]
    set east_end [expr {[$box xMax] + ($halo eq "NULL" ? 0 : [$halo xMax])}]
    set under {}
    set at_edge {}
    foreach pin $south_pins {
      lassign [dict get $pin_places [lindex $pin 1]] side along x0 x1 pitch
      set depth [expr {min($along - $west_end, $east_end - $along)}]
      if {$depth > $pitch / 2} {
        lappend under "[lindex $pin 1] at [um $along]"
      } elseif {$x1 > $west_end && $x0 < $east_end} {
        lappend at_edge "[lindex $pin 1] at [um $along]"
      }
    }
    set text "[llength $under] south pins under [$inst getName] (row R1 of column $column)"
    append text [expr {$halo eq "NULL" ? ", which has no halo," : " or its halo"}]
    append text ", [um $west_end] to [um $east_end] um"
    append text [expr {[llength $under] ? ": [join [lrange $under 0 3] ", "]" : ""}]
    append text [expr {[llength $at_edge] ? "; on the first track at its edge: [join $at_edge ", "]" : ""}]
    result [expr {![llength $under]}] south_pin_clear $text
  }
}

# Supplies of every cell
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result [expr {![llength $open_supplies]}] supplies "[llength $open_supplies] supply pins unconnected [lrange $open_supplies 0 3]"
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result [expr {$unplaced == 0}] placed "$unplaced instances unplaced"

# Scan: every flop on a chain from scan_in[i] to scan_out[i], one clock domain a chain
proc is_buffer {cell} {
  regexp {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $cell
}
proc is_repeater {cell} {
  expr {[is_buffer $cell] || [regexp {__(inv|bufinv|clkinv|clkinvlp)_[0-9]+$} $cell]}
}
proc pin_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan ports and SCD pins that a net reaches through buffers
proc through_buffers {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer [[$inst getMaster] getName]]} {
        lappend nets [pin_net $inst 1]
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      }
    }
  }
  return $found
}

# The port or cell behind a net, through buffers, inverters and clock gates
proc source_through_buffers {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [[$driver getMaster] getName]
    if {[is_repeater $cell]} {
      set net [pin_net $driver 0]
    } elseif {[regexp {clkgate|dlclkp} $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return $driver
    }
  }
  return ""
}
set flops {}
set gates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  } elseif {[$inst findITerm SCE] ne "NULL"} {
    lappend gates $inst
  }
}
set wrong_enable {}
foreach inst [concat $flops $gates] {
  if {[source_through_buffers [[$inst findITerm SCE] getNet]] ne "scan_en"} {
    lappend wrong_enable [$inst getName]
  }
}
result [expr {![llength $wrong_enable]}] scan_enable \
  "[llength $flops] scan flops and [llength $gates] clock gates, [llength $wrong_enable] not on scan_en [lrange $wrong_enable 0 3]"
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {__(df|edf)} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
result [expr {![llength $plain]}] scan_replaced "[llength $plain] flops without scan [lrange $plain 0 3]"

set on_chain {}
set lengths {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domains {}
  set trouble ""
  set last ""
  while {1} {
    set next [through_buffers $net]
    if {[llength $next] != 1} {
      set trouble "[llength $next] scan loads after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
      break
    }
    set next [lindex $next 0]
    if {[string match *odb__dbBTerm $next]} {
      if {[$next getName] ne "scan_out\[$chain\]"} {
        set trouble "ends at [$next getName]"
      }
      break
    }
    if {[dict exists $on_chain $next]} {
      set trouble "[$next getName] met twice"
      break
    }
    dict set on_chain $next $chain
    dict set domains [source_through_buffers [[$next findITerm CLK] getNet]] 1
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  if {$trouble eq "" && $last ne ""} {
    set source [source_through_buffers [[$last findITerm D] getNet]]
    if {$source ne "" && ![string match *odb__dbInst $source]} {
      set trouble "ends on [$last getName], which takes the port $source"
    } elseif {$source ne "" && [regexp {conb} [[$source getMaster] getName]]} {
      set trouble "ends on [$last getName], the first stage of a reset synchronizer"
    } elseif {$source ne "" && [$source findITerm CLK] ne "NULL"} {
      set source_clock [source_through_buffers [[$source findITerm CLK] getNet]]
      if {$source_clock ni [dict keys $domains]} {
        set trouble "ends on [$last getName], the first stage of a synchronizer from $source_clock"
      }
    }
  }
  result [expr {$trouble eq "" && [dict size $domains] == 1}] scan_chain \
    "chain $chain: $length flops on [dict keys $domains][expr {$trouble eq "" ? "" : ", $trouble"}]"
  lappend lengths $length
}
result [expr {[dict size $on_chain] == [llength $flops]}] scan_coverage \
  "[dict size $on_chain] of [llength $flops] scan flops on chains"
if {[llength $lengths] > 2} {
  set sample [lrange $lengths 1 end]
  set longest [tcl::mathfunc::max {*}$sample]
  set shortest [tcl::mathfunc::min {*}$sample]
  result [expr {$longest - $shortest <= 0.1 * $longest}] scan_balance \
    "sample chains of $shortest to $longest flops, within 10% of the longest"
}

# ---------------------------------------------------------------------------------------------
# Unit places: each big unit's cell area inside the area that the memory grid gives it, with the
# same boxes as the unit placement but whole, since the regions are sized to the cells of the
# floorplan database and gone after global placement
# Under UNIT_PLACEMENT=free the placer chooses the slots, so the shares are only reported
set unit_mode [expr {[info exists ::env(UNIT_PLACEMENT)] && $::env(UNIT_PLACEMENT) ne "" ? $::env(UNIT_PLACEMENT) : "script"}]
if {[catch {source $::env(PROJECT_ROOT)/flow/unit_areas.tcl} message]} {
  result 0 unit_place "no unit areas on this grid: $message"
} else {
  # Detailed placement and repair move a few cells of a fenced unit past its boxes; a unit that lost
  # its slot to another keeps well under this share
  set least_share 90.0
  foreach {unit include exclude boxes} $unit_areas {
    set total 0.0
    set inside 0.0
    foreach inst [unit_cells $include $exclude] {
      set master [$inst getMaster]
      set area [expr {double([$master getWidth]) * [$master getHeight]}]
      set total [expr {$total + $area}]
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      foreach entry $boxes {
        lassign [lindex $entry 0] x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set inside [expr {$inside + $area}]
          break
        }
      }
    }
    set where [join [lmap entry $boxes { lmap value [lindex $entry 0] { um $value } }] ", "]
    if {$total == 0} {
      result 0 unit_place "$unit: no cells match $include"
      continue
    }
    set share [expr {100 * $inside / $total}]
    set text [format "%s: %.1f%% of %.0f um2 inside %s, at least %.0f%%" $unit $share [expr {$total / $dbu / $dbu}] \
      $where $least_share]
    if {$unit_mode eq "free"} {
      puts "NOTE unit_place: $text (not held, UNIT_PLACEMENT=free)"
    } else {
      result [expr {$share >= $least_share}] unit_place $text
    }
  }
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
