# Spare pool of a saved stage: its share of the cell area, the reach of its groups, and the map
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set share_range {1.3 1.8}
set reach_limit 150.0
set failures {}

# Spare cells by group, and the cell area that the share counts (no taps, fill or decap)
set cell_area 0.0
set spare_area 0.0
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || \
    [regexp {__(fill|decap|tapvpwrvgnd)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(spare_[0-9]+)_(.+)$} [$inst getName] -> group role]} {
    set spare_area [expr {$spare_area + $area}]
    dict lappend groups $group [list $role $inst]
  }
}
if {![dict size $groups]} {
  error "check_spares.tcl: no spare cells in $::env(STAGE_ODB)"
}

# Clock root of a flop's clock pin, through the buffers and inverters of the tree
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {__(clk)?(buf|inv|dlybuf)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Composition and ties of each group
set wanted_gates {tie nand nor and or xor inv mux}
set rows {}
set centres {}
set map_instances {}
dict for {group members} $groups {
  set roles [lsort [lmap member $members { lindex $member 0 }]]
  set sum_x 0.0
  set sum_y 0.0
  set tie_nets {}
  foreach member $members {
    lassign $member role inst
    if {$role eq "tie"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set tie_nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
    }
  }
  foreach member $members {
    lassign $member role inst
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    lappend map_instances [list $group $role [$inst getName] [[$inst getMaster] getName] \
      [format %.2f [expr {[$box xMin] / double($dbu)}]] [format %.2f [expr {[$box yMin] / double($dbu)}]]]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      lappend failures "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {$role eq "tie"} {
      continue
    }
    if {[regexp {^(sample|fabric)_[01]$} $role -> domain]} {
      set expected [dict get {sample clk_sample fabric hclk} $domain]
      set root [clock_root [[$inst findITerm CLK] getNet]]
      if {$root ne $expected} {
        lappend failures "[$inst getName] is clocked from '$root', not $expected"
      }
      set reset [[$inst findITerm RESET_B] getNet]
      if {![dict exists $tie_nets HI] || $reset ne [dict get $tie_nets HI]} {
        lappend failures "[$inst getName] has its reset on [expr {$reset eq "NULL" ? "no net" : [$reset getName]}], not held high"
      }
      set data [[$inst findITerm D] getNet]
      if {![dict exists $tie_nets LO] || $data ne [dict get $tie_nets LO]} {
        lappend failures "[$inst getName] has its data input untied"
      }
      if {[[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} {
        lappend failures "[$inst getName] is off the scan chains"
      }
      continue
    }
    if {![$inst isDoNotTouch]} {
      lappend failures "[$inst getName] lacks dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && !([dict exists $tie_nets LO] && [$iterm getNet] eq [dict get $tie_nets LO])} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not tied low"
      }
    }
  }
  set fabric [llength [lsearch -all $roles fabric_*]]
  set sample [llength [lsearch -all $roles sample_*]]
  set missing {}
  foreach role $wanted_gates {
    if {$role ni $roles} {
      lappend missing $role
    }
  }
  if {[llength $missing] || $sample != 2 || $fabric < 1 || $fabric > 2} {
    lappend failures "$group has $sample sample and $fabric fabric flops[expr {[llength $missing] ? ", no $missing" : ""}]"
  }
  set count [llength $members]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lappend centres [list $x $y]
  lappend rows [list $group [format %.1f [expr {$x / $dbu}]] [format %.1f [expr {$y / $dbu}]] $count $sample $fabric]
}
set doubled [llength [lsearch -all -index 5 $rows 2]]
if {$doubled < 2} {
  lappend failures "only $doubled groups hold two fabric flops"
}

# Largest distance from a standard-cell site to the nearest group. Along a row, the squared
# distance to group i is (x - xi)^2 + hi, so the nearest group follows the lower envelope of the
# lines -2 xi x + xi^2 + hi, and the largest distance lies at a row end or a break of that envelope.
proc farthest_on_row {y x0 x1 centres} {
  set lines {}
  foreach centre [lsort -real -index 0 $centres] {
    lassign $centre cx cy
    set slope [expr {-2.0 * $cx}]
    set offset [expr {$cx * $cx + ($y - $cy) * ($y - $cy)}]
    if {[llength $lines] && [lindex $lines end 0] == $slope} {
      if {[lindex $lines end 1] <= $offset} {
        continue
      }
      set lines [lrange $lines 0 end-1]
    }
    while {[llength $lines] >= 2} {
      lassign [lindex $lines end-1] slope_a offset_a
      lassign [lindex $lines end] slope_b offset_b
      set cross_ab [expr {($offset_b - $offset_a) / ($slope_a - $slope_b)}]
      set cross_ac [expr {($offset - $offset_a) / ($slope_a - $slope)}]
      if {$cross_ac <= $cross_ab} {
        set lines [lrange $lines 0 end-1]
      } else {
        break
      }
    }
    lappend lines [list $slope $offset $cx $cy]
  }
  set points [list $x0 $x1]
  foreach first [lrange $lines 0 end-1] second [lrange $lines 1 end] {
    set cross [expr {([lindex $second 1] - [lindex $first 1]) / ([lindex $first 0] - [lindex $second 0])}]
    if {$cross > $x0 && $cross < $x1} {
      lappend points $cross
    }
  }
  set worst {-1 0 0}
  foreach x $points {
    set nearest ""
    foreach line $lines {
      set value [expr {[lindex $line 0] * $x + [lindex $line 1] + $x * $x}]
      if {$nearest eq "" || $value < $nearest} {
        set nearest $value
      }
    }
    set distance [expr {sqrt(max(0.0, $nearest))}]
    if {$distance > [lindex $worst 0]} {
      set worst [list $distance $x $y]
    }
  }
  return $worst
}
set farthest {-1 0 0}
set sites 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set found [farthest_on_row $y [expr {double([$box xMin])}] [expr {double([$box xMax])}] $centres]
  incr sites [$row getSiteCount]
  if {[lindex $found 0] > [lindex $farthest 0]} {
    set farthest $found
  }
}
lassign $farthest distance far_x far_y
set distance [expr {$distance / $dbu}]
set share [expr {100.0 * $spare_area / $cell_area}]

# The map: groups, then every spare instance
set map [open $::env(SPARE_MAP) w]
puts $map "# Spare pool of $::env(STAGE_ODB)"
puts $map [format "# %d groups, %.0f of %.0f um2 of cell area (%.2f%%), every one of %d sites within %.1f um of a group" \
  [dict size $groups] $spare_area $cell_area $share $sites $distance]
puts $map [format "%-10s %9s %9s %6s %7s %7s" group x_um y_um cells sample fabric]
foreach row $rows {
  puts $map [format "%-10s %9s %9s %6d %7d %7d" {*}$row]
}
puts $map ""
puts $map [format "%-10s %-9s %-24s %-28s %9s %9s" group role instance master x_um y_um]
foreach entry $map_instances {
  puts $map [format "%-10s %-9s %-24s %-28s %9s %9s" {*}$entry]
}
close $map

# Verdict
puts [format "spares: %d groups, %d cells, %.0f um2, %.2f%% of %.0f um2 of cell area (%.1f%% to %.1f%%)" \
  [dict size $groups] [llength $map_instances] $spare_area $share $cell_area {*}$share_range]
puts [format "spares: farthest site %.1f um from a group, at %.1f %.1f (at most %.0f um; points inside macros are no sites)" \
  $distance [expr {$far_x / $dbu}] [expr {$far_y / $dbu}] $reach_limit]
puts "spares: $doubled groups with two fabric flops; map in $::env(SPARE_MAP)"
if {$share < [lindex $share_range 0] || $share > [lindex $share_range 1]} {
  lappend failures [format "share %.2f%% outside %.1f%% to %.1f%%" $share {*}$share_range]
}
if {$distance > $reach_limit} {
  lappend failures [format "a site lies %.1f um from the nearest group" $distance]
}
foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "spares: FAIL, [llength $failures] faults"
  exit 1
}
puts "spares: PASS"
