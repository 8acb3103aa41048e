# Unit regions for global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Macro columns from the west, each with its macros from south to north
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set columns {}
foreach macro [lsort -integer -index 0 $macros] {
  lassign $macro x0 y0 x1 y1
  if {[llength $columns] && $x0 < [lindex $columns end 1]} {
    lset columns end 1 [expr {max([lindex $columns end 1], $x1)}]
    lset columns end 2 [lsort -integer -index 0 [concat [lindex $columns end 2] [list [list $y0 $y1]]]]
  } else {
    lappend columns [list $x0 $x1 [list [list $y0 $y1]]]
  }
}
if {[llength $columns] != 4} {
  error "unit_regions.tcl: macros stand in [llength $columns] columns, not 4"
}
lassign $columns column_w column_w2 column_m column_e

# The estimator takes the free slot of row R1 in column E with the gap beside it, below the
# state macro's read-modify-write face, and the east strip up to channel C2. Without a region
# the placer spread it over four columns (fp-b-2), and its own nets made the largest share of
# the overflow of global routing. IFFT B takes the east part of the free slot of row R1 in
# column W2 with the gap beside it. Where the placer put neither IFFT there, both were stretched
# along the channels and global routing failed (fp-b-12). IFFT A takes channels C3 and C4 from
# the gap W to W2 to column M, between the FFT's third stage and the write face of spectrum A.
# Left free, it was drawn along C3 and C4 in the passing runs (fp-b-8, fp-b-14) and along C1
# and C2 across the reorder and unpack stages in a failing one (fp-b-15).
set halo [expr {round(10.0 * $dbu)}]
set slot_top [lindex $column_e 2 0 0]
set strip_top [lindex $column_e 2 1 0]
set w2_slot_top [lindex $column_w2 2 0 0]
set w2_slot_split [expr {round([lindex $column_w2 0] + 0.45 * ([lindex $column_w2 1] - [lindex $column_w2 0]))}]
set regions [list \
  estimator [list [list [lindex $column_m 1] [$core yMin] [$core xMax] $slot_top] \
    [list [lindex $column_e 1] $slot_top [$core xMax] $strip_top]] \
    {u_estimator.*} \
  ifft_b [list [list $w2_slot_split [$core yMin] [lindex $column_m 0] $w2_slot_top]] \
    {u_ifft_b.*} \
  ifft_a [list [list [lindex $column_w 1] [lindex $column_m 2 2 1] [lindex $column_m 1] [$core yMax]]] \
    {u_ifft_a.*} \
]

# Free area of a box: outside the macros and their halos
proc free_area {box} {
  upvar macros macros halo halo
  lassign $box bx0 by0 bx1 by1
  set area [expr {double($bx1 - $bx0) * ($by1 - $by0)}]
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    set dx [expr {min($bx1, $mx1 + $halo) - max($bx0, $mx0 - $halo)}]
    set dy [expr {min($by1, $my1 + $halo) - max($by0, $my0 - $halo)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area - double($dx) * $dy}]
    }
  }
  return $area
}

# Regions are closed to the cells of no region, so each holds its own units only
foreach {name boxes patterns} $regions {
  set region [odb::dbRegion_create $block $name]
  set area 0
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
    set area [expr {$area + [free_area $box]}]
  }
  set count 0
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr count
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        break
      }
    }
  }
  puts [format "region %s: %d cells, %.3f mm2 of cells over %.3f mm2 outside macros and halos, %.1f%%" \
    $name $count [expr {$cells / $dbu / $dbu / 1e6}] [expr {$area / $dbu / $dbu / 1e6}] [expr {100 * $cells / $area}]]
}
