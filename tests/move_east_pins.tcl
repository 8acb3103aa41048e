# Floorplan check input with the east pins moved one row pitch south, into channel C2
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shift [expr {round(524.4 * $dbu)}]
foreach bterm [$block getBTerms] {
  if {[string match out_* [$bterm getName]] || [$bterm getName] eq "out_ready"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set x0 [$box xMin]
        set y0 [expr {[$box yMin] - $shift}]
        set x1 [$box xMax]
        set y1 [expr {[$box yMax] - $shift}]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      }
    }
  }
}
write_db $::env(BAD_ODB)
