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
