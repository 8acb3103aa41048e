# Layout views of a final database for the chip: LEF abstract, netlists and SPEF
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(PROJECT_ROOT)/build/lib/sky130_sram_*.lib] {
  read_liberty $lib
}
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

# Cut resistances of the kit's nominal technology LEF, which the platform's LEF leaves at zero and
# sign-off's extraction counts
set tech_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set channel [open $tech_lef]
set layer ""
set cuts 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
    set type ""
  } elseif {[regexp {^\s+TYPE (\S+) ;} $line -> type]} {
  } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "handoff_layout.tcl: cut layer $layer of $tech_lef is not in the database"
    }
    $tech_layer setResistance $ohms
    incr cuts
  } elseif {[regexp {^END (\S+)} $line -> ended] && $ended eq $layer} {
    set layer ""
  }
}
close $channel
if {$cuts != 5} {
  error "handoff_layout.tcl: $cuts cut resistances in $tech_lef, expected mcon and via to via4"
}

# Parasitics with the kit's calibre rules: max for the slow corner, min for the fast one
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach rc {max min} {
  extract_parasitics -ext_model_file $rules.$rc.calibre
  write_spef $out/${name}_$rc.spef
}
