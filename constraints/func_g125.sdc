# Functional mode of ofdr_combiner, 125 MHz speed grade: the base revision's functional constraints with
# the grade's sample period of 8.0 ns, and every crossing and asynchronous-input bound at one sample period
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_sample -period 8.0 [get_ports clk_sample]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.27 [get_clocks clk_sample]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# scan_mode is low in functional use.
set_case_analysis 0 [get_ports scan_mode]
# Sign-off's functional mode holds scan_en low as functional use does; shift.sdc times it. The
# flow leaves it free so that it repairs the shift paths too.
set signoff_run [expr {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]}]
if {$signoff_run} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they get twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# Slew
# The SRAMs' Liberty asks 0.04 ns at their address and mask pins, which no cell meets. The flow
# reads a copy without that limit, and every pin, those included, is held to 0.75 ns, half the
# cells' own limit at the slow corner.
set_max_transition 0.75 [current_design]

# West: samples, phase and grid delay on clk_sample
set sample_edge [at_mean_arrival clk_sample]
set west_inputs [get_ports {in_sample_a[*] in_sample_b[*] in_phase[*] in_delay[*] in_sweep_start}]
set_input_delay {*}$sample_edge -max 3.2 $west_inputs
set_input_delay {*}$sample_edge -min 0.0 $west_inputs

# East: output stream on clk_sample
set_input_delay {*}$sample_edge -max 3.6 [get_ports out_ready]
set_input_delay {*}$sample_edge -min 0.0 [get_ports out_ready]
set east_outputs [get_ports {out_data[*] out_valid out_last}]
set_output_delay {*}$sample_edge -max 3.6 $east_outputs
set_output_delay {*}$sample_edge -min 0.0 $east_outputs

# North: AHB-Lite on hclk
# hresetn is released synchronously to hclk, so it is timed as an AHB input.
set fabric_edge [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_input_delay {*}$fabric_edge -max 11.0 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric_edge -max 11.0 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0.0 $ahb_outputs

# South: scan, a quarter of each clock's period
# Chain 0 shifts on hclk and chains 1 to 15 on clk_sample. scan_en is timed on clk_sample.
set sample_quarter [expr {0.25 * 8.0}]
set sample_scan_in [get_ports {scan_en scan_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set sample_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$sample_edge -max $sample_quarter $sample_scan_in
set_input_delay {*}$sample_edge -min 0.0 $sample_scan_in
set_output_delay {*}$sample_edge -max $sample_quarter $sample_scan_out
set_output_delay {*}$sample_edge -min 0.0 $sample_scan_out
set fabric_quarter [expr {0.25 * 20.0}]
set_input_delay {*}$fabric_edge -max $fabric_quarter [get_ports scan_in[0]]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports scan_in[0]]
set_output_delay {*}$fabric_edge -max $fabric_quarter [get_ports scan_out[0]]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports scan_out[0]]

# Crossings
if {!$signoff_run} {
  # In the flow scan_en is free, and its paths into the fabric's scan flops are used only in
  # shift, where shift.sdc times both clocks together. Here they are no crossing, so they are cut.
  set_false_path -from [get_ports scan_en] -to [get_clocks hclk]
}
# Sample to fabric: STOPPED, the reset state and the sticky bits through synchronizers, the
# acknowledges, and the counter snapshot, which stays put until the fabric has seen its
# acknowledge two hclk edges later.
# The bound keeps each bit settled within a sample period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks hclk]
# Hold between the asynchronous clocks is left to the synchronizers
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks hclk]
# Fabric to sample: ENABLE through a synchronizer, the requests, and the values held for a
# handshake (averaging weight, clear mask, snapshot select), which the sample side takes only
# once the request has passed its synchronizer. The bound keeps them settled before that.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_sample]
# Hold between the asynchronous clocks is left to the synchronizers
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_sample]

# The sample reset is asynchronous and reaches only the reset synchronizer, whose release is
# timed on clk_sample. The bound keeps its assertion within a sample period.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_sample_n]
if {$signoff_run} {
  # Its assertion has no hold requirement
  set_false_path -hold -from [get_ports rst_sample_n]
} else {
  # In shift mode rst_sample_n is timed like any sample input, and its release must come after the
  # synchronizer's own flops are clocked at the end of the tree. The flow keeps that removal check
  # here, with an early arrival only, so that hold repair pads the path into those flops.
  set_input_delay {*}$sample_edge -min 0.0 [get_ports rst_sample_n]
}
