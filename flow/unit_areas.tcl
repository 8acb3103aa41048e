# Intended areas of the big units on the memory grid, from the placed macros. The unit placement
# sizes its regions inside them and the floorplan check measures the units against them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Macros by column from the west, each column from the south
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set lefts [lsort -integer -unique [lmap box $macro_boxes { lindex $box 0 }]]
if {[llength $lefts] != 4} {
  error "unit_areas.tcl: the macros stand in [llength $lefts] columns, not 4"
}
foreach column {W W2 E2 E} left $lefts {
  set stack($column) [lsort -integer -index 1 [lmap box $macro_boxes {
    if {[lindex $box 0] != $left} continue
    set box
  }]]
  set column_x0($column) $left
  set column_x1($column) [tcl::mathfunc::max {*}[lmap box $stack($column) { lindex $box 2 }]]
}

# The free slot of a column is its widest space between two macros
proc free_slot {column} {
  upvar stack stack column_x0 column_x0 column_x1 column_x1
  set widest {}
  foreach lower [lrange $stack($column) 0 end-1] upper [lrange $stack($column) 1 end] {
    set space [expr {[lindex $upper 1] - [lindex $lower 3]}]
    if {![llength $widest] || $space > [lindex $widest 0]} {
      set widest [list $space [lindex $lower 3] [lindex $upper 1]]
    }
  }
  return [list $column_x0($column) [lindex $widest 1] $column_x1($column) [lindex $widest 2]]
}

# Channel above the macro of a column counted from the south
proc channel_above {column index} {
  upvar stack stack column_x0 column_x0 column_x1 column_x1
  return [list $column_x0($column) [lindex $stack($column) $index 3] $column_x1($column) \
    [lindex $stack($column) [expr {$index + 1}] 1]]
}

if {[llength $stack(E)] != 4 || [llength $stack(W2)] != 3 || [llength $stack(E2)] != 3} {
  error "unit_areas.tcl: columns W2, E2 and E hold [llength $stack(W2)], [llength $stack(E2)] and\
    [llength $stack(E)] macros, not 3, 3 and 4"
}
set slot_w2 [free_slot W2]
set slot_e2 [free_slot E2]
set channel_c1_e2 [channel_above E2 0]
set channel_c3_e [channel_above E 2]
set channel_c2_w [channel_above W 1]
set gap_w2_e2 [list $column_x1(W2) [lindex $slot_w2 1] $column_x0(E2) [lindex $slot_w2 3]]
set gap_e2_e [list $column_x1(E2) [lindex $slot_e2 1] $column_x0(E) [$core yMax]]
# The west strip starts above the south band, where the banded floorplan has one
set strip_bottom [expr {max([$core yMin], [lindex $stack(W) 0 1] - round(10.0 * $dbu))}]
set west_strip [list [$core xMin] $strip_bottom $column_x0(W) [$core yMax]]
set east_c3 [list $column_x1(E) [lindex $channel_c3_e 1] [$core xMax] [lindex $channel_c3_e 3]]

# Units by instance name, with the boxes each takes in order and the side each box is filled from.
# The resampler spills from the west strip into the channel C2 of column W only where its cells
# outgrow the strip, as in the 125 MHz grade, whose synthesis leaves room for layout.
# The combiner reads both spectra across the full width of the E2 slot and writes the output FIFO
# at the east pins, so it takes the slot from the east. The estimator's state port faces C1 of E2,
# and its weights go to the combiner, so it takes that channel, the gap beside the W2 slot, the
# rest of the E2 slot and then the W2 slot from the east, whose west part is left to the FFT tail
# that reads u_fft.u_delay5 and writes u_fft.u_delay4 there. The output FIFO sits at the east pins
# in C3. IFFT A, IFFT B and the FFT take the rest.
set unit_areas [list \
  resampler {u_resampler.* u_input.*} {} [list [list $west_strip south] [list $channel_c2_w west]] \
  combiner {u_combiner.*} {u_combiner.u_output_fifo.*} [list [list $slot_e2 east]] \
  estimator {u_estimator.*} {} [list [list $channel_c1_e2 west] [list $gap_w2_e2 south] [list $slot_e2 west] \
    [list $slot_w2 east]] \
  output_fifo {u_combiner.u_output_fifo.*} {} [list [list $east_c3 south] [list $channel_c3_e east]]]

# Standard cells of a unit
proc unit_cells {include exclude} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set name [$inst getName]
    if {[lsearch -exact [lmap pattern $include { string match $pattern $name }] 1] < 0} {
      continue
    }
    if {[lsearch -exact [lmap pattern $exclude { string match $pattern $name }] 1] >= 0} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}
