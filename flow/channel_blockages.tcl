# Channel blockages, after the macro placer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The macro placer soft-blocks each macro with its halo and some strips beside it, such as the
# west strip beside the lowest macro of column W, where the resampler belongs. Halos already keep
# cells off the macros, so these blockages go.
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}

# Soft blockages at the mouths of the gaps between macros that stand side by side, so that
# the placer leaves room there for the buses that turn round the macro ends
set halo [expr {round(10.0 * $dbu)}]
set mouth [expr {round($::env(GAP_MOUTH_DEPTH) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach left $macros {
  foreach right $macros {
    lassign $left left_x0 left_y0 left_x1 left_y1
    lassign $right right_x0 right_y0 right_x1 right_y1
    set gap [expr {$right_x0 - $left_x1}]
    set bottom [expr {max($left_y0, $right_y0)}]
    set top [expr {min($left_y1, $right_y1)}]
    if {$gap <= 0 || $gap > 100 * $dbu || $top <= $bottom} {
      continue
    }
    foreach {y0 y1} [list $bottom [expr {$bottom + $mouth}] [expr {$top - $mouth}] $top] {
      set blockage [odb::dbBlockage_create $block [expr {$left_x1 + $halo}] $y0 [expr {$right_x0 - $halo}] $y1]
      $blockage setSoft
    }
  }
}

# Gaps kept clear of cells, when the layout settings name them in GAP_CLEAR as west:east pairs of
# macro instances, separated by commas. The rows between the two macros' halos, over the height
# that the macros share, are cut out before the tap step, so that no cell, tap or filler stands
# there and no net of a cell has to leave the gap through its mouths: only the macros' own pins
# use the gap's tracks.
if {[info exists ::env(GAP_CLEAR)] && $::env(GAP_CLEAR) ne ""} {
  foreach pair [split $::env(GAP_CLEAR) ,] {
    lassign [split $pair :] west_name east_name
    set west [$block findInst $west_name]
    set east [$block findInst $east_name]
    if {$west eq "NULL" || $east eq "NULL"} {
      error "GAP_CLEAR: no macro $west_name or $east_name"
    }
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set x0 [expr {[$west_box xMax] + $halo}]
    set x1 [expr {[$east_box xMin] - $halo}]
    set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
    set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
    if {$x1 <= $x0 || $y1 <= $y0} {
      error "GAP_CLEAR: $west_name and $east_name do not stand side by side"
    }
    set cut 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
        continue
      }
      set site [$row getSite]
      set site_width [$site getWidth]
      set name [$row getName]
      set orient [$row getOrient]
      set row_x0 [$box xMin]
      set row_x1 [$box xMax]
      set row_y [$box yMin]
      odb::dbRow_destroy $row
      # The pieces west and east of the gap, on the same site grid
      set west_sites [expr {($x0 - $row_x0) / $site_width}]
      if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_width
      }
      set east_start [expr {$row_x0 + (($x1 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
      set east_sites [expr {($row_x1 - $east_start) / $site_width}]
      if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_e $site $east_start $row_y $orient HORIZONTAL $east_sites $site_width
      }
      incr cut
    }
    puts "GAP_CLEAR: $cut rows cut out of ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}]) to ([expr {$x1 / double($dbu)}], [expr {$y1 / double($dbu)}]) um"
  }
}

# The south band: rows between the core's south edge and the halos of row R1, kept free of logic
# at global placement, so that the repair and antenna cells of the write faces find sites there
set core [$block getCoreArea]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin] - $halo)}]
  }
}
if {$band_top > [$core yMin]} {
  set blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $band_top]
  $blockage setSoft
}

# Unit regions, when the layout settings ask for them
if {[info exists ::env(UNIT_PLACEMENT_TCL)]} {
  source $::env(UNIT_PLACEMENT_TCL)
}
