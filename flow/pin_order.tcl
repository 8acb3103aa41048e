# Pin order of a final database, with the antenna areas that the block puts behind each pin
read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Side, layer and centre of each pin shape, and the gate and diffusion areas on its net
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes $box
    }
  }
  if {[llength $shapes] != 1} {
    error "pin_order.tcl: [$bterm getName] has [llength $shapes] pin shapes, expected one"
  }
  set box [lindex $shapes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] == [$die xMin]} {
    set side west
    set position $y
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
    set position $y
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
    set position $x
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
    set position $x
  } else {
    error "pin_order.tcl: [$bterm getName] does not touch the die edge"
  }
  set gate 0.0
  set diffusion 0.0
  set diodes 0
  foreach iterm [[$bterm getNet] getITerms] {
    set mterm [$iterm getMTerm]
    if {[string match *__diode_* [[$mterm getMaster] getName]]} {
      incr diodes
    }
    foreach area [$mterm getDiffArea] {
      set diffusion [expr {$diffusion + [lindex $area 0]}]
    }
    if {[$mterm getIoType] eq "INPUT" && [$mterm hasDefaultAntennaModel]} {
      foreach area [[$mterm getDefaultAntennaModel] getGateArea] {
        set gate [expr {$gate + [lindex $area 0]}]
      }
    }
  }
  lappend rows [list $side $position [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] $x $y $gate $diffusion $diodes]
}

# Sides in the floorplan's order, each from its south or west end
set out [open $::env(PIN_ORDER) w]
puts $out "# Pin order of [$block getName], written by flow/pin_order.tcl (make handoff-notes) from the $::env(PIN_REVISION) revision's final database"
puts $out "# Centres in um from the die's south-west corner; gate and diffusion areas in um2 as the cells' LEF gives them, summed over the pin's net inside the block"
puts $out [format "%-6s %5s  %-16s %-6s %-5s %9s %9s %8s %8s %6s" side order pin dir layer x_um y_um gate_um2 diff_um2 diodes]
set count 0
foreach side {west north east south} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row side position name direction layer x y gate diffusion diodes
    puts $out [format "%-6s %5d  %-16s %-6s %-5s %9.3f %9.3f %8.4f %8.4f %6d" \
      $side [incr order] $name $direction $layer $x $y $gate $diffusion $diodes]
    incr count
  }
}
close $out
puts "pin_order: $count pins in $::env(PIN_ORDER)"
