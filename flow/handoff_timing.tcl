# Timing view or constraints of a final database, in a session with one corner alone. With
# several corners loaded, the fast view would take the slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [glob $::env(PROJECT_ROOT)/build/lib/sky130_sram_*.lib] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The port delays count from the registers' clock arrivals, so the wires are read before the
# constraints, and again after them, since a set_load that follows a SPEF is not timed until then.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

set name [[ord::get_db_block] getName]
if {[info exists ::env(HANDOFF_LIBERTY)]} {
  write_timing_model -library_name ${name}_$corner -cell_name $name $::env(HANDOFF_LIBERTY)
}
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  write_sdc -digits 4 $::env(HANDOFF_SDC_OUT)
}
