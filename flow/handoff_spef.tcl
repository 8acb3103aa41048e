# Parasitics of a final layout with the kit's calibre rules, max RC for the slow corner and min RC
# for the fast one. This runs in OpenROAD from the DEF, because sign-off extracts there: the place
# and route tool's own extractor gave 18% more capacitance on the median net (run handoff-1).
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(PROJECT_ROOT)/build/lib/sky130_sram_*.lef] {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Cut resistances of the kit's nominal technology LEF, which the platform's LEF leaves at zero
set tech_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set channel [open $tech_lef]
set layer ""
set type ""
set cuts 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
    set type ""
  } elseif {[regexp {^\s+TYPE (\S+) ;} $line -> type]} {
  } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "handoff_spef.tcl: cut layer $layer of $tech_lef is not in the database"
    }
    $tech_layer setResistance $ohms
    incr cuts
  } elseif {[regexp {^END (\S+)} $line -> ended] && $ended eq $layer} {
    set layer ""
  }
}
close $channel
if {$cuts != 5} {
  error "handoff_spef.tcl: $cuts cut resistances in $tech_lef, expected mcon and via to via4"
}

set rc $::env(HANDOFF_RC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $::env(HANDOFF_SPEF)
