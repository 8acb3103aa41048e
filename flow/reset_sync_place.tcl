# The reset synchronizer and the gates that it drives go to the middle of the registers they reset.
# Placed by the west pin, its release reached IFFT B in the far corner through some 30 buffers and
# was the block's worst path, a recovery check 0.036 ns inside the limit (int-1).
set block [ord::get_db_block]
set sync_cells {}
set flops 0
foreach inst [$block getInsts] {
  if {[string match "u_reset_sync.*" [$inst getName]]} {
    lappend sync_cells $inst
    incr flops [[$inst getMaster] isSequential]
  }
}
if {$flops != 2} {
  error "reset_sync_place.tcl: $flops synchronizer flops found, expected 2"
}

# Follow a release through plain gates to the reset pins: {gates sum_x sum_y pins}
proc reset_release_loads {start} {
  set front [list $start]
  set seen [dict create [$start getName] 1]
  set gates {}
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin in {RESET_B SET_B}} {
          lassign [$inst getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr loads
          continue
        }
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {$net eq $start} {
          lappend gates $inst
        }
        foreach output [$inst getITerms] {
          set out_net [$output getNet]
          if {[$output isOutputSignal] && $out_net ne "NULL" && ![dict exists $seen [$out_net getName]]} {
            dict set seen [$out_net getName] 1
            lappend next $out_net
          }
        }
      }
    }
    set front $next
  }
  return [list $gates $sum_x $sum_y $loads]
}

proc reset_move {cells sum_x sum_y loads label} {
  set x [expr {round($sum_x / $loads)}]
  set y [expr {round($sum_y / $loads)}]
  foreach inst $cells {
    $inst setLocation $x $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "reset_sync_place: %d cells to (%.1f, %.1f) um, the middle of %d reset pins%s" \
    [llength $cells] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $loads $label]
}

# Release stages of the units, where the RTL has them: each with its gates to the middle of its
# unit's reset pins, ahead of the synchronizer, which then goes to the middle of the stages
set release_flops {}
foreach inst [$block getInsts] {
  if {[string match "u_release_*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend release_flops $inst
  }
}
set release_pins 0
foreach flop $release_flops {
  lassign [reset_release_loads [[$flop findITerm Q] getNet]] gates sum_x sum_y loads
  if {$loads < 1} {
    error "reset_sync_place.tcl: [$flop getName] reaches no reset pin"
  }
  reset_move [concat [list $flop] $gates] $sum_x $sum_y $loads " of [$flop getName]"
  incr release_pins $loads
}

set start ""
foreach inst $sync_cells {
  if {[string match "*stage2*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    set start [[$inst findITerm Q] getNet]
  }
}
lassign [reset_release_loads $start] gates sum_x sum_y loads
if {[llength $release_flops]} {
  if {$loads != [llength $release_flops] || $release_pins < 1000} {
    error "reset_sync_place.tcl: the release reaches $loads reset pins and its stages $release_pins, expected one pin a stage and the sample domain's registers behind them"
  }
} elseif {$loads < 1000} {
  error "reset_sync_place.tcl: the release reaches $loads reset pins, expected the sample domain's registers"
}
reset_move [concat $sync_cells $gates] $sum_x $sum_y $loads ""
