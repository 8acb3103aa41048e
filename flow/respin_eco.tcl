# Respin on the base's final database: the change on spare cells, wired and routed on metal only
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform $::env(FLOW_HOME)/platforms/sky130hd
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [glob $::env(PROJECT_ROOT)/build/lib/sky130_sram_*.lib] {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $platform/rcx_patterns.rules
set_routing_layers -signal met1-met4 -clock met3-met4
set eco_dir $::env(ECO_DIR)
source $::env(ECO_CHANGE)

# Every cell's master, place and orientation, to prove afterwards that none moved or came in
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}
set cells_before [snapshot]

proc worst {delay scene} {
  set ends [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "respin_eco.tcl: no $delay paths at $scene"
  }
  return [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
}
proc measure {label} {
  set setup [worst max slow]
  set hold [worst min fast]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set electrical [regexp -all -line {VIOLATED} $text]
  puts [format "respin %s: setup WNS %.3f ns, hold WNS %.3f ns, %d slew or capacitance misses" \
    $label $setup $hold $electrical]
  return [list $setup $hold $electrical]
}
proc extract {name} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::eco_dir/$name.spef
  read_spef $::eco_dir/$name.spef
}
extract before
lassign [measure before] setup_before hold_before slews_before
set antennas_before [check_antennas]

# Spare pool: free gates keep every input on their group's low tie and leave the output open;
# free flops keep D on it
set spare_kinds {nand nand2 nor nor2 and and2 or or2 xor xor2 inv inv mux mux2}
set pool {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_([a-z]+)(_[01])?$} [$inst getName] -> group role index]} {
    continue
  }
  set low [$block findNet ${group}_low]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[dict exists $spare_kinds $role]} {
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
        set free 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    set kind [dict get $spare_kinds $role]
  } elseif {$role in {sample fabric}} {
    set free [expr {[[$inst findITerm D] getNet] eq $low}]
    set kind $role
  } else {
    continue
  }
  if {$free} {
    lappend pool [list $kind $group $inst $x $y]
  }
}
puts "respin: [llength $pool] free spare cells"

# Places of what the change connects to
proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc base_net {name inst pin} {
  set block [ord::get_db_block]
  if {$inst eq "PORT"} {
    set bterm [$block findBTerm $pin]
    if {$bterm ne "NULL"} {
      return [$bterm getNet]
    }
  } else {
    set found [$block findInst $inst]
    if {$found ne "NULL" && [$found findITerm $pin] ne "NULL" && [[$found findITerm $pin] getNet] ne "NULL"} {
      return [[$found findITerm $pin] getNet]
    }
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "respin_eco.tcl: neither $inst/$pin nor the net $name is in the base"
  }
  return $net
}
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  error "respin_eco.tcl: net [$net getName] has no driver"
}
proc loads_place {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Nodes of the change: gates and flops, each with the places of its fixed pins and its links to
# other nodes
set nodes {}
foreach gate $change_gates {
  lassign $gate id kind pins origin
  dict set nodes $id [dict create kind $kind pins $pins origin $origin fixed {} links {} role "gate"]
}
foreach flop $change_flops {
  lassign $flop name domain pins
  dict set nodes $name [dict create kind $domain pins $pins origin $name fixed {} links {} role "flop"]
}
proc add_fixed {id place} {
  if {[llength $place] == 2} {
    dict with ::nodes $id { lappend fixed $place }
  }
}
proc add_link {a b} {
  dict with ::nodes $a { lappend links $b }
  dict with ::nodes $b { lappend links $a }
}
proc source_place {ref} {
  switch [lindex $ref 0] {
    net - raw { return [driver_place [base_net {*}[lrange $ref 1 3]]] }
    sink { return [centre [[ord::get_db_block] findInst [lindex $ref 1]]] }
    default { return {} }
  }
}
dict for {id node} $nodes {
  foreach {pin ref} [dict get $node pins] {
    switch [lindex $ref 0] {
      gate - flop { add_link $id [lindex $ref 1] }
      tie { }
      default { add_fixed $id [source_place $ref] }
    }
  }
}
foreach rewire $change_rewires {
  lassign $rewire name inst pin ref
  set net [base_net $name $inst $pin]
  add_fixed [lindex $ref 1] [driver_place $net]
  add_fixed [lindex $ref 1] [loads_place $net]
}
foreach sink $change_sinks {
  lassign $sink inst pin ref
  if {[lindex $ref 0] in {gate flop}} {
    add_fixed [lindex $ref 1] [centre [$block findInst $inst]]
  }
}

# Each node goes to the nearest free spare of its kind, from the centroid of its fixed pins and
# of its linked nodes. Nodes with the most fixed pins go first, and the centroids are worked out
# again after each choice.
proc anchor {id places} {
  set points [dict get $::nodes $id fixed]
  foreach link [dict get $::nodes $id links] {
    if {[dict exists $places $link]} {
      lappend points [dict get $places $link]
    }
  }
  if {![llength $points]} {
    return {}
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}] [llength $points]]
}
set chosen [dict create]
set places [dict create]
set order [lsort -command {apply {{a b} {
  expr {[llength [dict get $::nodes $b fixed]] - [llength [dict get $::nodes $a fixed]]}
}}} [dict keys $nodes]]
set open $order
set taken {}
set choice_lines {}
while {[llength $open]} {
  # Estimates for the open nodes from the chosen ones and from each other
  set estimate $places
  for {set round 0} {$round < 20} {incr round} {
    foreach id $open {
      set point [anchor $id $estimate]
      if {[llength $point]} {
        dict set estimate $id [lrange $point 0 1]
      }
    }
  }
  set id [lindex $open 0]
  set open [lrange $open 1 end]
  set point [anchor $id $estimate]
  if {![llength $point]} {
    error "respin_eco.tcl: $id has no place to start from"
  }
  lassign $point ax ay count
  set kind [dict get $nodes $id kind]
  set ranked {}
  foreach cell $pool {
    lassign $cell cell_kind group inst x y
    if {$cell_kind ne $kind || [$inst getName] in $taken} {
      continue
    }
    lappend ranked [list [expr {hypot($x - $ax, $y - $ay)}] $group $inst $x $y]
  }
  if {![llength $ranked]} {
    error "respin_eco.tcl: no free spare $kind left for $id"
  }
  set ranked [lsort -real -index 0 $ranked]
  lassign [lindex $ranked 0] distance group inst x y
  set next [expr {[llength $ranked] > 1 ? [format "%s at %.1f um" [lindex $ranked 1 1] [lindex $ranked 1 0]] : "none"}]
  lappend taken [$inst getName]
  dict set chosen $id $inst
  dict set places $id [list $x $y]
  lappend choice_lines [format "%-5s %-6s %-26s %-9s %7.1f %7.1f %7.1f  %d points at (%.1f, %.1f); next free %s" \
    $id $kind [$inst getName] $group $x $y $distance $count $ax $ay $next]
}
set report [open $eco_dir/spare_choice.txt w]
puts $report "# Spare cell of each new gate and flop: the nearest free one of its kind to the centroid of the"
puts $report "# pins and chosen neighbours it connects to; the next nearest is given for comparison"
puts $report [format "%-5s %-6s %-26s %-9s %7s %7s %7s  %s" node kind spare group x_um y_um dist_um why]
foreach line $choice_lines {
  puts $report $line
}
close $report
puts "respin: spare choices"
foreach line $choice_lines {
  puts "  $line"
}

# Wiring on the routed database. Nets whose pins change lose their wires and are routed again;
# the rest keep theirs.
global_route -start_incremental
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "respin_eco.tcl: [$inst getName] has no output"
}

# The old nets at the register inputs that get a new source
set sink_nets [dict create]
foreach sink $change_sinks {
  lassign $sink inst pin ref
  set iterm [[$block findInst $inst] findITerm $pin]
  dict set sink_nets "$inst $pin" [$iterm getNet]
}

# Nets that take new logic at their driver: the driver moves to a net of its own
set raw_nets [dict create]
set driven_nets [dict create]
foreach rewire $change_rewires {
  lassign $rewire name inst pin ref
  set net [base_net $name $inst $pin]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "respin_eco.tcl: $name has no driver to move"
  }
  set raw [odb::dbNet_create $block eco_raw_[llength [dict keys $raw_nets]]]
  $driver disconnect
  $driver connect $raw
  dict set raw_nets $name $raw
  touch $net
  touch $raw
  dict set driven_nets [lindex $ref 1] $net
}

# Outputs of the chosen spares: onto the rewired net, or a new net. Spare gates are dont_touch,
# which guards them against repair, so the guard is lifted while they are wired.
set guarded {}
dict for {id inst} $chosen {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend guarded $inst
  }
}
set node_nets [dict create]
dict for {id inst} $chosen {
  if {[dict get $nodes $id role] eq "flop"} {
    dict set node_nets $id [[$inst findITerm Q] getNet]
    continue
  }
  if {[dict exists $driven_nets $id]} {
    set net [dict get $driven_nets $id]
  } else {
    set net [odb::dbNet_create $block eco_$id]
  }
  [output_of $inst] connect $net
  dict set node_nets $id $net
  touch $net
}
proc resolve {ref inst} {
  set group [regsub {_[a-z]+(_[01])?$} [$inst getName] ""]
  switch [lindex $ref 0] {
    net { return [base_net {*}[lrange $ref 1 3]] }
    raw { return [dict get $::raw_nets [lindex $ref 1]] }
    gate - flop { return [dict get $::node_nets [lindex $ref 1]] }
    sink { return [dict get $::sink_nets [lrange $ref 1 2]] }
    tie { return [[ord::get_db_block] findNet ${group}_[lindex $ref 1]] }
  }
  error "respin_eco.tcl: unknown reference $ref"
}

# Inputs of the chosen spares leave their ties
dict for {id inst} $chosen {
  foreach {pin ref} [dict get $nodes $id pins] {
    set iterm [$inst findITerm $pin]
    set net [resolve $ref $inst]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
}

# Register inputs move to their new source
foreach sink $change_sinks {
  lassign $sink inst pin ref
  set iterm [[$block findInst $inst] findITerm $pin]
  set net [resolve $ref [$block findInst $inst]]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

foreach inst $guarded {
  $inst setDoNotTouch 1
}

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "respin: [dict size $touched] nets rewired"
global_route -end_incremental
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}
set drc_report $eco_dir/respin_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# Antennas on the new wires are mended with metal bridges alone, since no diode may be added
set antennas [check_antennas]
for {set round 1} {$round <= 2 && $antennas > 0} {incr round} {
  repair_antennas -jumper_only
  detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
  set antennas [check_antennas]
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# The layout below li1 must not change: every cell keeps its master, place and orientation
set cells_after [snapshot]
set faults {}
dict for {name record} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend faults "$name removed"
  } elseif {[dict get $cells_after $name] ne $record} {
    lappend faults "$name changed from {$record} to {[dict get $cells_after $name]}"
  }
}
if {[dict size $cells_after] != [dict size $cells_before]} {
  lappend faults "[expr {[dict size $cells_after] - [dict size $cells_before]}] cells added"
}

# Every rewired net with a driver and a load has its wires again
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend faults "$name has no wires after routing"
  }
}

# Timing of the new wiring
extract after
lassign [measure after] setup_after hold_after slews_after
set report [open $eco_dir/respin_timing.txt w]
puts $report "# Worst paths through each new gate and flop output"
dict for {id net} $node_nets {
  set inst [dict get $chosen $id]
  set pin [[[output_of $inst] getMTerm] getName]
  set through [get_pins [$inst getName]/$pin]
  foreach {delay scene} {max slow min fast} {
    set paths [find_timing_paths -through $through -path_delay $delay -scene $scene -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "unconstrained"}]
    puts $report [format "%-5s %-26s %-4s %s" $id [$inst getName] $delay $slack]
    if {[string is double $slack] && $slack < 0} {
      lappend faults "$id misses $delay timing by $slack ns"
    }
  }
}
close $report
puts [exec cat $eco_dir/respin_timing.txt]

# Spare cells the respin uses
set used [open $eco_dir/spares_used.txt w]
puts $used "# Spare cells wired by the respin: instance, kind, node of the change, and its source gate"
dict for {id inst} $chosen {
  puts $used [format "%-26s %-6s %-5s %s" [$inst getName] [dict get $nodes $id kind] $id [dict get $nodes $id origin]]
}
close $used

set drc [expr {[file exists $drc_report] ? [regexp -all -line -nocase {^\s*violation type} [read [open $drc_report]]] : 0}]
puts [format "respin: %d cells moved, resized, added or removed; %d router violations; %d antenna nets (base %d)" \
  [llength [lsearch -all -not $faults {*timing*}]] $drc $antennas $antennas_before]
puts [format "respin: setup WNS %.3f -> %.3f ns, hold WNS %.3f -> %.3f ns, slew or capacitance misses %d -> %d" \
  $setup_before $setup_after $hold_before $hold_after $slews_before $slews_after]
if {$drc > 0} {
  lappend faults "$drc router violations"
}
if {$antennas > $antennas_before} {
  lappend faults "antenna nets from $antennas_before to $antennas"
}
if {$setup_after < min($setup_before, 0) - 0.005 || $hold_after < min($hold_before, 0) - 0.005} {
  lappend faults "worst slack worse than the base's"
}
write_db $::env(ECO_OUT)
foreach fault [lrange $faults 0 19] {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  error "respin_eco.tcl: [llength $faults] faults"
}
puts "respin: PASS"
