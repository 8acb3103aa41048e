# The ECO placement check on a routed database with one new buffer aimed into an SRAM
# (MOVE_CASE=aimed), aimed there and taken out again before the round ends, as the combined repair
# does with a round that costs slack (MOVE_CASE=undone), or left without a place (MOVE_CASE=unplaced)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(PROJECT_ROOT)/build/lib/sky130_sram_*.lib] {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
source $::env(PROJECT_ROOT)/flow/placement_check.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [$block findInst u_fft.u_delay4.u_macro]
if {$macro eq "NULL"} {
  error "eco_cell_moved: no u_fft.u_delay4.u_macro in $::env(STAGE_ODB)"
}

# The first address pin of the macro that a standard cell drives
set load ""
foreach iterm [$macro getITerms] {
  if {![string match addr0* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
    continue
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
      set load $iterm
      break
    }
  }
  if {$load ne ""} {
    break
  }
}
if {$load eq ""} {
  error "eco_cell_moved: no address pin of [$macro getName] has a standard cell driver"
}

remove_fillers
eco_placement::start "eco test" $::env(ECO_MOVE_LIMIT)
eco_placement::begin_round slew
set box [$macro getBBox]
set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
set pin "[$macro getName]/[[$load getMTerm] getName]"
set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins $pin] -location $centre \
  -buffer_name moved_buffer]
set inst [$block findInst [get_full_name $buffer]]
switch $::env(MOVE_CASE) {
  aimed - undone {
    $inst setPlacementStatus PLACED
    puts "eco_cell_moved: [$inst getName] before $pin, aimed at the macro's centre ([join $centre {, }]) um"
  }
  unplaced {
    $inst setPlacementStatus UNPLACED
    puts "eco_cell_moved: [$inst getName] before $pin, left without a place"
  }
  default {
    error "eco_cell_moved: MOVE_CASE is aimed, undone or unplaced, not '$::env(MOVE_CASE)'"
  }
}
detailed_placement
if {$::env(MOVE_CASE) eq "undone"} {
  set name [get_full_name $buffer]
  remove_buffers [list $buffer]
  puts "eco_cell_moved: $name taken out again"
}
eco_placement::end_round
