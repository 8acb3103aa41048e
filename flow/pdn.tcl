# Power grid: met1 rails, met4 straps over the cells, met5 straps over the whole block

# Supply connections, the SRAMs' vccd1 and vssd1 included
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid. The met5 straps are the block's supply pins and run from the west edge to
# the east edge, where the chip's grid feeds them. Their width follows from the drop budget.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
# Their pitch is a layout setting, 27.14 um unless PDN_MET4_PITCH says otherwise, with the first
# pair half a pitch from the core's west edge
set met4_pitch [expr {[info exists ::env(PDN_MET4_PITCH)] ? $::env(PDN_MET4_PITCH) : 27.14}]
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch $met4_pitch -offset [expr {$met4_pitch / 2.0}]
# The met5 straps keep release 1.0's places, the lowest at y = 35.36 um, wherever the core's south
# edge lies, so that the block's supply pins don't move
set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 27.2 -offset [expr {35.36 - $core_bottom}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: the met5 straps land on the met4 sides of each macro's supply ring
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MX} -halo {10 10 10 10} \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
