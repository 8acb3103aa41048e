# Scan shift mode of ofdr_combiner: both clocks at 25 MHz
source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clock pins from one timing generator, in phase, so in this mode the two
# clocks are timed together and no path between them is a crossing.
create_clock -name clk_sample -period 40.0 [get_ports clk_sample]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.27 [get_clocks clk_sample]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# scan_mode is high for the whole test, so the reset synchronizer passes rst_sample_n straight
# to the sample registers. scan_en stays free: shift and capture cycles are both timed.
set_case_analysis 1 [get_ports scan_mode]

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

# Every port at a quarter of its clock's period
set sample_edge [at_mean_arrival clk_sample]
set fabric_edge [at_mean_arrival hclk]
set quarter [expr {0.25 * 40.0}]

# West and east on clk_sample. The tester holds rst_sample_n like any other input here, and it
# reaches the sample registers through the scan_mode bypass of the reset synchronizer.
set sample_inputs [get_ports {rst_sample_n in_sample_a[*] in_sample_b[*] in_phase[*] in_delay[*] in_sweep_start out_ready}]
set_input_delay {*}$sample_edge -max $quarter $sample_inputs
set_input_delay {*}$sample_edge -min 0.0 $sample_inputs
set sample_outputs [get_ports {out_data[*] out_valid out_last}]
set_output_delay {*}$sample_edge -max $quarter $sample_outputs
set_output_delay {*}$sample_edge -min 0.0 $sample_outputs

# North on hclk
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_input_delay {*}$fabric_edge -max $quarter $ahb_inputs
set_input_delay {*}$fabric_edge -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric_edge -max $quarter $ahb_outputs
set_output_delay {*}$fabric_edge -min 0.0 $ahb_outputs

# South: chain 0 shifts on hclk and chains 1 to 15 on clk_sample. scan_en is timed on clk_sample.
set sample_scan_in [get_ports {scan_en scan_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set sample_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$sample_edge -max $quarter $sample_scan_in
set_input_delay {*}$sample_edge -min 0.0 $sample_scan_in
set_output_delay {*}$sample_edge -max $quarter $sample_scan_out
set_output_delay {*}$sample_edge -min 0.0 $sample_scan_out
set_input_delay {*}$fabric_edge -max $quarter [get_ports scan_in[0]]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports scan_in[0]]
set_output_delay {*}$fabric_edge -max $quarter [get_ports scan_out[0]]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports scan_out[0]]
