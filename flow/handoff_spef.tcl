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

# The kit's cut resistances and calibre rules, as the flow's last stages extract
source $::env(PROJECT_ROOT)/flow/extraction.tcl
set_cut_resistances
set corner [dict get {max slow min fast} $::env(HANDOFF_RC)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules($corner)
write_spef $::env(HANDOFF_SPEF)
