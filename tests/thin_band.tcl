# Floorplan check input with the channels made thin: row R1 one grid step (6.9 um) lower, which
# leaves the south band a single row, and the second macro and the top macro of each column a step
# higher, which takes 6.9 um from the channel above the second and from C4
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr {round(6.9 * $dbu)}]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend columns [[$inst getBBox] xMin] [list [[$inst getBBox] yMin] $inst]
  }
}

proc shift {inst dy} {
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
}

dict for {x stack} $columns {
  set stack [lsort -integer -index 0 $stack]
  shift [lindex $stack 0 1] [expr {-$step}]
  shift [lindex $stack 1 1] $step
  if {[llength $stack] > 2} {
    shift [lindex $stack end 1] $step
  }
}
write_db $::env(BAD_ODB)
