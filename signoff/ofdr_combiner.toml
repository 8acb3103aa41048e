# Sign-off configuration of the base revision; the specification's limits come from the included file.
include = "signoff/ofdr_combiner.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ofdr_combiner.v"
def = "build/flow/final/ofdr_combiner.def"
gds = "build/flow/final/ofdr_combiner.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports are stitched by the layout flow; functional comparison holds shift off.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches 16 chains after global placement"

# SRAM pins whose Liberty slew limit of 0.04 ns no cell meets
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the macros' Liberty asks 0.04 ns at address and mask pins, which no cell of the kit drives; the SDC holds them to 0.75 ns"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "a slave without protection or burst behaviour of its own needs neither hburst nor hprot, and htrans[0] only tells SEQ from NONSEQ"

# Crossings between clk_sample and hclk, and the asynchronous sample reset
[[crossing]]
scheme = "reset"
from = ["rst_sample_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the two-flop reset synchronizer; scan_mode bypasses it in shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.control_enable", "u_registers.control_request", "u_registers.clear_request", "u_registers.snapshot_request"]
reason = "fabric levels and requests into two-flop synchronizers in the sample-side registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_registers.stopped_flag", "u_sample_registers.released", "u_sample_registers.sticky", "u_sample_registers.control_acknowledge", "u_sample_registers.clear_acknowledge", "u_sample_registers.snapshot_acknowledge"]
reason = "sample-domain levels and acknowledges into two-flop synchronizers in the fabric registers, one per bit"

[[crossing]]
scheme = "qualified"
from = ["u_registers.control_avg_shift", "u_registers.clear_mask", "u_registers.snapshot_select"]
reason = "held from request until the acknowledge falls, and taken only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_sample_registers.snapshot_count"]
reason = "held from acknowledge to the next request, and loaded into hrdata only while the synchronized acknowledge is high"
