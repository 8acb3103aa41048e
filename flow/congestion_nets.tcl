# Driver and load units of the nets in a congestion report, traced through buffers and inverters
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)} [[$inst getMaster] getName]]
}

proc driver_of {net depth} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
      if {$depth < 30 && [is_buffer $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            return [driver_of [$input getNet] [expr {$depth + 1}]]
          }
        }
      }
      return [$inst getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return "PORT:[$bterm getName]"
  }
  return "-"
}

proc loads_of {net depth} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {$depth < 30 && [is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_of [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend loads [$inst getName]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads "PORT:[$bterm getName]"
  }
  return $loads
}

# Nets named in the report
set names {}
set report [open $::env(CONGESTION_RPT)]
while {[gets $report line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[string match net:* $source]} {
        dict set names [string map {\\ {}} [string range $source 4 end]] 1
      }
    }
  }
}
close $report

set out [open $::env(NET_UNITS) w]
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  puts $out "$name [driver_of $net 0] [join [lsort -unique [loads_of $net 0]] ,]"
}
close $out
