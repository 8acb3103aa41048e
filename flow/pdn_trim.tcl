# Supply straps in the channels and gaps, thinned to what the drop budget needs
#
# The met4 straps of the core grid stand every 13.57 um, and each one takes three met4 tracks and,
# through the via stack at every rail, four met2 tracks and two of every four met3 tracks along its
# length. The rails need far fewer: the record of run fp-a-1 derives one VDD and one VSS strap in
# each gap, each strip and the middle of each macro column, and every fourth pair over the empty
# slots of row R1.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slot_every 4

# Macro columns, with their halos
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] - 10 * $dbu}] [expr {[$box xMax] + 10 * $dbu}]]
  }
}
set columns {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high
  if {[llength $columns] && $low <= [lindex $columns end 1]} {
    lset columns end 1 [expr {max([lindex $columns end 1], $high)}]
  } else {
    lappend columns [list $low $high]
  }
}
if {[llength $columns] == 0} {
  error "pdn_trim.tcl: no macros"
}

# Bands that keep one pair of straps: the strips, the gaps, and each column, whose pair in the middle
# halves the run of the channel rails between the gaps
set bands {}
set left [$core xMin]
foreach column $columns {
  lappend bands [list $left [lindex $column 0]]
  lappend bands $column
  set left [lindex $column 1]
}
lappend bands [list $left [$core xMax]]

# Straps of the core grid: vertical met4 stripes outside the macros
set straps {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met4" || [$sbox getWireShapeType] ne "STRIPE"} {
        continue
      }
      if {[$sbox getDX] > 2 * $dbu || [$sbox getDY] < 4 * $dbu} {
        continue
      }
      lappend straps [list $name [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [$sbox yMin] [$sbox yMax] $sbox]
    }
  }
}
if {[llength $straps] == 0} {
  error "pdn_trim.tcl: no met4 straps found"
}

# Keep the pair nearest the middle of each band
set keep {}
foreach band $bands {
  lassign $band low high
  set middle [expr {($low + $high) / 2}]
  foreach name {VDD VSS} {
    set best ""
    foreach strap $straps {
      lassign $strap net x
      if {$net eq $name && $x > $low && $x < $high} {
        if {$best eq "" || abs($x - $middle) < abs([lindex $best 1] - $middle)} {
          set best $strap
        }
      }
    }
    if {$best eq ""} {
      error "pdn_trim.tcl: no $name strap between [expr {$low / $dbu}] and [expr {$high / $dbu}] um"
    }
    foreach strap $straps {
      if {[lindex $strap 0] eq $name && [lindex $strap 1] == [lindex $best 1]} {
        dict set keep $name,[lindex $strap 1],[lindex $strap 2] 1
      }
    }
  }
}

# Over a column, keep every fourth strap of each net where it crosses an empty slot, that is where
# it is taller than any channel
set slot_height [expr {300 * $dbu}]
foreach name {VDD VSS} {
  set tall {}
  foreach strap $straps {
    lassign $strap net x y0 y1
    if {$net eq $name && $y1 - $y0 > $slot_height} {
      lappend tall [list $x $y0]
    }
  }
  foreach column $columns {
    set index 0
    foreach strap [lsort -integer -index 0 $tall] {
      lassign $strap x y0
      if {$x > [lindex $column 0] && $x < [lindex $column 1]} {
        if {$index % $slot_every == 0} {
          dict set keep $name,$x,$y0 1
        }
        incr index
      }
    }
  }
}

# Remove the other straps with their via stacks and via pads
set removed {}
foreach strap $straps {
  lassign $strap net x y0 y1 sbox
  if {![dict exists $keep $net,$x,$y0]} {
    dict lappend removed $net [list $x $y0 $y1]
    odb::dbSBox_destroy $sbox
  }
}
set vias 0
foreach name {VDD VSS} {
  if {![dict exists $removed $name]} {
    continue
  }
  set by_x {}
  foreach strap [dict get $removed $name] {
    dict lappend by_x [lindex $strap 0] [lrange $strap 1 2]
  }
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getDX] > 2 * $dbu} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {![dict exists $by_x $x]} {
        continue
      }
      foreach span [dict get $by_x $x] {
        lassign $span low high
        if {$y >= $low - 2 * $dbu && $y <= $high + 2 * $dbu} {
          odb::dbSBox_destroy $sbox
          incr vias
          break
        }
      }
    }
  }
}
# A met5 piece that now lands on no strap (those in channel C0 between the gaps) is left floating,
# which the grid check rejects, so it goes too
set floating 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set landings {}
  set pieces {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getTopLayer] getName] eq "met5"} {
          lappend landings [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
        }
      } elseif {[[$sbox getTechLayer] getName] eq "met5"} {
        lappend pieces $sbox
      }
    }
  }
  foreach piece $pieces {
    set landed 0
    foreach landing $landings {
      lassign $landing x y
      if {$x >= [$piece xMin] && $x <= [$piece xMax] && $y >= [$piece yMin] && $y <= [$piece yMax]} {
        set landed 1
        break
      }
    }
    if {!$landed} {
      set rectangle [list [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]
      odb::dbSBox_destroy $piece
      incr floating
      foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
          if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $rectangle} {
            odb::dbBox_destroy $box
          }
        }
      }
    }
  }
}

set kept [expr {[llength $straps] - [llength [concat {*}[dict values $removed]]]}]
puts "pdn_trim.tcl: kept $kept of [llength $straps] met4 straps, removed $vias vias and pads under the others and $floating floating met5 pieces"
