# Spare pool, after global placement and before the scan stitch
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Groups stand at most this far apart along a centre line. With 110 um channels and 60 um gaps,
# 250 um keeps every site within 150 um of a group and the pool near 1.5% of the cell area.
set pitch [expr {250.0 * $dbu}]
# The south band's line runs between groups that other lines place near its ends, and dropping a
# group next to one already placed can stretch a step there to 1.3 pitches: at 250 um the band's
# rows under row R1, which BAND_ROWS=kept puts back, had a site 153.2 um from the nearest group
# (fp-f-1). With those rows the band's line takes 200 um, whose longest step leaves 130 um. With
# the rows cut (release 1.1) no site lies under R1, and the band keeps 250 um.
if {![info exists ::env(BAND_ROWS)] || $::env(BAND_ROWS) ni {cut kept}} {
  error "spares.tcl: BAND_ROWS is not cut or kept"
}
set band_pitch [expr {($::env(BAND_ROWS) eq "kept" ? 200.0 : 250.0) * $dbu}]
set slot_band [expr {200.0 * $dbu}]
set halo [expr {10.0 * $dbu}]
set least_rows [expr {14.0 * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Macro columns, each with its macros from south to north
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
  set last [lindex $columns end]
  if {[llength $last] && $x0 < [lindex $last 1]} {
    lset columns end 1 [expr {max([lindex $last 1], $x1)}]
    lset columns end 2 [concat [lindex $last 2] [list [list $y0 $y1]]]
  } else {
    lappend columns [list $x0 $x1 [list [list $y0 $y1]]]
  }
}
if {[llength $columns] == 0} {
  error "spares.tcl: no macro columns"
}

# Vertical centre lines: the west strip, the gaps between columns and the east strip
set lines {}
set edges [list [$core xMin]]
foreach column $columns {
  lappend edges [lindex $column 0] [lindex $column 1]
}
lappend edges [$core xMax]
set middles {}
foreach {left right} $edges {
  set middle [expr {($left + $right) / 2}]
  lappend middles $middle
  lappend lines [list $middle [$core yMin] $middle [$core yMax] $pitch]
}

# Horizontal centre lines of the channels in each column, from one vertical line to the next.
# The slots without a macro in row R1 are too tall for one line, so they get several bands.
foreach column $columns left [lrange $middles 0 end-1] right [lrange $middles 1 end] {
  set bottom [$core yMin]
  set spans [lsort -integer -index 0 [lindex $column 2]]
  lappend spans [list [$core yMax] [$core yMax]]
  foreach span $spans {
    lassign $span y0 y1
    set height [expr {$y0 - $bottom}]

    # A channel with less than a row of 14 um outside the halos holds no cells, such as the
    # strip below a macro that stands on the core's edge
    set halos [expr {($bottom != [$core yMin]) + ($y0 != [$core yMax])}]
    if {$bottom == [$core yMin] && $y0 != [$core yMax]} {
      # The south band of the banded floorplan: three rows below the halos of row R1, with
      # its line in the middle of those rows
      set band_rows [expr {$y0 - $halo - $bottom}]
      if {$band_rows >= 3 * $row_height} {
        set y [expr {$bottom + $row_height * round(0.5 * $band_rows / $row_height - 0.5) + $row_height / 2}]
        lappend lines [list $left $y $right $y $band_pitch]
      }
      set bottom $y1
      continue
    }
    if {$height - $halos * $halo < $least_rows} {
      set bottom $y1
      continue
    }
    set bands [expr {max(1, int(ceil(double($height) / $slot_band)))}]
    for {set band 0} {$band < $bands} {incr band} {
      set y [expr {$bottom + round(($band + 0.5) * $height / $bands)}]
      lappend lines [list $left $y $right $y $pitch]
    }
    set bottom $y1
  }
}

# Groups at equal steps along each line; a group near one already placed, as at crossings, is dropped
set centres {}
foreach line $lines {
  lassign $line x0 y0 x1 y1 step_length
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step_length)))}]
  for {set step 0} {$step < $count} {incr step} {
    set share [expr {($step + 0.5) / $count}]
    set x [expr {round($x0 + $share * ($x1 - $x0))}]
    set y [expr {round($y0 + $share * ($y1 - $y0))}]
    set near 0
    foreach centre $centres {
      if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) < 0.3 * $pitch} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend centres [list $x $y]
    }
  }
}

# Groups nearest the register block and the estimator get a second fabric flop, for the
# synchronizer of a new status bit
proc centroid {prefix} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix [$inst getName]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    error "spares.tcl: no cells match $prefix"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set double_fabric {}
foreach prefix {u_registers.* u_estimator.*} {
  lassign [centroid $prefix] cx cy
  set ranked [lmap centre $centres { list [expr {hypot([lindex $centre 0] - $cx, [lindex $centre 1] - $cy)}] $centre }]
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 1] {
    lappend double_fabric [lindex $entry 1]
  }
}

# Cells of a group: role, master, and the pin list {pin net} where "low", "high", "scan",
# "sample" and "fabric" name the tie outputs, scan_en and the clock roots
set gates {
  nand  sky130_fd_sc_hd__nand2_2 {A low B low}
  nor   sky130_fd_sc_hd__nor2_2  {A low B low}
  and   sky130_fd_sc_hd__and2_2  {A low B low}
  or    sky130_fd_sc_hd__or2_2   {A low B low}
  xor   sky130_fd_sc_hd__xor2_1  {A low B low}
  inv   sky130_fd_sc_hd__inv_2   {A low}
  mux   sky130_fd_sc_hd__mux2_1  {A0 low A1 low S low}
}
set flop_pins {D low RESET_B high SCE scan SCD low CLK}
set clock_nets [dict create sample [[$block findBTerm clk_sample] getNet] fabric [[$block findBTerm hclk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]

set number 0
set created 0
foreach centre $centres {
  lassign $centre cx cy
  set group [format spare_%03d $number]
  incr number
  set cells {}
  lappend cells tie sky130_fd_sc_hd__conb_1 {}
  foreach {role master pins} $gates {
    lappend cells $role $master $pins
  }
  set fabric_flops [expr {$centre in $double_fabric ? 2 : 1}]
  foreach domain [list sample sample {*}[lrepeat $fabric_flops fabric]] index {0 1 0 1} {
    if {$domain ne ""} {
      lappend cells ${domain}_$index sky130_fd_sc_hd__sdfrtp_1 [concat $flop_pins $domain]
    }
  }

  # One row of cells centred on the group's place; detailed placement legalizes them
  set width 0
  foreach {role master pins} $cells {
    incr width [[$db findMaster $master] getWidth]
  }
  set x [expr {max([$core xMin], min([$core xMax] - $width, $cx - $width / 2))}]
  set y [expr {[$core yMin] + $row_height * round(double($cy - [$core yMin]) / $row_height)}]
  set low ""
  set high ""
  foreach {role master pins} $cells {
    set master [$db findMaster $master]
    set inst [odb::dbInst_create $block $master ${group}_$role]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    incr created
    if {$role eq "tie"} {
      set low [odb::dbNet_create $block ${group}_low]
      set high [odb::dbNet_create $block ${group}_high]
      [$inst findITerm LO] connect $low
      [$inst findITerm HI] connect $high
      $inst setDoNotTouch 1
      continue
    }
    foreach {pin source} $pins {
      switch $source {
        low { set net $low }
        high { set net $high }
        scan { set net $scan_enable }
        default { set net [dict get $clock_nets $source] }
      }
      [$inst findITerm $pin] connect $net
    }

    # Each flop gets an output net for the scan stitch to follow, and gates keep theirs open.
    # Gates are dont_touch, so that repair neither removes nor resizes them. Flops stay free,
    # because the clock tree builder stops at a dont_touch register.
    if {[regexp {^(sample|fabric)_} $role]} {
      [$inst findITerm Q] connect [odb::dbNet_create $block ${group}_${role}_q]
    } else {
      $inst setDoNotTouch 1
    }
  }
}
puts "spares: [llength $centres] groups, $created cells"
