# Gap mouths: the ends of the gaps between macros that stand side by side, with the part of the
# channel in front of them, where the buses along the gaps turn into the channels. Boxes in um.
set ::mouth_inside 60.0
set ::mouth_outside 45.0

proc gap_mouths {macros} {
  set boxes {}
  foreach left $macros {
    foreach right $macros {
      lassign $left left_x0 left_y0 left_x1 left_y1
      lassign $right right_x0 right_y0 right_x1 right_y1
      set gap [expr {$right_x0 - $left_x1}]
      set bottom [expr {max($left_y0, $right_y0)}]
      set top [expr {min($left_y1, $right_y1)}]
      if {$gap <= 0 || $gap > 100.0 || $top <= $bottom} {
        continue
      }
      lappend boxes [list $left_x1 [expr {$bottom - $::mouth_outside}] $right_x0 [expr {$bottom + $::mouth_inside}]]
      lappend boxes [list $left_x1 [expr {$top - $::mouth_inside}] $right_x0 [expr {$top + $::mouth_outside}]]
    }
  }
  return $boxes
}
