# Buffer tree of the sample domain's reset release, after the synchronizer is placed
#
# The release fans out from the synchronizer, at the middle of the registers it resets, to about
# 1,360 reset pins over the whole die. Synthesis buffers that net as a chain, each buffer driving
# some 46 pins and the next buffer, and repair after placement keeps the chain: on fp-f-3 the
# release reached u_segment_buffer through 33 buffers in series, 7.4 ns of the 9.09 ns period, and
# sign-off read recovery -0.030 ns at func ss. Here the chain's buffers go, and the pins hang on a
# tree of two levels: clusters of at most 40 pins with a buf_8 at the middle of each, and clusters
# of those buffers with a buf_16 at the middle of each, driven by the release's last gate. Every
# path then runs about as far as its pin lies from the synchronizer; repair adds repeaters on the
# long wires between the levels, along straight lines.
set block [ord::get_db_block]
set db [ord::get_db]

proc reset_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} $master]
}

# Loads of a net behind its buffers: {sink iterms} {buffers}
proc reset_tree_loads {net} {
  set sinks {}
  set buffers {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach n $front {
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[reset_tree_buffer $inst] && ![$inst isDoNotTouch]} {
          lappend buffers $inst
          set out [[$inst findITerm X] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        } else {
          lappend sinks $iterm
        }
      }
    }
    set front $next
  }
  return [list $sinks $buffers]
}
proc reset_pin_count {sinks} {
  set count 0
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      incr count
    }
  }
  return $count
}

# k-means clusters of points {x y item}, k of them, from a start spread along the points' order
proc reset_tree_clusters {points k} {
  set count [llength $points]
  set centres {}
  set sorted [lsort -real -index 0 $points]
  for {set i 0} {$i < $k} {incr i} {
    set p [lindex $sorted [expr {int(($i + 0.5) * $count / $k)}]]
    lappend centres [lrange $p 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $k {}]
    foreach p $points {
      lassign $p x y
      set best 0
      set best_d Inf
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$d < $best_d} {
          set best $i
          set best_d $d
        }
      }
      lset members $best [concat [lindex $members $best] [list $p]]
    }
    set moved 0
    for {set i 0} {$i < $k} {incr i} {
      set group [lindex $members $i]
      if {![llength $group]} {
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach p $group {
        set sx [expr {$sx + [lindex $p 0]}]
        set sy [expr {$sy + [lindex $p 1]}]
      }
      set c [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      if {abs([lindex $c 0] - [lindex [lindex $centres $i] 0]) + abs([lindex $c 1] - [lindex [lindex $centres $i] 1]) > 1.0} {
        set moved 1
      }
      lset centres $i $c
    }
    if {!$moved} {
      break
    }
  }
  set result {}
  for {set i 0} {$i < $k} {incr i} {
    if {[llength [lindex $members $i]]} {
      lappend result [list [lindex $centres $i] [lindex $members $i]]
    }
  }
  return $result
}

proc reset_tree_level {points k master prefix parent} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "reset_tree.tcl: no cell $master"
  }
  set made {}
  set index 0
  foreach cluster [reset_tree_clusters $points $k] {
    lassign $cluster centre members
    set inst [odb::dbInst_create $block $cell ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    incr index
    [$inst findITerm X] connect $net
    [$inst findITerm A] connect $parent
    foreach p $members {
      set iterm [lindex $p 2]
      $iterm disconnect
      $iterm connect $net
    }
    $inst setLocation [expr {round([lindex $centre 0])}] [expr {round([lindex $centre 1])}]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    lappend made [list $x $y [$inst findITerm A]]
  }
  return $made
}

# One tree behind a release flop: the net behind it with the most reset pins loses its chain
# buffers and gets the tree, named after PREFIX
proc reset_tree_build {start_flop prefix min_pins required} {
  set block [ord::get_db_block]
  set root ""
  set root_pins 0
  set front [list [[$start_flop findITerm Q] getNet]]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      lassign [reset_tree_loads $net] sinks buffers
      set pins [reset_pin_count $sinks]
      if {$pins > $root_pins} {
        set root $net
        set root_pins $pins
      }
      foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  if {$root eq "" || $root_pins < $min_pins} {
    if {$required} {
      error "reset_tree.tcl: the release reaches at most $root_pins reset pins on one net, expected the sample domain's registers"
    }
    puts "reset_tree: [$start_flop getName] reaches at most $root_pins reset pins on one net, too few for a tree"
    return
  }

  # Take the chain's buffers out and hang every load on the root net
  lassign [reset_tree_loads $root] sinks buffers
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root
  }
  foreach inst $buffers {
    set out [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$out ne "NULL" && $out ne $root && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }
  set driver ""
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "reset_tree.tcl: the root net [$root getName] has no driving cell"
  }

  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points [list $x $y $iterm]
  }
  set leaf_count [expr {int(ceil([llength $points] / 40.0))}]
  set leaves [reset_tree_level $points $leaf_count sky130_fd_sc_hd__buf_8 ${prefix}_leaf $root]
  set trunk_count [expr {max(1, int(ceil([llength $leaves] / 6.0)))}]
  set trunks [reset_tree_level $leaves $trunk_count sky130_fd_sc_hd__buf_16 ${prefix}_trunk $root]
  puts [format "reset_tree: %d chain buffers taken out of %s (driven by %s); %d loads, %d reset pins, on %d leaf and %d trunk buffers" \
    [llength $buffers] [$root getName] [$driver getName] [llength $sinks] $root_pins [llength $leaves] [llength $trunks]]
}

# The release's last gate: follow stage2's output through plain gates to the net on which the
# reset pins hang, the one with the most reset pins behind its buffers
set stage2 ""
foreach inst [$block getInsts] {
  if {[string match "u_reset_sync.stage2*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    set stage2 $inst
  }
}
if {$stage2 eq ""} {
  error "reset_tree.tcl: no reset synchronizer stage2 flop"
}

# The units' own release stages, where the RTL has them, each get a tree of their own, and the
# synchronizer then drives only them
set release_flops {}
foreach inst [$block getInsts] {
  if {[string match "u_release_*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend release_flops $inst
  }
}
if {[llength $release_flops]} {
  foreach inst $release_flops {
    regsub {^u_release_} [lindex [split [$inst getName] .] 0] {} unit
    reset_tree_build $inst reset_tree_$unit 80 0
  }
} else {
  reset_tree_build $stage2 reset_tree 1000 1
}

# The new buffers on the supply nets, as every other cell
global_connect
