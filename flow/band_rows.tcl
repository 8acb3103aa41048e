# Rows and taps in the south band under row R1. The tap step drops every row piece of an area under
# about 14 um tall, and the band is three rows (8.16 um), so it leaves rows there only in the strips
# and gaps. The band's rows are put back between those pieces, with taps on the same pattern as
# the pieces beside them: the antenna stage and the repair need sites in front of R1's write faces.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Top of the band: the lowest macro's halo
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getHalo] halo
    set band_top [expr {min($band_top, [[$inst getBBox] yMin] - 10 * $dbu)}]
  }
}

# Row pieces and taps by row height, below the band's top
set pieces {}
set taps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $band_top} {
    dict lappend pieces [$box yMin] $row
  }
}
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    if {[dict exists $pieces $y]} {
      dict lappend taps $y $x
    }
  }
}

set added_rows 0
set added_taps 0
dict for {y rows} $pieces {
  set rows [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rows]
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set orient [[lindex $rows 0] getOrient]
  set xs [lsort -integer [dict get $taps $y]]
  set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set reference [lindex $xs 0]

  # Spans of the core at this height that no row covers
  set edge [$core xMin]
  set spans {}
  foreach row $rows {
    set box [$row getBBox]
    if {[$box xMin] > $edge} {
      lappend spans [list $edge [$box xMin]]
    }
    set edge [expr {max($edge, [$box xMax])}]
  }
  if {[$core xMax] > $edge} {
    lappend spans [list $edge [$core xMax]]
  }

  foreach span $spans {
    lassign $span x0 x1
    set count [expr {($x1 - $x0) / $site_width}]
    if {$count < 1} {
      continue
    }
    odb::dbRow_create $block BAND_ROW_[incr added_rows] $site $x0 $y $orient HORIZONTAL $count $site_width
    set first [expr {$reference + int(ceil(double($x0 - $reference) / $step)) * $step}]
    for {set x $first} {$x + [$tap_master getWidth] <= $x1} {incr x $step} {
      set tap [odb::dbInst_create $block $tap_master BAND_TAP_[incr added_taps]]
      $tap setOrient $orient
      $tap setLocation $x $y
      $tap setPlacementStatus LOCKED
    }
  }
}
puts "band_rows: $added_rows row pieces and $added_taps taps put back below [expr {$band_top / double($dbu)}] um"
