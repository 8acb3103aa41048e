# Well taps for cells too far from one, on the database of the ECO round. Sign-off's tap check holds
# every cell within 15 um of a tap in its own row. Where the south band's rows meet the tap step's,
# the two tap patterns need not line up, and row 10.88 um of the grade had taps 52.9 um apart
# (1361.14 and 1414.04 um); a spare flop that legalizing put between them stood 18.86 um from a
# tap, and sign-off failed it (g125-shift-2). With ECO_TAP_GAPS=1 each cell that reaches farther
# than ECO_TAP_LIMIT um from a tap along one of its wells gets a tap on the free site, in its row
# or the row that shares that well, from which a tap reaches it best. A tap has no
# signal pin and its only metal is the met1 rails, so no wire changes; the fill is laid again round
# it. With ECO_TAP_GAPS=0, as in the base's layout, the database is left as it is.
foreach name {ECO_TAP_GAPS ECO_TAP_LIMIT ECO_OUT} {
  if {![info exists ::env($name)]} {
    error "eco_taps.tcl: $name is not set"
  }
}
if {$::env(ECO_TAP_GAPS) ni {0 1} || ![string is double -strict $::env(ECO_TAP_LIMIT)]} {
  error "eco_taps.tcl: ECO_TAP_GAPS is not 0 or 1, or ECO_TAP_LIMIT is not a number"
}
if {!$::env(ECO_TAP_GAPS)} {
  puts "eco taps: off"
  exit
}

read_db $::env(ECO_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {round($::env(ECO_TAP_LIMIT) * $dbu)}]
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_width [$tap_master getWidth]

remove_fillers

# Rows by their lower edge; taps and other cells by row; every placed box for the free-site test
set rows {}
foreach row [$block getRows] {
  dict lappend rows [[$row getBBox] yMin] $row
}
set taps {}
set cells {}
set boxes {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  } else {
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}

# How far the cell [x0, x1] reaches from the nearest tap of the list: the distance from the tap to
# the cell's farthest edge, as sign-off measures it (18.86 um for the spare flop above, from the tap
# of the row over it)
proc tap_reach {x0 x1 row_taps} {
  set best ""
  foreach tap $row_taps {
    lassign $tap t0 t1
    set reach [expr {max($x1 - $t1, $t0 - $x0, 0)}]
    if {$best eq "" || $reach < $best} {
      set best $reach
    }
  }
  return $best
}

# Is the site box [x, y, x + width, y + height] free of every placed box?
proc site_free {x y width height boxes} {
  foreach box $boxes {
    lassign $box b0 c0 b1 c1
    if {$x < $b1 && $x + $width > $b0 && $y < $c1 && $y + $height > $c0} {
      return 0
    }
  }
  return 1
}

# A cell's upper well is shared with the row above it and its lower well with the row below, so
# each well is served by the taps of its own row and of that neighbour (sign-off's placement
# check: within 15 um of a tap along both wells)
set height [$tap_master getHeight]
proc row_taps_at {taps ys} {
  set list {}
  foreach y $ys {
    if {[dict exists $taps $y]} {
      lappend list {*}[dict get $taps $y]
    }
  }
  return $list
}

set added 0
set far_wells 0
dict for {y row_cells} $cells {
  if {![dict exists $rows $y]} {
    error "eco_taps.tcl: cells at y [expr {$y / double($dbu)}] um stand in no row"
  }
  foreach cell $row_cells {
    lassign $cell x0 x1 name
    foreach well {upper lower} neighbour [list [expr {$y + $height}] [expr {$y - $height}]] {
      set reach [tap_reach $x0 $x1 [row_taps_at $taps [list $y $neighbour]]]
      if {$reach ne "" && $reach <= $limit} {
        continue
      }
      incr far_wells
      # The free site, in this row or the neighbour, from which a tap reaches the cell best
      set chosen ""
      foreach row_y [list $y $neighbour] {
        if {![dict exists $rows $row_y]} {
          continue
        }
        set near_boxes {}
        foreach box $boxes {
          if {[lindex $box 3] > $row_y && [lindex $box 1] < $row_y + $height && [lindex $box 2] > $x1 - $limit - $tap_width \
              && [lindex $box 0] < $x0 + $limit + $tap_width} {
            lappend near_boxes $box
          }
        }
        foreach row [dict get $rows $row_y] {
          set row_box [$row getBBox]
          set site_width [[$row getSite] getWidth]
          set first [expr {max([$row_box xMin], $x1 - $limit - $tap_width)}]
          set first [expr {[$row_box xMin] + int(ceil(double($first - [$row_box xMin]) / $site_width)) * $site_width}]
          for {set x $first} {$x <= min([$row_box xMax] - $tap_width, $x0 + $limit)} {incr x $site_width} {
            set new_reach [expr {max($x1 - $x - $tap_width, $x - $x0, 0)}]
            if {$chosen ne "" && $new_reach >= [lindex $chosen 0]} {
              continue
            }
            if {[site_free $x $row_y $tap_width $height $near_boxes]} {
              set chosen [list $new_reach $x $row_y [$row getOrient]]
            }
          }
        }
      }
      if {$chosen eq ""} {
        error [format "eco_taps.tcl: %s at (%.2f, %.2f) um reaches %s um from a tap along its %s well, and no site in reach is free" \
          $name [expr {$x0 / double($dbu)}] [expr {$y / double($dbu)}] \
          [expr {$reach eq "" ? "no tap" : [format %.2f [expr {$reach / double($dbu)}]]}] $well]
      }
      lassign $chosen new_reach x row_y orient
      set tap [odb::dbInst_create $block $tap_master ECO_TAP_[incr added]]
      $tap setOrient $orient
      $tap setLocation $x $row_y
      $tap setPlacementStatus LOCKED
      lappend boxes [list $x $row_y [expr {$x + $tap_width}] [expr {$row_y + $height}]]
      dict lappend taps $row_y [list $x [expr {$x + $tap_width}]]
      puts [format "eco taps: %s at (%.2f, %.2f) um reached %s um from a tap along its %s well; ECO_TAP_%d at (%.2f, %.2f) um reaches it from %.2f um" \
        $name [expr {$x0 / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {$reach eq "" ? "no tap" : [format %.2f [expr {$reach / double($dbu)}]]}] $well \
        $added [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}] [expr {$new_reach / double($dbu)}]]
    }
  }
}
puts "eco taps: $far_wells wells of cells reach farther than $::env(ECO_TAP_LIMIT) um from a tap, $added taps added"

filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
write_db $::env(ECO_OUT)
