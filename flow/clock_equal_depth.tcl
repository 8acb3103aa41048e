# Balanced clock structure: taps of equal size, every tap at the same depth of sized buffers, the
# clock gates inside the trees and the tree builder below the taps
source $::env(FLOW_DIR)/tie_padding.tcl

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set core [$::block getCoreArea]
set ::core_box [list [expr {[$core xMin] / double($::dbu)}] [expr {[$core yMin] / double($::dbu)}] \
  [expr {[$core xMax] / double($::dbu)}] [expr {[$core yMax] / double($::dbu)}]]
set work_dir $::env(RESULTS_DIR)

# Registers under one tap, and the skew limit of the trees below the taps in ns
set tap_sinks 128
set tap_skew 0.4
set trunk_cell sky130_fd_sc_hd__clkinv_16
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_step 650.0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [um $x] [um $y]]
}

proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_clock_gate {inst} {
  return [string match *lclkp* [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc json_text {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Macros with their halos, and the gap mouths, where the buses between the macro columns turn
set halo 10.0
set macros {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set blocked [lmap box $macros {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}]
source $::env(FLOW_DIR)/gap_mouths.tcl
set ::mouths [gap_mouths $macros]
lappend blocked {*}$::mouths
puts "clock_equal_depth: [llength $::mouths] gap mouths kept free of clock cells"

# Roots: each clock pin and each clock gate's output, with the registers and macro pins it drives
set ::pins {}
set ::gates {}
proc root_json {net} {
  set sinks {}
  set gates {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      set id g[dict size $::gates]
      dict set ::gates $id $inst
      lappend gates [format {{"name": "%s", "label": "%s"}} $id \
        [string map {. _ \\ {} [ {} ] {}} [$inst getName]]]
      continue
    }
    set id p[dict size $::pins]
    dict set ::pins $id $iterm
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "reg"}]
    lassign [pin_xy $iterm] x y
    lappend sinks [format {{"pin": "%s", "kind": "%s", "place": [%.2f, %.2f]}} $id $kind $x $y]
  }
  return [format {{"sinks": [%s], "gates": [%s]}} [join $sinks ", "] [join $gates ", "]]
}
set roots {}
foreach port {clk_sample hclk} {
  lappend roots "[json_text $port]: [root_json [[$::block findBTerm $port] getNet]]"
}
for {set index 0} {$index < [dict size $::gates]} {incr index} {
  set gate [dict get $::gates g$index]
  set text [root_json [[$gate findITerm GCLK] getNet]]
  lappend roots "\"g$index\": [string range $text 0 end-1], \"master\": [json_text [[$gate getMaster] getName]]\}"
}

set plan_in [file join $work_dir clock_plan_in.json]
set plan_out [file join $work_dir clock_plan.txt]
set stream [open $plan_in w]
puts $stream [format {{"core": [%s], "blocked": [%s], "tap_sinks": %d, "clocks": [{"port": "clk_sample"}, {"port": "hclk"}], "roots": {%s}}} \
  [join $::core_box ", "] [join [lmap box $blocked {format {[%s]} [join $box ", "]}] ", "] $tap_sinks [join $roots ", "]]
close $stream
puts [exec python3 $::env(FLOW_DIR)/clock_plan.py $plan_in $plan_out]

# A new buffer at a point, between the net of the given pins and those pins
proc new_cell {pins master point name} {
  set master [[ord::get_db] findMaster $master]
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

# Build the plan: taps first, then every node after its loads, each gate moved to its place
set ::cells {}
set ::taps {}
set ::structure {}
set stream [open $plan_out]
while {[gets $stream line] >= 0} {
  lassign $line kind name role clock master x y
  if {$kind ne "cell"} {
    continue
  }
  set pins {}
  foreach ref [lrange $line 7 end] {
    lassign [split $ref :] type id
    switch $type {
      p { lappend pins [dict get $::pins $id] }
      g { lappend pins [[dict get $::gates $id] findITerm CLK] }
      c { lappend pins [[dict get $::cells $id] findITerm A] }
    }
  }
  if {$role eq "gate"} {
    set gate [dict get $::gates $name]
    $gate setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    continue
  }
  set inst [new_cell $pins $master [list $x $y] $name]
  dict set ::cells $name $inst
  dict set ::cell_clock $inst $clock
  lappend ::structure $inst
  if {$role eq "tap"} {
    lappend ::taps $inst
  }
}
close $stream

# Trunk from each clock pin to its head: from the pin straight into the core, then along x and y
proc path_points {corners step} {
  set runs {}
  set total 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend runs [list $x0 $y0 $x1 $y1 $length]
    set total [expr {$total + $length}]
  }
  set count [expr {max(1, int(ceil($total / $step)))}]
  set points [list [lindex $corners 0]]
  for {set i 1} {$i < $count} {incr i} {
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

foreach port {clk_sample hclk} {
  set head [dict get $::cells ${port}_head]
  set box [[$::block findBTerm $port] getBBox]
  lassign $::core_box x0 y0 x1 y1
  set px [expr {min(max([um [expr {([$box xMin] + [$box xMax]) / 2}]], $x0 + 6.0), $x1 - 6.0)}]
  set py [expr {min(max([um [expr {([$box yMin] + [$box yMax]) / 2}]], $y0 + 3.0), $y1 - 3.0)}]
  lassign [pin_xy [$head findITerm A]] hx hy
  # The pin's edge decides the first run: along y from a west or east pin, along x from the others
  if {$px <= $x0 + 6.0 || $px >= $x1 - 6.0} {
    set corners [list [list $px $py] [list $hx $py] [list $hx $hy]]
  } else {
    set corners [list [list $px $py] [list $px $hy] [list $hx $hy]]
  }
  set pins [list [$head findITerm A]]
  set index 0
  set points [lreverse [path_points $corners $trunk_step]]
  foreach point $points {
    # Inverters, and a buffer at the pin where their count is odd, so the head gets the clock upright
    set cell [expr {[llength $points] % 2 && $index == [llength $points] - 1 ? $trunk_buffer : $trunk_cell}]
    set inst [new_cell $pins $cell $point ${port}_trunk_$index]
    lappend ::structure $inst
    set pins [list [$inst findITerm A]]
    incr index
  }
  puts [format "clock_equal_depth: %s trunk of %d cells from (%.1f, %.1f) to the head at (%.1f, %.1f)" \
    $port $index $px $py $hx $hy]
}

global_connect
detailed_placement
foreach inst $::structure {
  set_dont_touch [$inst getName]
}
set tap_nets [lmap inst $::taps {[[output_of $inst] getNet] getName}]
clock_tree_synthesis -clk_nets $tap_nets -max_skew $tap_skew

# Sizing rounds: the tree builder's trees differ in depth and wire, so each level of the structure,
# from the head down, is resized towards the clock's mean arrival at its registers. Only sizes
# change; no cell is added for delay.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend sinks {*}[tree_sinks [[output_of $inst] getNet]]
    } elseif {[is_clock_gate $inst] && [$iterm getMTerm] eq [[$inst findITerm CLK] getMTerm]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set values {}
  foreach iterm $pins {
    set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Children of every cell of the structure, clock gates included, and their depth below the head
proc clock_input {inst} {
  if {[is_clock_gate $inst]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc clock_output {inst} {
  if {[is_clock_gate $inst]} {
    return [$inst findITerm GCLK]
  }
  return [output_of $inst]
}

set ::children {}
set ::depth {}
set ::in_structure {}
foreach inst $::structure {
  dict set ::in_structure $inst 1
}
foreach port {clk_sample hclk} {
  set front [list [dict get $::cells ${port}_head]]
  set level 0
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      dict set ::depth $inst $level
      set kids {}
      foreach iterm [loads [[clock_output $inst] getNet]] {
        set load [$iterm getInst]
        if {[dict exists $::in_structure $load] || [is_clock_gate $load]} {
          lappend kids $load
        }
      }
      dict set ::children $inst $kids
      lappend next {*}$kids
    }
    set front $next
    incr level
  }
}

proc subtree_delay {inst sample} {
  set start [get_property [sta::db_to_sta_pin [clock_input $inst]] arrival_max_rise]
  return [expr {[mean_arrival $sample] - $start}]
}

proc report_spread {label} {
  foreach port {clk_sample hclk} {
    set head [dict get $::cells ${port}_head]
    set values {}
    foreach iterm [dict get $::samples $head] {
      lappend values [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    }
    puts [format "clock_equal_depth: %s %s, registers at %.3f to %.3f ns, mean %.3f ns" $port $label \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

# Samples of the registers below each cell: every register of a head, up to 24 below the others
set ::samples {}
dict for {inst kids} $::children {
  set pins [tree_sinks [[clock_output $inst] getNet]]
  if {[string match *_head [$inst getName]]} {
    dict set ::samples $inst $pins
    continue
  }
  set step [expr {max(1, [llength $pins] / 48)}]
  set sample {}
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    lappend sample [lindex $pins $i]
  }
  dict set ::samples $inst $sample
}
report_spread "before sizing"

# Sizing, from the head down: each cell is sized so that the mean arrival at its registers comes
# as near as it can to that of its parent's registers, which its siblings share. Only sizes
# change, and a cell's size moves all of its registers alike.
# A tap may also take one of the kit's clock delay buffers in place of a clock buffer: the taps of
# few registers come early, since the tree builder builds nothing below them, and no size of
# buffer delays them enough.
proc family_sizes {inst} {
  set name [[$inst getMaster] getName]
  regsub {clkdlybuf4s[0-9]+_[0-9]+$} $name clkbuf_1 name
  regexp {^(.*_)[0-9]+$} $name -> family
  set masters {}
  foreach size {1 2 4 8 16} {
    if {[[ord::get_db] findMaster $family$size] ne "NULL"} {
      lappend masters $family$size
    }
  }
  if {[lsearch -exact $::taps $inst] >= 0} {
    foreach delay {15 18 25 50} {
      lappend masters sky130_fd_sc_hd__clkdlybuf4s${delay}_1 sky130_fd_sc_hd__clkdlybuf4s${delay}_2
    }
  }
  return $masters
}

foreach inst $::structure {
  unset_dont_touch [$inst getName]
}
set sizing [expr {[info exists ::env(CLOCK_SIZING)] ? $::env(CLOCK_SIZING) : 1}]
set resized 0
set order [lsort -integer -increasing -stride 2 -index 1 $::depth]
foreach {parent level} [expr {$sizing ? [concat $order $order] : {}}] {
  set kids [dict get $::children $parent]
  if {[llength $kids] < 2} {
    continue
  }
  foreach kid $kids {
    if {[is_clock_gate $kid]} {
      continue
    }
    set target [mean_arrival [dict get $::samples $parent]]
    set sample [dict get $::samples $kid]
    set original [[$kid getMaster] getName]
    set best $original
    set best_error [expr {abs([mean_arrival $sample] - $target)}]
    if {$best_error < 0.02} {
      continue
    }
    foreach master [family_sizes $kid] {
      if {$master eq $original} {
        continue
      }
      replace_cell [$kid getName] $master
      set error [expr {abs([mean_arrival $sample] - $target)}]
      if {$error < $best_error - 0.005} {
        set best $master
        set best_error $error
      }
    }
    replace_cell [$kid getName] $best
    if {$best ne $original} {
      incr resized
    }
  }
}
report_spread "after sizing"
puts "clock_equal_depth: $resized cells resized"
detailed_placement
global_connect

# Timing repair leaves the structure and the trees below the taps as built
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
set kept $::structure
foreach tap $::taps {
  lappend kept {*}[tree_cells [[output_of $tap] getNet]]
}
foreach inst $kept {
  set_dont_touch [$inst getName]
}
puts "clock_equal_depth: [llength $kept] cells of the clock structure kept from repair"
