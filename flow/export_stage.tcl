# DEF and netlist of a saved stage, for OpenROAD, sign-off and the equivalence check
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DIR)/ofdr_combiner.def
write_verilog $::env(STAGE_DIR)/ofdr_combiner.v

# Names of the logic cells, without macros, taps and fill, for the floorplan check's start density
set names [open $::env(STAGE_DIR)/logic_cells.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    puts $names [$inst getName]
  }
}
close $names

# Feed points of the supply straps at the west and east edges, for the drop analysis
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [[$block getDieArea] xMax]
set feeds [open $::env(STAGE_DIR)/supply_feeds.txt w]
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met5" && [$wire xMin] == 0 && [$wire xMax] == $width} {
        set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
        lappend points [format {["met5", %.2f, %.2f]} 1.0 $y] [format {["met5", %.2f, %.2f]} [expr {$width / double($dbu) - 1.0}] $y]
      }
    }
  }
  puts $feeds "sources.$name = \[[join $points {, }]\]"
}
close $feeds
