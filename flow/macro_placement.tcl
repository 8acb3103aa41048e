# Memory grid: four columns of four slots, with the free slots of the two narrow columns in rows
# R2 and R3, corner to corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slots by instance, as column, row and orientation (R0 is N, MX is FS). Columns from the west:
# W and W2 hold the FFT, E2 the spectra and the estimator state, E the reorder banks. The free
# slot of W2 in row R2 takes the FFT tail and the estimator beside the state's port in C1. The free
# slot of E2 in row R3 takes the combiner between the read faces of the two spectra, which face
# channels C2 and C3.
set slots {
  u_fft.u_twiddle.*               W  4 MX
  u_fft.u_delay2.*                W  3 R0
  u_fft.u_delay1_upper.*          W  2 R0
  u_fft.u_delay1_lower.*          W  1 R0
  u_fft.u_delay3.*                W2 4 R0
  u_fft.u_delay4.*                W2 3 R0
  u_fft.u_delay5.*                W2 1 R0
  u_segment_buffer.u_spectrum_b.* E2 4 MX
  u_segment_buffer.u_spectrum_a.* E2 2 R0
  u_estimator.u_state.*           E2 1 MX
  u_reorder.u_bank3.*             E  4 MX
  u_reorder.u_bank2.*             E  3 MX
  u_reorder.u_bank1.*             E  2 R0
  u_reorder.u_bank0.*             E  1 R0
}

source $::env(FLOW_DIR)/memory_grid.tcl

# Place each macro in the slot that its name matches
set halo [expr {round($halo_um * $dbu)}]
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
  set top [expr {$row == 1 ? $first_top([$master getName]) : $first_top([$wide getName]) + ($row - 1) * $row_pitch}]
  set bottom [expr {$top - $height}]
  place_macro -macro_name $name -location [list $column_left($column) $bottom] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts "macro $name [$master getName] column $column row $row $orientation at $column_left($column) $bottom"
}
