# Spare-cell map of a final database: every group, its cells and their places, and the cells
# that carry logic. A spare gate is in use once an input leaves its group's low tie or its output
# drives a net, a spare flop once its data or reset leaves the ties, and a tie cell once its nets
# reach a cell of another group or of the design. A cell in use in the layout of the revision named
# (base or g125) is marked with that name; on the respin's database, the cells that the base's map (SPARE_BASE_MAP, written by this
# script from the base) marks base stay base, and the others in use are the respin's.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set revision $::env(SPARE_REVISION)
set base_used {}
if {$revision eq "respin"} {
  if {![info exists ::env(SPARE_BASE_MAP)] || ![file readable $::env(SPARE_BASE_MAP)]} {
    error "spare_map.tcl: the respin's map needs the base's map in SPARE_BASE_MAP"
  }
  set handle [open $::env(SPARE_BASE_MAP)]
  set base_revision 0
  foreach line [split [read $handle] "\n"] {
    if {[string match "# Spare cells of * from the base revision's final database" $line]} {
      set base_revision 1
    }
    if {[llength $line] == 7 && [lindex $line 6] eq "base"} {
      lappend base_used "[lindex $line 0]_[lindex $line 1]"
    }
  }
  close $handle
  if {!$base_revision} {
    error "spare_map.tcl: $::env(SPARE_BASE_MAP) is not the base revision's map"
  }
}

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
set base_cells 0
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
    set state free
    if {[in_use $group $role $inst]} {
      if {$revision ne "respin"} {
        set state $revision
      } elseif {[lsearch -exact $base_used ${group}_$role] < 0} {
        set state respin
      } else {
        set state base
      }
    }
    if {$state eq "respin"} {
      lappend used $role
      incr used_cells
    } elseif {$state ne "free"} {
      lappend used "$role\($state\)"
      incr base_cells
    }
    lappend cells [list $group $role [[$inst getMaster] getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $state]
  }
  set count [llength $members]
  lappend summary [list $group [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count \
    [expr {[llength $used] ? [join $used ,] : "none"}]]
  incr used_groups [expr {[lsearch -not -glob $used "*(*)"] >= 0}]
}

set out [open $::env(SPARE_MAP) w]
puts $out "# Spare cells of [$block getName], written by flow/spare_map.tcl (make handoff-notes) from the $revision revision's final database"
if {$revision eq "respin"} {
  puts $out "# [dict size $groups] groups, [llength $cells] cells; the respin uses $used_cells cells in $used_groups groups, the base $base_cells"
} else {
  puts $out "# [dict size $groups] groups, [llength $cells] cells; the $revision revision's own layout uses $base_cells (no respin database was read)"
}
puts $out "# Places in um from the die's south-west corner: the centre of a group's cells, and each cell's lower-left corner"
puts $out ""
puts $out [format "%-10s %9s %9s %6s  %s" group x_um y_um cells in_use]
foreach row $summary {
  puts $out [format "%-10s %9.1f %9.1f %6d  %s" {*}$row]
}
puts $out ""
puts $out [format "%-10s %-9s %-26s %-6s %9s %9s  %s" group cell master orient x_um y_um use]
foreach row $cells {
  puts $out [format "%-10s %-9s %-26s %-6s %9.2f %9.2f  %s" {*}$row]
}
close $out
puts "spare_map: [dict size $groups] groups, [llength $cells] cells, $used_cells in use by the respin and $base_cells by the base, in $::env(SPARE_MAP)"
