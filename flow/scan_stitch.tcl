# Scan chains stitched by location after global placement
set block [ord::get_db_block]
set chains 16

proc is_repeater {cell} {
  regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $cell
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock root of a net, through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set cell [[$driver getMaster] getName]
    if {[regexp {clkgate|dlclkp} $cell]} {
      set input [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $cell]} {
      set input [input_net $driver]
    } else {
      error "scan_stitch.tcl: clock net [$net getName] comes from $cell [$driver getName]"
    }
    set root [clock_root $input]
  }
  set clock_roots($net) $root
  return $root
}

# The cell that drives a flop's data input, through buffers and inverters, or a port
proc data_source {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [input_net $driver]
  }
  return ""
}

# Scan flops by clock domain, with their places
set fabric {}
set sample {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL"} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  switch $root {
    hclk { lappend fabric [list $x $y $inst] }
    clk_sample { lappend sample [list $x $y $inst] }
    default { error "scan_stitch.tcl: [$inst getName] has clock $root" }
  }
  set ::scan_domain($inst) $root
}

# A chain must not end on the first stage of a synchronizer: a flop that takes its data straight
# from a port, a tie cell or a register of the other clock
proc first_stage {flop} {
  global scan_domain
  set source [data_source $flop]
  if {$source eq "port"} {
    return 1
  }
  if {$source eq ""} {
    return 0
  }
  if {[regexp {conb} [[$source getMaster] getName]]} {
    return 1
  }
  return [expr {[info exists scan_domain($source)] && $scan_domain($source) ne $scan_domain($flop)}]
}

# Up the west half of a group and down the east half, so that a chain starts and ends at the
# south edge below its strip
proc snake {flops} {
  set by_x [lsort -integer -index 0 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  set order [lmap flop [concat $up $down] { lindex $flop 2 }]
  if {[first_stage [lindex $order end]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      set flop [lindex $order $index]
      if {![first_stage $flop]} {
        set order [lreplace $order $index $index [lindex $order end]]
        set order [lreplace $order end end $flop]
        break
      }
    }
  }
  return $order
}

# Chain 0 holds the fabric domain, chains 1 to 15 share the sample domain by strips of equal length
set groups [list $fabric]
set sorted [lsort -integer -index 0 $sample]
set count [llength $sorted]
for {set chain 1} {$chain < $chains} {incr chain} {
  set first [expr {($chain - 1) * $count / ($chains - 1)}]
  set last [expr {$chain * $count / ($chains - 1) - 1}]
  lappend groups [lrange $sorted $first $last]
}

# A buffer between each scan port and its chain, next to the pin
proc port_buffer {bterm name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] $name]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], ([$pin xMin] + [$pin xMax]) / 2))}]
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    # The port keeps its net, which carries the port's name, and the chain moves to a new net.
    # A net named like the port but apart from it would merge with the port in a netlist
    # written from the DEF.
    set port_net [$bterm getNet]
    set chain_side [odb::dbNet_create $block ${name}_chain]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $chain_side
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $chain_side
  } else {
    set port_side [odb::dbNet_create $block ${name}_port]
    [$buffer findITerm A] connect [$bterm getNet]
    $bterm disconnect
    $bterm connect $port_side
    [$buffer findITerm X] connect $port_side
  }
}

set chain 0
foreach group $groups {
  set order [snake $group]
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {[$input getNet] eq "NULL"} {
    $input connect [odb::dbNet_create $block "scan_in_$chain"]
  }
  set previous [$input getNet]
  foreach flop $order {
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # The tie cell that held the scan output low goes
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  $output connect $previous
  port_buffer $input scan_in_buffer_$chain
  port_buffer $output scan_out_buffer_$chain
  puts "scan chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr chain
}

# The new port buffers join the supplies
global_connect
