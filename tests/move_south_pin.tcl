# Floorplan check input with scan_in[3] moved under the macro of row R1 west of its gap, and the pins
# of chains 12 and 13 swapped
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc move_pin {name x} {
  set on_track [expr {0.23 + 0.46 * round(($x - 0.23) / 0.46)}]
  place_pin -pin_name $name -layer met2 -location [list $on_track 0] -force_to_die_boundary
  puts "move_south_pin: $name at x = [format %.2f [centre $name]] um"
}

# The lowest macro of the column just west of the pin stands in row R1
set pin_x [expr {[centre {scan_in[3]}] * $dbu}]
set target ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] >= $pin_x} {
    continue
  }
  if {$target eq ""} {
    set target $inst
    continue
  }
  set best [$target getBBox]
  if {[$box xMax] > [$best xMax] || ([$box xMax] == [$best xMax] && [$box yMin] < [$best yMin])} {
    set target $inst
  }
}
if {$target eq ""} {
  error "move_south_pin: no macro west of scan_in\[3\]"
}
set box [$target getBBox]
puts "move_south_pin: under [$target getName]"
move_pin {scan_in[3]} [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]

set places {}
foreach name {{scan_in[12]} {scan_out[12]} {scan_in[13]} {scan_out[13]}} {
  dict set places $name [centre $name]
}
foreach {first second} {{scan_in[12]} {scan_in[13]} {scan_out[12]} {scan_out[13]}} {
  move_pin $first [dict get $places $second]
  move_pin $second [dict get $places $first]
}
write_db $::env(BAD_ODB)
