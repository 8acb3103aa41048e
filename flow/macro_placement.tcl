# Memory grid: four columns of macros in four rows
source $::env(FLOW_DIR)/grid.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slots by instance, as column, row and orientation (R0 is N, MX is FS). The upper stage-1 delay
# is mirrored, so that the read faces of both stage-1 delays meet in channel C1 beside the first
# butterfly. In column E the state macro stands on the free slot of row R1, where the estimator
# has its region, with its read-modify-write face down. Spectrum A is mirrored above it, so that
# both spectrum memories are written from C3.
set slots {
  u_fft.u_twiddle.*         W  4 MX
  u_fft.u_delay2.*          W  3 R0
  u_fft.u_delay1_upper.*    W  2 MX
  u_fft.u_delay1_lower.*    W  1 R0
  u_fft.u_delay3.*          W2 4 R0
  u_fft.u_delay4.*          W2 3 R0
  u_fft.u_delay5.*          W2 2 R0
  u_reorder.u_bank3.*       M  4 MX
  u_reorder.u_bank2.*       M  3 MX
  u_reorder.u_bank1.*       M  2 R0
  u_reorder.u_bank0.*       M  1 R0
  u_estimator.u_state.*     E  2 R0
  u_segment_buffer.u_spectrum_a.* E 3 MX
  u_segment_buffer.u_spectrum_b.* E 4 R0
}

# Top edges on the grid's rows
set row_top(1) $grid_first_top
foreach row {2 3 4} {
  set row_top($row) [expr {$row_top([expr {$row - 1}]) + $grid_row_pitch}]
}

# Columns from the west
set wide [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set narrow [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set column_width(W) [expr {[$wide getWidth] / double($dbu)}]
set column_width(W2) [expr {[$narrow getWidth] / double($dbu)}]
set column_width(M) [expr {[$wide getWidth] / double($dbu)}]
set column_width(E) [expr {[$narrow getWidth] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set column_left(W) [expr {$core_left + $grid_west_strip}]
set column_left(W2) [expr {$column_left(W) + $column_width(W) + $grid_column_gap}]
set column_left(M) [expr {$column_left(W2) + $column_width(W2) + $grid_column_gap}]
set column_left(E) [expr {$column_left(M) + $column_width(M) + $grid_column_gap}]

# Place each macro in the slot that its name matches
set halo [expr {round(10.0 * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set slot ""
  foreach {pattern column row orientation} $slots {
    if {[string match $pattern $name]} {
      set slot [list $column $row $orientation]
      break
    }
  }
  if {$slot eq ""} {
    error "macro_placement.tcl: $name ([$master getName]) matches no slot"
  }
  lassign $slot column row orientation
  set height [expr {[$master getHeight] / double($dbu)}]
  set bottom [expr {$row_top($row) - $height}]
  place_macro -macro_name $name -location [list $column_left($column) $bottom] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts "macro $name [$master getName] column $column row $row $orientation at $column_left($column) $bottom"
}
