# Length limits on the nets that the ECO stage's own repairs route again, in laypnr's own command,
# for flow/hold_round.tcl. On g125-gap-2 the slew repair's new nets went round crowded channels and
# macro corners (2,555 um of wire for pins 258 um apart), and setup fell from -0.303 to -2.749 ns.
# Each net may take at most ECO_ROUTE_LENGTH_FACTOR times the half perimeter of its pins, plus 20
# um, and the routers route such nets first and make the others give way.
proc eco_route_limits {nets} {
  set factor $::env(ECO_ROUTE_LENGTH_FACTOR)
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set limited 0
  foreach net $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
      + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    set_net_routing -max_length [format %.1f [expr {$factor * $span + 20.0}]] [$net getName]
    incr limited
  }
  puts [format "eco route limits: %d nets held to %.1f times the half perimeter of their pins, plus 20 um" \
    $limited $factor]
}
