# After the placement's legalizing: logic that it put in the south band moves out of the band, so that
# the band's rows stay free for repair and antenna cells. The band is closed by a hard blockage and
# every other cell locked while those cells are legalized again; the spare groups of the band stay.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box yMin] == [$core yMin] && [$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
    set band $box
  }
}
if {$band eq ""} {
  error "band_hold.tcl: no soft blockage over the south band"
}

set moving {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  if {$y >= [$band yMax] || [$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  dict set moving $inst 1
}

if {[dict size $moving]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set hard [odb::dbBlockage_create $block [$band xMin] [$band yMin] [$band xMax] [$band yMax]]
  detailed_placement
  odb::dbBlockage_destroy $hard
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
puts "band_hold: [dict size $moving] cells moved out of the south band"
