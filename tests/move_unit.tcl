# Floorplan check input with the combiner's cells moved from the E2 slot into the W2 slot, one
# column and one row pitch to the south-west, where the estimator was
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shift_x [expr {round(-539.78 * $dbu)}]
set shift_y [expr {round(-524.4 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_combiner.* $name] && ![string match u_combiner.u_output_fifo.* $name]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
    incr moved
  }
}
puts "move_unit: $moved combiner cells moved"
write_db $::env(BAD_ODB)
