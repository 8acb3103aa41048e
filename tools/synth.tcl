# Synthesis of ofdr_combiner: gatesyn tools/synth.tcl NETLIST STAGES SOURCES..
lassign $argv netlist stages
set sources [lrange $argv 2 end]
set pdk_libs $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd

set_thread_count $::env(THREADS)

# Libraries: the slow corner first, since it sets the units, and the macros last
read_liberty $pdk_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $pdk_libs/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $pdk_libs/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $pdk_libs/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $pdk_libs/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Cells the layout can't take: probes and the low-power cells of other supply schemes
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
# Flip-flops with an enable pin would become sedfxtp at scan replacement, which costs twice the
# delay of a scan mux in front of a plain flop
set_dont_use {sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*}

read_rtl -top ofdr_combiner {*}$sources

# Units stay apart only in name: logic is optimized across their borders, and every cell keeps
# the path of its unit, so that reports and the floorplan check can sort cells by unit
set_keep_hierarchy -all -across

# Registers stay as written, so that the sign-off RTL check and the equivalence check pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(PROJECT_ROOT)/constraints/func.sdc

# A late derate for synthesis alone, over the layout's, leaves room for what placement and routing
# lose; gatesyn keeps no margin of its own. The 125 MHz grade sets it, the base and respin do not.
if {[info exists ::env(SYNTH_LATE_DERATE)] && $::env(SYNTH_LATE_DERATE) ne ""} {
  set_timing_derate -late -cell_delay $::env(SYNTH_LATE_DERATE)
  set_timing_derate -late -net_delay $::env(SYNTH_LATE_DERATE)
}

synthesize -stages $stages

report_results
report_cell_usage > [file rootname $netlist].cells.txt
write_netlist -flat -paths $netlist

