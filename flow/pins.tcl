# Pins on their sides, grouped by bus and ordered by bit
source $::env(FLOW_DIR)/grid.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set channel_height [expr {$grid_row_pitch - $grid_macro_height}]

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

# West: samples and the sample clock, centred on channel C1 beside the resampler and the first
# FFT stage
set west [concat [bus rst_sample_n] [bus in_sweep_start] [bus in_delay] [bus in_phase] \
  [bus clk_sample] [bus in_sample_a] [bus in_sample_b]]
set west_pitch 8.16
set channel_c1 [expr {$grid_first_top + $channel_height / 2}]
place_row $west west [expr {$channel_c1 - $west_pitch * ([llength $west] - 1) / 2.0}] $west_pitch

# East: the output stream, beside the output FIFO in channel C2. Column E holds 32x256 macros,
# which stand 19.04 um lower than a row's 32x512 macros, so C2 is centred higher there.
set east [concat [bus out_ready] [bus out_valid] [bus out_last] [bus out_data]]
set east_pitch 2.72
set channel_c2 [expr {$grid_first_top + $grid_row_pitch + ($grid_row_pitch - 397.5) / 2}]
place_row $east east [expr {$channel_c2 - $east_pitch * ([llength $east] - 1) / 2.0}] $east_pitch

# North: AHB over the register block, which spreads along C4 over columns W and W2
set north [concat [bus hresetn] [bus hsel] [bus htrans] [bus hwrite] [bus hsize] [bus hburst] \
  [bus hprot] [bus hready] [bus haddr] [bus hclk] [bus hwdata] [bus hrdata] [bus hreadyout] [bus hresp]]
set north_pitch 12.42
set columns_w_w2 [list [expr {$core_left + $grid_west_strip}] \
  [expr {$core_left + $grid_west_strip + 683.1 + $grid_column_gap + 479.78}]]
set north_middle [expr {([lindex $columns_w_w2 0] + [lindex $columns_w_w2 1]) / 2.0}]
place_row $north north [expr {$north_middle - $north_pitch * ([llength $north] - 1) / 2.0}] $north_pitch

# South: scan. Chain 0 shifts on hclk, chains 1 to 15 on clk_sample, each in its own strip of the
# core, so each chain's input and output pins sit together below the middle of its strip.
place_row [concat [bus scan_en] [bus scan_mode]] south 30.0 15.0
set scan_in [bus scan_in]
set scan_out [bus scan_out]
set strip [expr {$core_width / 15}]
foreach input $scan_in output $scan_out chain [lsearch -all $scan_in *] {
  if {$chain == 0} {
    set middle 75.0
  } else {
    set middle [expr {$core_left + ($chain - 0.5) * $strip}]
  }
  place_row [list $input] south [expr {$middle - 7.5}] 0
  place_row [list $output] south [expr {$middle + 7.5}] 0
}
