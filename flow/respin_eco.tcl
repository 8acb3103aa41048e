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

# A net that takes new logic at its driver may run through buffers or inverters that repair put
# after the driver; each net of the chain with the driver's sense carries the same value. The
# change takes the last such net before the chain fans out, so that the new gate drives the loads
# and takes its input from the chain's last driver, not from the first cell, which repair may have
# left at size 0 (the phase-reference enable's driver is an a21boi_0, whose slew passed 0.75 ns on
# 104 um of new wire in respin-eco-4).
proc chain_end {net} {
  set best $net
  set sense 0
  for {set step 0} {$step < 16} {incr step} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {__(buf|inv)_\d+$} $master -> family]} {
      break
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
    set sense [expr {$sense ^ ($family eq "inv")}]
    if {!$sense} {
      set best $net
    }
  }
  return $best
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  error "respin_eco.tcl: net [$net getName] has no driver"
}
set moved_rewires {}
foreach rewire $change_rewires {
  lassign $rewire name inst pin ref
  set base [[ord::get_db_block] findInst $inst]
  set start [[$base findITerm $pin] getNet]
  set end [chain_end $start]
  if {$end ne $start} {
    lassign [net_driver $end] end_inst end_pin
    puts "respin: [$start getName] taken at [$end getName] after the repair chain, driven by $end_inst ([[[[ord::get_db_block] findInst $end_inst] getMaster] getName])"
    set old [list raw $name $inst $pin]
    set new [list raw [$end getName] $end_inst $end_pin]
    set gates {}
    foreach gate $change_gates {
      lassign $gate id kind pins origin units
      set mapped {}
      foreach {p r} $pins {
        lappend mapped $p [expr {[lrange $r 0 end] eq $old ? $new : $r}]
      }
      lappend gates [list $id $kind $mapped $origin $units]
    }
    set change_gates $gates
    set rewire [list [$end getName] $end_inst $end_pin $ref]
  }
  lappend moved_rewires $rewire
}
set change_rewires $moved_rewires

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
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
set limits_before [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin]} {
    dict set limits_before $pin 1
  }
}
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
# Size of a base net's driver, 1 where it has none of its own
proc driver_size {ref} {
  if {[lindex $ref 0] eq "net"} {
    foreach iterm [[base_net {*}[lrange $ref 1 3]] getITerms] {
      if {[$iterm isOutputSignal] && [regexp {_(\d+)$} [[[$iterm getInst] getMaster] getName] -> size]} {
        return $size
      }
    }
  }
  return 1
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
  lassign $gate id kind pins origin units
  dict set nodes $id [dict create kind $kind pins $pins origin $origin fixed {} links {} role "gate" units $units]
}
foreach flop $change_flops {
  lassign $flop name domain pins units
  dict set nodes $name [dict create kind $domain pins $pins origin $name fixed {} links {} role "flop" units $units]
}
proc add_fixed {id place} {
  if {[llength $place] == 2} {
    dict with ::nodes $id { lappend fixed $place }
  }
}
proc add_link {a b} {
  dict with ::nodes $a { lappend links $b }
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
      gate - flop {
        add_link $id [lindex $ref 1]
        add_link [lindex $ref 1] $id
      }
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

# Each node goes to the nearest free spare of its kind, from the median in x and in y of its fixed
# pins and its linked nodes, which gives the shortest wires in Manhattan measure: a gate between
# two pins near the register block and one in the estimator sits at the register block, and only
# one wire is long. Nodes with the most fixed pins go first, and the medians are worked out again
# after each choice.
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
}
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
  return [list [median [lmap point $points { lindex $point 0 }]] [median [lmap point $points { lindex $point 1 }]] \
    [llength $points]]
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
# Long connections get repeaters: a chain of free spare gates that the shortest-path search below
# finds with the least estimated delay. At the slow corner a size-2 inverter took about 0.3 ns
# plus 1.2 ps for each um of wire it drives, the NAND or NOR with joined inputs a little more, and
# the size-2 AND or OR, which are two stages, about 0.6 ns plus as much for the wire. No hop is
# longer than its driver's reach below (300 um for a size-2 inverter, 140 um for a NOR, which
# rises slowly, 170 um for the size-1 flops), and the first is at most 150 um from a cell of the
# base, whose net may already be near its limit. A base net whose driver has size 1 gets no more
# new wire than that in all its branches together, since the base of 792ce38 gave an inv_1 two
# branches of 81 and 100 um and its net reached 0.88 ns against the 0.75 ns limit. From size 2 up,
# each branch may reach as far as from a size-2 spare inverter.
# Base cells too weak for that (the change's generator leaves their outputs alone) are not tapped.
# The chain does not invert. The size-1 mux and XOR are left out.
set reach 300.0
set base_reach 150.0
set base_wire [dict create]
# Longest wire each spare kind drives: the load that keeps its slow-corner rise under 0.7 ns at
# an input slew of 0.3 ns (Liberty: inv_2 0.097 pF, nand2_2 0.086, and2_2 0.087, or2_2 0.088,
# nor2_2 0.039, the size-1 flops 0.047 to 0.053), over 0.25 fF a um of routed wire, which
# respin-eco-4 measured on a nor2_2 that reached 0.79 ns on 166 um.
set drive_reach {inv 300.0 nand2 300.0 nor2 140.0 and2 300.0 or2 300.0 flop 170.0}
set buffer_pins {inv {A} nand2 {A B} nor2 {A B} and2 {A B} or2 {A B}}
set stage_delay {inv {0.3 0.0012} nand2 {0.35 0.0014} nor2 {0.4 0.0018} and2 {0.6 0.0012} or2 {0.65 0.0012}}
set inverting {inv nand2 nor2}
set repeaters 0
proc point_of {ref} {
  if {[lindex $ref 0] in {gate flop}} {
    return [dict get $::places [lindex $ref 1]]
  }
  return [source_place $ref]
}
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc stage {kind hop} {
  lassign [dict get $::stage_delay $kind] fixed slope
  return [expr {$fixed + $slope * $hop}]
}
proc repeat {ref target label units} {
  set source [point_of $ref]
  set length [manhattan $source $target]
  switch [lindex $ref 0] {
    gate { set first [dict get $::drive_reach [dict get $::nodes [lindex $ref 1] kind]] }
    flop { set first [dict get $::drive_reach flop] }
    raw {
      # The driver moved to a net of its own, which the new wire alone loads: its size sets the
      # reach (size 1 as a base net's branch, size 2 and up as a size-2 spare inverter)
      set master [[[ord::get_db_block] findInst [lindex $ref 2]] getMaster]
      regexp {_(\d+)$} [$master getName] -> size
      set first [expr {$size >= 2 ? [dict get $::drive_reach inv] : $::base_reach}]
    }
    default {
      set used 0.0
      if {[dict exists $::base_wire $ref]} {
        set used [dict get $::base_wire $ref]
      }
      set first [expr {[driver_size $ref] >= 2 ? [dict get $::drive_reach inv] : $::base_reach - $used}]
    }
  }
  set shared [expr {[lindex $ref 0] ni {gate flop raw} && [driver_size $ref] < 2}]
  if {$length <= $first} {
    if {$shared} {
      dict set ::base_wire $ref [expr {$used + $length}]
    }
    return $ref
  }

  # Candidates in the box around both ends, one of each kind in a group
  set x0 [expr {min([lindex $source 0], [lindex $target 0]) - $::reach}]
  set x1 [expr {max([lindex $source 0], [lindex $target 0]) + $::reach}]
  set y0 [expr {min([lindex $source 1], [lindex $target 1]) - $::reach}]
  set y1 [expr {max([lindex $source 1], [lindex $target 1]) + $::reach}]
  set cells {}
  set seen {}
  foreach cell $::pool {
    lassign $cell kind group inst x y
    if {![dict exists $::buffer_pins $kind] || [$inst getName] in $::taken || "$group $kind" in $seen} {
      continue
    }
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    lappend seen "$group $kind"
    lappend cells [list $kind $group $inst $x $y]
  }

  # Shortest path over (cell, parity); the source is state -1
  set count [llength $cells]
  set cost [dict create]
  set before [dict create]
  set done [dict create]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] kind group inst x y
    set hop [manhattan $source [list $x $y]]
    if {$hop <= $first} {
      set parity [expr {$kind in $::inverting}]
      dict set cost "$index $parity" 0.0
      dict set before "$index $parity" -1
    }
  }
  set best {}
  while {1} {
    set state {}
    dict for {key value} $cost {
      if {![dict exists $done $key] && (![llength $state] || $value < [lindex $state 1])} {
        set state [list $key $value]
      }
    }
    if {![llength $state]} {
      break
    }
    lassign $state key value
    dict set done $key 1
    lassign $key index parity
    lassign [lindex $cells $index] kind group inst x y
    set here [list $x $y]
    if {[llength $best] && $value >= [lindex $best 1]} {
      break
    }
    set last [manhattan $here $target]
    set limit [dict get $::drive_reach $kind]
    if {$parity == 0 && $last <= $limit} {
      set total [expr {$value + [stage $kind $last]}]
      if {![llength $best] || $total < [lindex $best 1]} {
        set best [list $key $total]
      }
    }
    for {set next 0} {$next < $count} {incr next} {
      lassign [lindex $cells $next] next_kind next_group next_inst nx ny
      if {$next == $index} {
        continue
      }
      set hop [manhattan $here [list $nx $ny]]
      if {$hop > $limit} {
        continue
      }
      set next_key "$next [expr {$parity ^ ($next_kind in $::inverting)}]"
      set total [expr {$value + [stage $kind $hop]}]
      if {![dict exists $done $next_key] && (![dict exists $cost $next_key] || $total < [dict get $cost $next_key])} {
        dict set cost $next_key $total
        dict set before $next_key $key
      }
    }
  }
  if {![llength $best]} {
    error "respin_eco.tcl: no chain of free spares repeats $label over [format %.0f $length] um, its first hop at most [format %.0f $first] um"
  }

  # The chain from the source, then its cells wired in order
  set chain {}
  for {set key [lindex $best 0]} {$key ne "-1"} {set key [dict get $before $key]} {
    set chain [linsert $chain 0 [lindex $key 0]]
  }
  if {$shared} {
    lassign [lindex $cells [lindex $chain 0]] kind group inst x y
    dict set ::base_wire $ref [expr {$used + [manhattan $source [list $x $y]]}]
  }
  set current $ref
  set here $source
  set step 0
  foreach index $chain {
    lassign [lindex $cells $index] kind group inst x y
    incr step
    set id r$::repeaters
    incr ::repeaters
    set pins {}
    foreach pin [dict get $::buffer_pins $kind] {
      lappend pins $pin $current
    }
    dict set ::nodes $id [dict create kind $kind pins $pins origin "repeater on $label" fixed {} links {} role gate \
      units $units]
    dict set ::chosen $id $inst
    dict set ::places $id [list $x $y]
    lappend ::taken [$inst getName]
    lappend ::choice_lines [format "%-5s %-6s %-26s %-9s %7.1f %7.1f %7.1f  repeater %d of %d on %s (%.0f um), %.0f um from the last; chain estimate %.2f ns" \
      $id $kind [$inst getName] $group $x $y [manhattan [list $x $y] $target] $step [llength $chain] $label $length \
      [manhattan $here [list $x $y]] [lindex $best 1]]
    set current [list gate $id]
    set here [list $x $y]
  }
  return $current
}
foreach id [dict keys $nodes] {
  set pins {}
  foreach {pin ref} [dict get $nodes $id pins] {
    if {[lindex $ref 0] ne "tie"} {
      set ref [repeat $ref [dict get $places $id] "$id/$pin" [dict get $nodes $id units]]
    }
    lappend pins $pin $ref
  }
  dict set nodes $id pins $pins
}
set sinks_repeated {}
foreach sink $change_sinks {
  lassign $sink inst pin ref
  if {[lindex $ref 0] in {gate flop}} {
    set ref [repeat $ref [centre [$block findInst $inst]] "$inst/$pin" [dict get $nodes [lindex $ref 1] units]]
  }
  lappend sinks_repeated [list $inst $pin $ref]
}
set change_sinks $sinks_repeated
puts "respin: $repeaters repeaters on long connections"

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
  dict set sink_nets [list $inst $pin] [$iterm getNet]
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

set cell_faults [llength $faults]

# Every rewired net with a driver and a load has its wires again
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend faults "$name has no wires after routing"
  }
}

# Timing of the new wiring
extract after
lassign [measure after] setup_after hold_after slews_after

# Pins over their slew or load limit on the nets that the change wired, which the base had not
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> inst pin]} {
    continue
  }
  set found [$block findInst $inst]
  if {$found eq "NULL" || [$found findITerm $pin] eq "NULL"} {
    continue
  }
  set net [[$found findITerm $pin] getNet]
  if {$net ne "NULL" && [dict exists $touched [$net getName]] && ![dict exists $limits_before "$inst/$pin"]} {
    lappend faults "[string trim $line]"
  }
}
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

# Spare cells the respin uses, and their count by the unit whose registers they serve
set used [open $eco_dir/spares_used.txt w]
puts $used "# Spare cells wired by the respin: instance, kind, node of the change, units served, origin"
set per_unit [dict create]
dict for {id inst} $chosen {
  set units [dict get $nodes $id units]
  puts $used [format "%-26s %-6s %-5s %-36s %s" [$inst getName] [dict get $nodes $id kind] $id $units [dict get $nodes $id origin]]
  foreach unit $units {
    dict incr per_unit "$unit [expr {[dict get $nodes $id role] eq "flop" ? "flops" : "gates"}]"
  }
}
dict for {key count} $per_unit {
  puts $used "# $key: $count"
  puts "respin: spare [lindex $key 1] serving [lindex $key 0]: $count"
  if {[lindex $key 1] eq "gates" && $count >= 30} {
    lappend faults "$count spare gates serve [lindex $key 0], not under 30"
  }
}
close $used

set drc [expr {[file exists $drc_report] ? [regexp -all -line -nocase {^\s*violation type} [read [open $drc_report]]] : 0}]
puts [format "respin: %d cells moved, resized, added or removed; %d router violations; %d antenna nets (base %d)" \
  $cell_faults $drc $antennas $antennas_before]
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
