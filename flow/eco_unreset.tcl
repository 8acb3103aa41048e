# Flops taken out of reset on the routed database, on metal alone: each flop under the hierarchy
# ECO_UNRESET has its RESET_B moved from the reset tree to the high tie of the nearest spare group,
# and the two nets are routed again. A flop whose reset is held high never resets, which is the RTL
# of a flop without reset. The base's layout is release 1.2's and the grade's release 1.3's, whose
# enable synchronizer in the sample registers was reset with the sample domain (floorplan document,
# '125 MHz grade').
foreach name {ECO_OUT ECO_DIR ECO_UNRESET} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_unreset.tcl: $name is not set"
  }
}

read_db $::env(ECO_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# High ties of the spare groups
set ties {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_tie$} [$inst getName]]} {
    set high [[$inst findITerm HI] getNet]
    if {$high ne "NULL"} {
      lappend ties [list $high {*}[centre $inst]]
    }
  }
}
if {![llength $ties]} {
  error "eco_unreset.tcl: no spare group has a high tie"
}

# Flops of the hierarchy with a reset pin
set flops {}
foreach prefix $::env(ECO_UNRESET) {
  set found 0
  foreach inst [$block getInsts] {
    if {[string first "$prefix." [$inst getName]] == 0 && [$inst findITerm RESET_B] ne "NULL"} {
      lappend flops $inst
      incr found
    }
  }
  if {!$found} {
    error "eco_unreset.tcl: no flop with a reset under $prefix"
  }
}

global_route -start_incremental
set touched {}
foreach inst $flops {
  lassign [centre $inst] x y
  set best {}
  foreach tie $ties {
    lassign $tie net tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  lassign $best high distance
  set pin [$inst findITerm RESET_B]
  set old [$pin getNet]
  if {$old eq "NULL" || $old eq $high} {
    error "eco_unreset.tcl: [$inst getName]/RESET_B is on [expr {$old eq "NULL" ? "no net" : [$old getName]}]"
  }
  foreach net [list $old $high] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  $pin disconnect
  $pin connect $high
  lappend touched [$old getName] [$high getName]
  puts [format "eco unreset: %s/RESET_B from %s to %s, %.1f um from its tie" [$inst getName] [$old getName] \
    [$high getName] [expr {$distance / $dbu}]]
}
global_route -end_incremental

set report $::env(ECO_DIR)/unreset_drc.rpt
detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set channel [open $report]
set left [regexp -all -line -nocase {^\s*violation type} [read $channel]]
close $channel
if {$left > 0} {
  error "eco_unreset.tcl: $left router violations left"
}
puts "eco unreset: [llength $flops] flops out of reset, nets routed again: [lsort -unique $touched]"
write_db $::env(ECO_OUT)
