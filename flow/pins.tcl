# Pins on their sides, grouped by bus and ordered by bit. The macros are not placed yet, so the
# channels and openings come from the memory grid that the macro placement uses.
source $::env(FLOW_DIR)/memory_grid.tcl
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Bits of a port, lowest first
proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend bits [list 0 $port]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $port -> base index] && $base eq $name} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} {
    error "pins.tcl: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Pins from a start along an edge, on the layer's track grid
proc place_row {ports side start pitch} {
  upvar die_width die_width die_height die_height
  if {$side in {west east}} {
    set layer met3
    set offset 0.34
    set track 0.68
  } else {
    set layer met2
    set offset 0.23
    set track 0.46
  }
  set position $start
  foreach port $ports {
    set on_track [expr {$offset + $track * round(($position - $offset) / $track)}]
    switch $side {
      west  { set location [list 0 $on_track] }
      east  { set location [list $die_width $on_track] }
      south { set location [list $on_track 0] }
      north { set location [list $on_track $die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# West: samples and the sample clock, centred on channel C1 of column W beside the resampler and
# the first FFT stage
set west [concat [bus rst_sample_n] [bus in_sweep_start] [bus in_delay] [bus in_phase] \
  [bus clk_sample] [bus in_sample_a] [bus in_sample_b]]
set west_pitch 8.16
set wide_height [expr {[$wide getHeight] / double($dbu)}]
set channel_c1 [expr {($first_top([$wide getName]) + $first_top([$wide getName]) + $row_pitch - $wide_height) / 2.0}]
place_row $west west [expr {$channel_c1 - $west_pitch * ([llength $west] - 1) / 2.0}] $west_pitch

# East: the output stream, centred on channel C3 of column E, where the combiner reads both
# spectra and the output FIFO sits
set east [concat [bus out_ready] [bus out_valid] [bus out_last] [bus out_data]]
set east_pitch 2.72
set channel_c3 [expr {($first_top([$wide getName]) + 2 * $row_pitch + $first_top([$wide getName]) + 3 * $row_pitch \
  - $wide_height) / 2.0}]
place_row $east east [expr {$channel_c3 - $east_pitch * ([llength $east] - 1) / 2.0}] $east_pitch

# North: AHB over the register block, which spreads along C4 over columns W and W2
set north [concat [bus hresetn] [bus hsel] [bus htrans] [bus hwrite] [bus hsize] [bus hburst] \
  [bus hprot] [bus hready] [bus haddr] [bus hclk] [bus hwdata] [bus hrdata] [bus hreadyout] [bus hresp]]
set north_pitch 12.42
set columns_w_w2 [list $column_left(W) [expr {$column_left(W2) + $column_width(W2)}]]
set north_middle [expr {([lindex $columns_w_w2 0] + [lindex $columns_w_w2 1]) / 2.0}]
place_row $north north [expr {$north_middle - $north_pitch * ([llength $north] - 1) / 2.0}] $north_pitch

# South: scan. Chain 0 shifts on hclk, chains 1 to 15 on clk_sample, each in its own strip of the
# core. Row R1 stands on the south edge, so the pins go to the strips and gaps beside its macros,
# each chain's pair to the opening nearest the middle of its strip.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
# Openings along the south edge outside the macros of row R1 and their halos: the west strip, the
# three gaps and the east strip
set core_right [expr {[$core xMax] / double($dbu)}]
set openings {}
set low $core_left
foreach column {W W2 E2 E} {
  lappend openings [list $low [expr {$column_left($column) - $halo_um}]]
  set low [expr {$column_left($column) + $column_width($column) + $halo_um}]
}
lappend openings [list $low $core_right]
puts "pins: channels C1 at $channel_c1 and C3 at $channel_c3 um, openings $openings"
set cursor [lmap opening $openings { lindex $opening 0 }]

place_row [concat [bus scan_en] [bus scan_mode]] south [expr {$core_left + 10.0}] 15.0
lset cursor 0 [expr {$core_left + 40.0}]
set scan_in [bus scan_in]
set scan_out [bus scan_out]
set strip [expr {$core_width / 15}]
set pair_pitch 3.68
foreach input $scan_in output $scan_out chain [lsearch -all $scan_in *] {
  set middle [expr {$chain == 0 ? $core_left + 50.0 : $core_left + ($chain - 0.5) * $strip}]
  set best -1
  foreach opening $openings position $cursor index [lsearch -all $openings *] {
    lassign $opening low high
    if {$position + 2 * $pair_pitch > $high} {
      continue
    }
    set distance [expr {abs($middle - min(max($middle, $position), $high))}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "pins.tcl: no room on the south edge for scan chain $chain"
  }
  set position [lindex $cursor $best]
  place_row [list $input $output] south $position $pair_pitch
  lset cursor $best [expr {$position + 2 * $pair_pitch}]
}
