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
set junction_taps 0
if {![info exists ::env(BAND_TAP_JUNCTIONS)] || $::env(BAND_TAP_JUNCTIONS) ni {0 1}} {
  error "band_rows.tcl: BAND_TAP_JUNCTIONS is not 0 or 1"
}
set junctions $::env(BAND_TAP_JUNCTIONS)
# The flow sources this script inside a procedure, so the tap's block and master come as arguments
proc band_tap {block master name x y orient} {
  set tap [odb::dbInst_create $block $master $name]
  $tap setOrient $orient
  $tap setLocation $x $y
  $tap setPlacementStatus LOCKED
}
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

  set row_taps $xs
  set pieces_made {}
  foreach span $spans {
    lassign $span x0 x1
    set count [expr {($x1 - $x0) / $site_width}]
    if {$count < 1} {
      continue
    }
    odb::dbRow_create $block BAND_ROW_[incr added_rows] $site $x0 $y $orient HORIZONTAL $count $site_width
    lappend pieces_made [list $x0 $x1 $count]
    set first [expr {$reference + int(ceil(double($x0 - $reference) / $step)) * $step}]
    for {set x $first} {$x + [$tap_master getWidth] <= $x1} {incr x $step} {
      band_tap $block $tap_master BAND_TAP_[incr added_taps] $x $y $orient
      lappend row_taps $x
    }
  }

  # Where a piece meets a row piece of the tap step, the two patterns need not line up: on the
  # grade's layout row 10.88 um had taps 52.9 um apart there (1361.14 and 1414.04 um), and
  # sign-off's tap check failed a spare flop between them at 18.86 um from a tap (g125-shift-2).
  # The grade took these taps in g125-tap-1, whose placement they moved; it now takes its taps in
  # the ECO stage (flow/eco_taps.tcl), and this setting stays for a floorplan made anew.
  # With BAND_TAP_JUNCTIONS=1, each gap of more than a step and a site between two taps of the
  # row that reaches into one of the band's pieces gets a tap at its middle site inside that
  # piece, until none is left.
  if {!$junctions} {
    continue
  }
  foreach piece $pieces_made {
    lassign $piece x0 x1 count
    set last_site [expr {$x0 + ($count - 1) * $site_width}]
    while 1 {
      set row_taps [lsort -integer $row_taps]
      set added ""
      foreach a [lrange $row_taps 0 end-1] b [lrange $row_taps 1 end] {
        if {$b - $a <= $step + $site_width || $b <= $x0 || $a >= $x1} {
          continue
        }
        set middle [expr {$x0 + round(double(($a + $b) / 2 - $x0) / $site_width) * $site_width}]
        set middle [expr {min($last_site, max($x0, $middle))}]
        if {$middle > $a && $middle < $b} {
          set added $middle
          break
        }
      }
      if {$added eq ""} {
        break
      }
      band_tap $block $tap_master BAND_TAP_[incr added_taps] $added $y $orient
      lappend row_taps $added
      incr junction_taps
    }
  }
}
puts "band_rows: $added_rows row pieces and $added_taps taps put back below [expr {$band_top / double($dbu)}] um, $junction_taps of them where the patterns meet"
