# Layout views of a final database for the chip: LEF abstract, netlists and DEF
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set out $::env(HANDOFF_DIR)
set name [$block getName]

# Abstract
write_abstract_lef -bloat_occupied_layers $out/$name.lef

# Netlists. The one with supply pins keeps every cell, for LVS against the GDS. The other leaves
# out the cells that carry no logic (fill, decap and taps), for simulation and timing.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *__decap_* [$master getName]]} {
    dict set physical [$master getName] 1
  }
}
write_verilog -include_pwr_gnd $out/${name}_power.v
write_verilog -remove_cells [dict keys $physical] $out/$name.v

# DEF for the extraction, which runs in OpenROAD as sign-off's does
write_def $out/$name.def
