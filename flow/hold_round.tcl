# Repair on a routed database: the new buffers alone are legalized, and only their nets are routed
# again. The repair is a command such as repair_timing -hold. The placement check of
# flow/placement_check.tcl measures the legalization as a slew, hold or setup round.
proc repair_routed {drc_report repair} {
  set block [ord::get_db_block]
  set old_cells {}
  foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [$inst getPlacementStatus]
  }
  if {[lindex $repair 0] eq "repair_design"} {
    set kind slew
  } elseif {"-hold" in $repair} {
    set kind hold
  } else {
    set kind setup
  }
  eco_placement::begin_round $kind
  global_route -start_incremental
  {*}$repair

  # Only the new buffers move
  foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  eco_placement::end_round
  set touched {}
  foreach name [eco_placement::take_moved_nets] {
    dict set touched $name [$block findNet $name]
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name]} {
      $inst setPlacementStatus [dict get $old_cells $name]
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }

  # Nets whose pins changed lose their wires and are routed again
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "[lindex $repair 0]: [dict size $touched] nets routed again"
  # The grade holds the new wires to a length (ECO_ROUTE_LENGTH_FACTOR, tools/eco_route_limits.tcl)
  if {$::env(ECO_ROUTE_LENGTH_FACTOR) > 0} {
    eco_route_limits [dict values $touched]
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

  # Shorts that the router leaves stop the next extraction, so it runs again over what is left
  # while each pass still clears some, six times at most: on g125-final-5 two passes took 17 to 9
  # and 4, and on the second draw at 8 threads 67 to 57 and 26 (fp-g-7)
  set left [drc_count $drc_report]
  for {set pass 1} {$pass <= 6 && $left > 0} {incr pass} {
    puts "[lindex $repair 0]: $left router violations left, routing again"
    detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    set before $left
    set left [drc_count $drc_report]
    if {$left >= $before} {
      break
    }
  }
}

# Violations in a router report
proc drc_count {report} {
  if {![file exists $report]} {
    error "hold_round.tcl: no router report $report"
  }
  set channel [open $report]
  set count [regexp -all -line -nocase {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

proc repair_hold_routed {drc_report} {
  repair_routed $drc_report [list repair_timing -hold -hold_margin 0.03 -setup_margin 0]
}

# Nets of cells that the placement check moved to make room inside a repair that routes by itself:
# their wires go, and they are routed again on an incremental global route that their pins, taken
# off and put back, mark as changed
proc route_moved_nets {drc_report} {
  set block [ord::get_db_block]
  set names [eco_placement::take_moved_nets]
  if {![llength $names]} {
    return
  }
  global_route -start_incremental
  set gone 0
  foreach name $names {
    set net [$block findNet $name]
    # A later step of the same repair can remove a net whose cells were moved (g125-tap-1): its
    # cells' new nets are that step's, and its own incremental route took them
    if {$net eq "NULL"} {
      incr gone
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # The router takes a net again only once its pins change. A spare cell's pins are dont_touch
    # (g125 on 792ce38: its tie's net ran past a moved neighbour), so they are freed for the
    # reconnection alone.
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $kept
    }
  }
  puts "placement check: [expr {[llength $names] - $gone}] nets of moved neighbours routed again, $gone removed by the repair since"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}
