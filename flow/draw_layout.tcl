# Picture of a layout from its DEF
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $sram_lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(LAYOUT_DEF)

# Cells, macros, blockages and pins; the grid and the rows would cover them
proc draw_view {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  set block [ord::get_db_block]
  set height [expr {[[$block getBBox] getDY] / double([$block getDbUnitsPerMicron])}]
  set pixels [expr {[info exists ::env(LAYOUT_PIXELS)] ? $::env(LAYOUT_PIXELS) : 900}]
  save_image -resolution [expr {$height / $pixels}] $::env(LAYOUT_PNG)

  # Placement density over the cells' outlines
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  save_image -resolution [expr {$height / $pixels}] $::env(DENSITY_PNG)
}
gui::show draw_view false
