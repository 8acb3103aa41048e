# Spare-cell map of a final database: every group, its cells and their places, and the cells
# that carry logic. A spare gate is in use once an input leaves its group's low tie or its output
# drives a net, a spare flop once its data or reset leaves the ties, and a tie cell once its nets
# reach a cell of another group or of the design.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set revision $::env(SPARE_REVISION)

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_(.+)$} [$inst getName] -> group role]} {
    dict lappend groups $group [list $role $inst]
  }
}
if {![dict size $groups]} {
  error "spare_map.tcl: no spare cells in $::env(SPARE_DB)"
}

# Net of a pin, or an empty name
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare_map.tcl: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc in_use {group role inst} {
  set low ${group}_low
  set high ${group}_high
  if {$role eq "tie"} {
    foreach pin {LO HI} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![string match ${group}_* [[$iterm getInst] getName]]} {
          return 1
        }
      }
      if {[llength [$net getBTerms]]} {
        return 1
      }
    }
    return 0
  }
  if {[regexp {^(sample|fabric)_} $role]} {
    return [expr {[net_of $inst D] ne $low || [net_of $inst RESET_B] ne $high}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $low)} {
      return 1
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Groups by their cells' centre, then every cell
set summary {}
set cells {}
set used_cells 0
set used_groups 0
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  set used {}
  foreach member [lsort -index 0 $members] {
    lassign $member role inst
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set state [expr {$revision eq "respin" ? ([in_use $group $role $inst] ? "used" : "free") : "-"}]
    if {$state eq "used"} {
      lappend used $role
    }
    lappend cells [list $group $role [[$inst getMaster] getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $state]
  }
  set count [llength $members]
  lappend summary [list $group [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count \
    [expr {$revision eq "respin" ? ([llength $used] ? [join $used ,] : "none") : "-"}]]
  incr used_cells [llength $used]
  incr used_groups [expr {[llength $used] > 0}]
}

set out [open $::env(SPARE_MAP) w]
puts $out "# Spare cells of [$block getName], written by flow/spare_map.tcl (make handoff-notes) from the $revision revision's final database"
if {$revision eq "respin"} {
  puts $out "# [dict size $groups] groups, [llength $cells] cells; the respin uses $used_cells cells in $used_groups groups"
} else {
  puts $out "# [dict size $groups] groups, [llength $cells] cells; no respin database was built, so the respin column is empty (-)"
}
puts $out "# Places in um from the die's south-west corner: the centre of a group's cells, and each cell's lower-left corner"
puts $out ""
puts $out [format "%-10s %9s %9s %6s  %s" group x_um y_um cells respin]
foreach row $summary {
  puts $out [format "%-10s %9.1f %9.1f %6d  %s" {*}$row]
}
puts $out ""
puts $out [format "%-10s %-9s %-26s %-6s %9s %9s  %s" group cell master orient x_um y_um respin]
foreach row $cells {
  puts $out [format "%-10s %-9s %-26s %-6s %9.2f %9.2f  %s" {*}$row]
}
close $out
puts "spare_map: [dict size $groups] groups, [llength $cells] cells, $used_cells in use, in $::env(SPARE_MAP)"
