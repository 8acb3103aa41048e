# Clock structure: entry cells, trunks along the channels and gaps, taps, the tree builder below
source $::env(FLOW_DIR)/tie_padding.tcl

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set core [$::block getCoreArea]
set ::core_box [list [expr {[$core xMin] / double($::dbu)}] [expr {[$core yMin] / double($::dbu)}] \
  [expr {[$core xMax] / double($::dbu)}] [expr {[$core yMax] / double($::dbu)}]]

# Cells. The trunk is built of inverters, which at the slow corner take about half the time of a
# buffer for the same load; each tap restores the polarity with an inverter or a buffer.
set ::trunk_cell sky130_fd_sc_hd__clkinv_16
set ::root_cell sky130_fd_sc_hd__clkbuf_16
set ::tap_buffer sky130_fd_sc_hd__clkbuf_16
set ::tap_inverter sky130_fd_sc_hd__clkinv_16
# Trunk cells stand at most this far apart along a lane, and tap points about this far apart, in um
set ::trunk_step 650.0
set ::tap_spacing 400.0
# Sinks at most under one tap, and the skew limit of the trees below the taps, in ns. Under about
# 0.38 ns the tree builder pads every branch of a large tree to keep that much in hand.
set ::tap_sinks 120
set ::tap_skew 0.4

# Lanes: centre lines of the free spans between the macro columns and rows, core edges included
proc lanes {spans low high} {
  set spans [lsort -real -index 0 $spans]
  set merged {}
  foreach span $spans {
    lassign $span a b
    if {[llength $merged] && $a <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
    } else {
      lappend merged [list $a $b]
    }
  }
  set centres {}
  set edge $low
  foreach span $merged {
    lassign $span a b
    if {$a - $edge > 10.0} {
      lappend centres [expr {($edge + $a) / 2.0}]
    }
    set edge $b
  }
  if {$high - $edge > 10.0} {
    lappend centres [expr {($edge + $high) / 2.0}]
  }
  return $centres
}

set x_spans {}
set y_spans {}
foreach inst [$::block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  # Halos count as taken
  set x0 [expr {[$box xMin] / double($::dbu) - 10.0}]
  set x1 [expr {[$box xMax] / double($::dbu) + 10.0}]
  set y0 [expr {[$box yMin] / double($::dbu) - 10.0}]
  set y1 [expr {[$box yMax] / double($::dbu) + 10.0}]
  lappend x_spans [list $x0 $x1]
  lappend y_spans [list $y0 $y1]
}
lassign $::core_box core_x0 core_y0 core_x1 core_y1
set ::x_lanes [lanes $x_spans $core_x0 $core_x1]
set ::y_lanes [lanes $y_spans $core_y0 $core_y1]
set x_text [join [lmap x $::x_lanes {format %.1f $x}] {, }]
set y_text [join [lmap y $::y_lanes {format %.1f $y}] {, }]
puts "clock_tree: lanes at x = $x_text and y = $y_text"

proc nearest {values value} {
  set best [lindex $values 0]
  foreach candidate $values {
    if {abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  return $best
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc port_xy {name} {
  set box [[$::block findBTerm $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  return [list $x $y]
}

proc inside_core {x y} {
  lassign $::core_box x0 y0 x1 y1
  return [list [expr {min(max($x, $x0 + 2.0), $x1 - 8.0)}] [expr {min(max($y, $y0 + 2.0), $y1 - 4.0)}]]
}

# Points along a path of straight runs, evenly spaced at most trunk_step apart, its start included
proc path_points {corners} {
  set runs {}
  set total 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend runs [list $x0 $y0 $x1 $y1 $length]
    set total [expr {$total + $length}]
  }
  set count [expr {max(1, int(ceil($total / $::trunk_step)))}]
  set points [list [lindex $corners 0]]
  for {set i 1} {$i <= $count} {incr i} {
    set distance [expr {$total * $i / $count}]
    foreach run $runs {
      lassign $run x0 y0 x1 y1 length
      if {$distance <= $length + 1e-6} {
        set share [expr {$length > 0 ? $distance / $length : 1.0}]
        lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        break
      }
      set distance [expr {$distance - $length}]
    }
  }
  return $points
}

# A chain of trunk cells on a net, from its driver along the points; the last one drives the
# net's loads. Returns the net behind the last cell.
proc lay_trunk {net points prefix} {
  set index 0
  set odd [expr {[llength $points] % 2}]
  foreach point $points {
    # An odd chain starts with a buffer, so that the clock arrives at the hub upright
    set cell [expr {$odd && $index == 0 ? $::root_cell : $::trunk_cell}]
    set buffer [new_cell [loads $net] $cell $point ${prefix}_$index]
    set net [[output_of $buffer] getNet]
    lappend ::trunk_cells $buffer
    incr index
  }
  return $net
}

# Crossing of the lanes nearest a point
proc hub_near {x y} {
  return [list [nearest $::x_lanes $x] [nearest $::y_lanes $y]]
}

# Clock sinks of a net: every input pin
proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {![$iterm isOutputSignal]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc is_clock_gate {inst} {
  return [string match *lclkp* [[$inst getMaster] getName]]
}

proc gate_output {inst} {
  return [[$inst findITerm GCLK] getNet]
}

# Tap points: the lane crossings, and points along each lane between them
proc tap_points {} {
  set points {}
  foreach x $::x_lanes {
    foreach y $::y_lanes {
      lappend points [list $x $y]
    }
  }
  foreach y $::y_lanes {
    foreach x0 [lrange $::x_lanes 0 end-1] x1 [lrange $::x_lanes 1 end] {
      set parts [expr {max(1, int(round(($x1 - $x0) / $::tap_spacing)))}]
      for {set i 1} {$i < $parts} {incr i} {
        lappend points [list [expr {$x0 + ($x1 - $x0) * $i / double($parts)}] $y]
      }
    }
  }
  foreach x $::x_lanes {
    foreach y0 [lrange $::y_lanes 0 end-1] y1 [lrange $::y_lanes 1 end] {
      set parts [expr {max(1, int(round(($y1 - $y0) / $::tap_spacing)))}]
      for {set i 1} {$i < $parts} {incr i} {
        lappend points [list $x [expr {$y0 + ($y1 - $y0) * $i / double($parts)}]]
      }
    }
  }
  return $points
}
set ::tap_points [tap_points]

proc nearest_point {points x y} {
  set best ""
  set best_distance 1e12
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Neighbour of a lane value, one step towards a target value on the same lanes
proc towards {lanes value target} {
  set index [lsearch -real -exact $lanes $value]
  if {$value < $target} {
    return [lindex $lanes [expr {$index + 1}]]
  }
  return [lindex $lanes [expr {$index - 1}]]
}

# Lane value on either side of a point between lanes, the one nearer the target
proc lane_towards {lanes value target} {
  set below [lindex $lanes 0]
  set above [lindex $lanes end]
  foreach lane $lanes {
    if {$lane <= $value} {
      set below $lane
    }
  }
  foreach lane [lreverse $lanes] {
    if {$lane >= $value} {
      set above $lane
    }
  }
  return [expr {abs($below - $target) <= abs($above - $target) ? $below : $above}]
}

# Stop of the fishbone that feeds a tap point: the lane crossing on its way to the hub
proc feeding_stop {point hub} {
  lassign $point x y
  lassign $hub hx hy
  set on_x [expr {[lsearch -real -exact $::x_lanes $x] >= 0}]
  set on_y [expr {[lsearch -real -exact $::y_lanes $y] >= 0}]
  if {$on_x && $on_y} {
    return $point
  }
  if {$on_x} {
    return [list $x [lane_towards $::y_lanes $y $hy]]
  }
  return [list [lane_towards $::x_lanes $x $hx] $y]
}

# Parent of a stop: ribs run along the vertical lanes to the hub's row, the spine along it to the hub
proc parent_stop {stop hub} {
  lassign $stop x y
  lassign $hub hx hy
  if {$y != $hy} {
    return [list $x [towards $::y_lanes $y $hy]]
  }
  if {$x != $hx} {
    return [list [towards $::x_lanes $x $hx] $y]
  }
  return ""
}

# A new buffer or inverter at a point, between the net of the given pins and those pins
proc new_cell {pins cell point name} {
  set master [[ord::get_db] findMaster $cell]
  set source [[lindex $pins 0] getNet]
  set inst [odb::dbInst_create $::block $master $name]
  lassign $point x y
  $inst setLocation [expr {round($x * $::dbu) - [$master getWidth] / 2}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [$inst findITerm A] connect $source
  [output_of $inst] connect $net
  return $inst
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

set ::trunk_cells {}
set ::tap_cells {}

# Slices of a tap's sinks, each as {place pins}: one slice at the tap point, or several of at most
# tap_sinks each, cut along the longer side of the group and placed at their centres
proc slices {pins point} {
  set count [expr {int(ceil([llength $pins] / double($::tap_sinks)))}]
  if {$count <= 1} {
    return [list [list $point $pins]]
  }
  set xs [lmap pin $pins {lindex [pin_xy $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_xy $pin] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap pin $pins {list $pin [lindex [pin_xy $pin] $axis]}]]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  set result {}
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set members [lmap item [lrange $sorted $first [expr {$first + $size - 1}]] {lindex $item 0}]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $members {
      lassign [pin_xy $pin] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    lappend result [list $centre $members]
  }
  return $result
}

# One root net: its sinks go to the nearest tap points, each tap gets a cell and a tap net, and a
# fishbone of trunk inverters from the hub feeds the taps
proc distribute {net hub prefix clock} {
  # A buffer at the hub takes the load of the fishbone's first inverters off the gate or the trunk.
  # Gates behind this gate stay at the hub, driven straight from it.
  set sinks {}
  foreach iterm [loads $net] {
    if {![is_clock_gate [$iterm getInst]]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} {
    return
  }
  set stem [new_cell $sinks $::root_cell $hub ${prefix}_stem]
  lappend ::trunk_cells $stem
  set net [[output_of $stem] getNet]

  set groups {}
  foreach iterm [loads $net] {
    lassign [pin_xy $iterm] x y
    set inst [$iterm getInst]
    set kind tap
    if {[[$inst getMaster] isBlock]} {
      set kind macro
    } elseif {[dict exists $::port_registers [string map {\\ {}} [$inst getName]]]} {
      set kind port
    }
    dict lappend groups [list [nearest_point $::tap_points $x $y] $kind] $iterm
  }

  # Every stop on the way from a feeding stop to the hub, and the runs between them
  set stops {}
  dict for {key pins} $groups {
    set stop [feeding_stop [lindex $key 0] $hub]
    while {$stop ne "" && ![dict exists $stops $stop]} {
      set parent [parent_stop $stop $hub]
      set repeaters {}
      if {$parent ne ""} {
        lassign $stop x0 y0
        lassign $parent x1 y1
        set count [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $::trunk_step)) - 1}]
        for {set i $count} {$i >= 1} {incr i -1} {
          set share [expr {double($i) / ($count + 1)}]
          lappend repeaters [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
      }
      dict set stops $stop [dict create parent $parent repeaters $repeaters]
      set stop $parent
    }
  }

  # Inversions from the root to the output of each stop
  lassign $hub hx hy
  set order [lsort -real -increasing -index 1 [lmap stop [dict keys $stops] {
    lassign $stop x y
    list $stop [expr {abs($x - $hx) + abs($y - $hy)}]
  }]]
  set inversions {}
  foreach item $order {
    set stop [lindex $item 0]
    set parent [dict get $stops $stop parent]
    set above [expr {$parent eq "" ? 0 : [dict get $inversions $parent]}]
    dict set inversions $stop [expr {$above + [llength [dict get $stops $stop repeaters]] + 1}]
  }

  # Taps: an inverter where the trunk arrives inverted, else a buffer. Port registers get taps of
  # their own, short branches beside the pins, and so do the macros' clock pins, because the tree
  # builder delays registers that share a tree with a macro pin by up to 2 ns. A group larger than
  # tap_sinks is cut into slices along its longer side, each with its own tap at its centre, so
  # that no tree below a tap needs more than two or three levels.
  set feeds {}
  set index 0
  dict for {key pins} $groups {
    lassign $key point kind
    set stop [feeding_stop $point $hub]
    set cell [expr {[dict get $inversions $stop] % 2 ? $::tap_inverter : $::tap_buffer}]
    foreach slice [slices $pins $point] {
      lassign $slice place members
      set tap [new_cell $members $cell $place ${prefix}_${kind}_$index]
      lappend ::tap_cells $tap
      dict set ::tap_clock $tap $clock
      lappend ::tap_nets [[output_of $tap] getNet]
      dict lappend feeds $stop [$tap findITerm A]
      incr index
    }
  }

  # Stops, farthest first, so that every stop's loads exist when it is built. A stop has one
  # inverter for each run that leaves it and one for every three taps, all driven by the wire that
  # arrives there: a single inverter for all would drive 0.3 to 0.45 pF at the hub and at the spine's
  # crossings, and take twice the time of a trunk stage.
  set heads {}
  set index 0
  foreach item [lreverse $order] {
    set stop [lindex $item 0]
    set groups {}
    if {[dict exists $feeds $stop]} {
      set taps [dict get $feeds $stop]
      for {set first 0} {$first < [llength $taps]} {incr first 3} {
        lappend groups [lrange $taps $first [expr {$first + 2}]]
      }
    }
    if {[dict exists $heads $stop]} {
      lappend groups {*}[dict get $heads $stop]
    }
    set inputs {}
    foreach pins $groups {
      set cell [new_cell $pins $::trunk_cell $stop ${prefix}_stop_$index]
      lappend ::trunk_cells $cell
      lappend inputs [$cell findITerm A]
      incr index
    }
    foreach point [lreverse [dict get $stops $stop repeaters]] {
      set repeater [new_cell $inputs $::trunk_cell $point ${prefix}_repeat_$index]
      lappend ::trunk_cells $repeater
      incr index
      set inputs [list [$repeater findITerm A]]
    }
    set parent [dict get $stops $stop parent]
    if {$parent ne ""} {
      dict lappend heads $parent $inputs
    }
  }
}

set ::tap_nets {}

# Registers on port paths: the first behind the data inputs and the last before the outputs
set ::port_registers {}
foreach port [get_ports {in_* out_* h*}] {
  if {[get_full_name $port] eq "hclk"} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $ends {
    if {![get_property $pin is_port]} {
      dict set ::port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
puts "clock_tree: [dict size $::port_registers] port registers"

# One clock: entry cell at the pin, trunk to the hub and the clock gates at the hub. The trunk's
# end, which drives the registers on no gate, and every gate's output get a fishbone each.
proc build_clock {port} {
  set net [[$::block findBTerm $port] getNet]
  lassign [port_xy $port] px py
  set entry [inside_core $px $py]

  # Hub at the lane crossing nearest the centre of the clock's sinks, those behind gates included
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [loads $current] {
      set inst [$iterm getInst]
      if {[is_clock_gate $inst]} {
        lappend nets [gate_output $inst]
        continue
      }
      lassign [pin_xy $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set hub [hub_near [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  lassign $hub hx hy
  lassign $entry ex ey

  # Trunk: from the pin to its nearest lane, along that lane to the hub's lane, then to the hub
  if {abs($ex - $px) < abs($ey - $py)} {
    set lane_x [nearest $::x_lanes $ex]
    set corners [list $entry [list $lane_x $ey] [list $lane_x $hy] $hub]
  } else {
    set lane_y [nearest $::y_lanes $ey]
    set corners [list $entry [list $ex $lane_y] [list $hx $lane_y] $hub]
  }
  set hub_net [lay_trunk $net [path_points $corners] ${port}_trunk]
  puts [format "clock_tree: %s enters at (%.1f, %.1f), hub at (%.1f, %.1f)" $port $ex $ey $hx $hy]

  # Clock gates, and gates behind them, at the hub
  set roots {}
  set offset 0
  set nets [list $hub_net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [loads $current] {
      set inst [$iterm getInst]
      if {[is_clock_gate $inst]} {
        place_inst -name [$inst getName] -location [list [expr {$hx + 8.0 * ($offset % 6) - 24.0}] \
          [expr {$hy + 5.44 * ($offset / 6) - 10.0}]]
        incr offset
        lappend nets [gate_output $inst]
        lappend roots [gate_output $inst]
      }
    }
  }
  distribute $hub_net $hub ${port}_free $port
  foreach root $roots {
    distribute $root $hub [string map {. _ \\ {} [ {} ] {}} [$root getName]] $port
  }
}

build_clock clk_sample
build_clock hclk
puts "clock_tree: [llength $::trunk_cells] trunk cells, [llength $::tap_cells] taps"

global_connect
detailed_placement
foreach inst $::trunk_cells {
  set_dont_touch [$inst getName]
}

set names [lmap net $::tap_nets {$net getName}]
clock_tree_synthesis -clk_nets $names -max_skew $::tap_skew

# Buffers and inverters of every kind (the tree builder also takes clkinvlp and delay cells): one
# signal input and one output
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
    } elseif {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc tree_sinks {net} {
  set sinks {}
  foreach iterm [loads $net] {
    if {[is_repeater [$iterm getInst]]} {
      lappend sinks {*}[tree_sinks [[output_of [$iterm getInst]] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc tap_latency {tap} {
  set values {}
  foreach iterm [tree_sinks [[output_of $tap] getNet]] {
    set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
}

# Taps even out: the tree builder balances each tap's tree but not the taps against each other, so
# the early taps get delay cells ahead of them. The target is set in the first round, as the
# latency that target_share of the clock's sinks reach at their taps, and later rounds only mend
# what the first one missed; a target taken anew in each round creeps up.
set delay_cell sky130_fd_sc_hd__clkbuf_2
set delay_step 0.2
set ::target_share 0.95
set targets {}
foreach round {1 2 3} {
  estimate_parasitics -placement
  set latencies {}
  foreach tap $::tap_cells {
    set measured [tap_latency $tap]
    if {$measured ne ""} {
      dict lappend latencies [dict get $::tap_clock $tap] [list $tap {*}$measured]
    }
  }
  set added 0
  dict for {clock items} $latencies {
    set sorted [lsort -real -index 1 $items]
    if {$round == 1} {
      set total [tcl::mathop::+ {*}[lmap item $sorted {lindex $item 2}]]
      set covered 0
      foreach item $sorted {
        incr covered [lindex $item 2]
        dict set targets $clock [lindex $item 1]
        if {$covered >= $::target_share * $total} {
          break
        }
      }
    }
    set target [dict get $targets $clock]
    puts [format "clock_tree: %s round %d, taps %.3f to %.3f ns, target %.3f ns" $clock $round \
      [lindex $sorted 0 1] [lindex $sorted end 1] $target]
    foreach item $items {
      lassign $item tap latency
      set count [expr {int(round(($target - $latency) / $delay_step))}]
      set head [$tap findITerm A]
      lassign [pin_xy $head] x y
      for {set i 0} {$i < $count} {incr i} {
        set cell [new_cell [list $head] $delay_cell [list $x $y] [$tap getName]_delay_${round}_$i]
        lappend ::trunk_cells $cell
        set head [$cell findITerm A]
        incr added
      }
    }
  }
  puts "clock_tree: round $round added $added delay cells"
  detailed_placement
}
global_connect

# Timing repair leaves the whole structure as built, the tree builder's cells below the taps included
proc tree_cells {net} {
  set cells {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend cells $inst {*}[tree_cells [[output_of $inst] getNet]]
    }
  }
  return $cells
}
set kept [concat $::trunk_cells $::tap_cells]
foreach tap $::tap_cells {
  lappend kept {*}[tree_cells [[output_of $tap] getNet]]
}
foreach inst $kept {
  set_dont_touch [$inst getName]
}
puts "clock_tree: [llength $kept] cells of the clock structure kept from repair"
