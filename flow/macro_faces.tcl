# Other ends of every signal pin of each macro, traced through buffers and inverters
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)} [[$inst getMaster] getName]]
}

proc ends {net from depth} {
  set result {}
  foreach other [$net getITerms] {
    if {$other eq $from} {
      continue
    }
    set inst [$other getInst]
    if {$depth < 8 && [is_buffer $inst]} {
      foreach term [$inst getITerms] {
        set next [$term getNet]
        if {$term ne $other && $next ne "NULL" && [$next getSigType] eq "SIGNAL"} {
          lappend result {*}[ends $next $term [expr {$depth + 1}]]
        }
      }
    } else {
      lappend result $other
    }
  }
  return $result
}

# One line for each pin and end: macro, pin, pin x and y, end instance, end x and y (um)
set out [open $::env(MACRO_ENDS) w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk* $pin]} {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach end [ends $net $iterm 0] {
      set end_box [[$end getInst] getBBox]
      puts $out [join [list [$inst getName] $pin $pin_x $pin_y [[$end getInst] getName] \
        [expr {([$end_box xMin] + [$end_box xMax]) / 2.0 / $dbu}] \
        [expr {([$end_box yMin] + [$end_box yMax]) / 2.0 / $dbu}]] ,]
    }
  }
}
close $out
