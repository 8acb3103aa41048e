# Sign-off configuration of the base revision; the specification's limits come from the included file.
include = "signoff/ofdr_combiner.limits.toml"
design = "design.json"

# The synthesis of the RTL as it stands (make synth-rtl); the layout starts from a synthesis through
# SYNTH_PATCHES, and its ECO stage brings it to this RTL
[files]
synth = "build/synth_rtl/ofdr_combiner.v"
def = "build/flow/final/ofdr_combiner.def"
gds = "build/flow/final/ofdr_combiner.gds"

# The kit's SRAM LEFs carry no antenna gate area; the flow reads copies with 0.06 um2 on each
# input pin (made by the Makefile), so that the router protects those pins.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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

# The chip's grid feeds the block at the ends of its met5 straps on the west and east edges. The
# points are written by flow/export_stage.tcl (supply_feeds.txt) from the layout, and the two
# sources lines below are generated from that file by flow/power_sources.py (make power-sources);
# make check-power fails when they differ from the routed layout.
[power]
sources.VDD = [["met5", 1.00, 2034.56], ["met5", 2699.00, 2034.56], ["met5", 1.00, 2007.36], ["met5", 2699.00, 2007.36], ["met5", 1.00, 1980.16], ["met5", 2699.00, 1980.16], ["met5", 1.00, 1952.96], ["met5", 2699.00, 1952.96], ["met5", 1.00, 1925.76], ["met5", 2699.00, 1925.76], ["met5", 1.00, 1898.56], ["met5", 2699.00, 1898.56], ["met5", 1.00, 1871.36], ["met5", 2699.00, 1871.36], ["met5", 1.00, 1844.16], ["met5", 2699.00, 1844.16], ["met5", 1.00, 1816.96], ["met5", 2699.00, 1816.96], ["met5", 1.00, 1789.76], ["met5", 2699.00, 1789.76], ["met5", 1.00, 1762.56], ["met5", 2699.00, 1762.56], ["met5", 1.00, 1735.36], ["met5", 2699.00, 1735.36], ["met5", 1.00, 1708.16], ["met5", 2699.00, 1708.16], ["met5", 1.00, 1680.96], ["met5", 2699.00, 1680.96], ["met5", 1.00, 1653.76], ["met5", 2699.00, 1653.76], ["met5", 1.00, 1626.56], ["met5", 2699.00, 1626.56], ["met5", 1.00, 1599.36], ["met5", 2699.00, 1599.36], ["met5", 1.00, 1572.16], ["met5", 2699.00, 1572.16], ["met5", 1.00, 1544.96], ["met5", 2699.00, 1544.96], ["met5", 1.00, 1517.76], ["met5", 2699.00, 1517.76], ["met5", 1.00, 1490.56], ["met5", 2699.00, 1490.56], ["met5", 1.00, 1463.36], ["met5", 2699.00, 1463.36], ["met5", 1.00, 1436.16], ["met5", 2699.00, 1436.16], ["met5", 1.00, 1408.96], ["met5", 2699.00, 1408.96], ["met5", 1.00, 1381.76], ["met5", 2699.00, 1381.76], ["met5", 1.00, 1354.56], ["met5", 2699.00, 1354.56], ["met5", 1.00, 1327.36], ["met5", 2699.00, 1327.36], ["met5", 1.00, 1300.16], ["met5", 2699.00, 1300.16], ["met5", 1.00, 1272.96], ["met5", 2699.00, 1272.96], ["met5", 1.00, 1245.76], ["met5", 2699.00, 1245.76], ["met5", 1.00, 1218.56], ["met5", 2699.00, 1218.56], ["met5", 1.00, 1191.36], ["met5", 2699.00, 1191.36], ["met5", 1.00, 1164.16], ["met5", 2699.00, 1164.16], ["met5", 1.00, 1136.96], ["met5", 2699.00, 1136.96], ["met5", 1.00, 1109.76], ["met5", 2699.00, 1109.76], ["met5", 1.00, 1082.56], ["met5", 2699.00, 1082.56], ["met5", 1.00, 1055.36], ["met5", 2699.00, 1055.36], ["met5", 1.00, 1028.16], ["met5", 2699.00, 1028.16], ["met5", 1.00, 1000.96], ["met5", 2699.00, 1000.96], ["met5", 1.00, 973.76], ["met5", 2699.00, 973.76], ["met5", 1.00, 946.56], ["met5", 2699.00, 946.56], ["met5", 1.00, 919.36], ["met5", 2699.00, 919.36], ["met5", 1.00, 892.16], ["met5", 2699.00, 892.16], ["met5", 1.00, 864.96], ["met5", 2699.00, 864.96], ["met5", 1.00, 837.76], ["met5", 2699.00, 837.76], ["met5", 1.00, 810.56], ["met5", 2699.00, 810.56], ["met5", 1.00, 783.36], ["met5", 2699.00, 783.36], ["met5", 1.00, 756.16], ["met5", 2699.00, 756.16], ["met5", 1.00, 728.96], ["met5", 2699.00, 728.96], ["met5", 1.00, 701.76], ["met5", 2699.00, 701.76], ["met5", 1.00, 674.56], ["met5", 2699.00, 674.56], ["met5", 1.00, 647.36], ["met5", 2699.00, 647.36], ["met5", 1.00, 620.16], ["met5", 2699.00, 620.16], ["met5", 1.00, 592.96], ["met5", 2699.00, 592.96], ["met5", 1.00, 565.76], ["met5", 2699.00, 565.76], ["met5", 1.00, 538.56], ["met5", 2699.00, 538.56], ["met5", 1.00, 511.36], ["met5", 2699.00, 511.36], ["met5", 1.00, 484.16], ["met5", 2699.00, 484.16], ["met5", 1.00, 456.96], ["met5", 2699.00, 456.96], ["met5", 1.00, 429.76], ["met5", 2699.00, 429.76], ["met5", 1.00, 402.56], ["met5", 2699.00, 402.56], ["met5", 1.00, 375.36], ["met5", 2699.00, 375.36], ["met5", 1.00, 348.16], ["met5", 2699.00, 348.16], ["met5", 1.00, 320.96], ["met5", 2699.00, 320.96], ["met5", 1.00, 293.76], ["met5", 2699.00, 293.76], ["met5", 1.00, 266.56], ["met5", 2699.00, 266.56], ["met5", 1.00, 239.36], ["met5", 2699.00, 239.36], ["met5", 1.00, 212.16], ["met5", 2699.00, 212.16], ["met5", 1.00, 184.96], ["met5", 2699.00, 184.96], ["met5", 1.00, 157.76], ["met5", 2699.00, 157.76], ["met5", 1.00, 130.56], ["met5", 2699.00, 130.56], ["met5", 1.00, 103.36], ["met5", 2699.00, 103.36], ["met5", 1.00, 76.16], ["met5", 2699.00, 76.16], ["met5", 1.00, 48.96], ["met5", 2699.00, 48.96]]
sources.VSS = [["met5", 1.00, 2020.96], ["met5", 2699.00, 2020.96], ["met5", 1.00, 1993.76], ["met5", 2699.00, 1993.76], ["met5", 1.00, 1966.56], ["met5", 2699.00, 1966.56], ["met5", 1.00, 1939.36], ["met5", 2699.00, 1939.36], ["met5", 1.00, 1912.16], ["met5", 2699.00, 1912.16], ["met5", 1.00, 1884.96], ["met5", 2699.00, 1884.96], ["met5", 1.00, 1857.76], ["met5", 2699.00, 1857.76], ["met5", 1.00, 1830.56], ["met5", 2699.00, 1830.56], ["met5", 1.00, 1803.36], ["met5", 2699.00, 1803.36], ["met5", 1.00, 1776.16], ["met5", 2699.00, 1776.16], ["met5", 1.00, 1748.96], ["met5", 2699.00, 1748.96], ["met5", 1.00, 1721.76], ["met5", 2699.00, 1721.76], ["met5", 1.00, 1694.56], ["met5", 2699.00, 1694.56], ["met5", 1.00, 1667.36], ["met5", 2699.00, 1667.36], ["met5", 1.00, 1640.16], ["met5", 2699.00, 1640.16], ["met5", 1.00, 1612.96], ["met5", 2699.00, 1612.96], ["met5", 1.00, 1585.76], ["met5", 2699.00, 1585.76], ["met5", 1.00, 1558.56], ["met5", 2699.00, 1558.56], ["met5", 1.00, 1531.36], ["met5", 2699.00, 1531.36], ["met5", 1.00, 1504.16], ["met5", 2699.00, 1504.16], ["met5", 1.00, 1476.96], ["met5", 2699.00, 1476.96], ["met5", 1.00, 1449.76], ["met5", 2699.00, 1449.76], ["met5", 1.00, 1422.56], ["met5", 2699.00, 1422.56], ["met5", 1.00, 1395.36], ["met5", 2699.00, 1395.36], ["met5", 1.00, 1368.16], ["met5", 2699.00, 1368.16], ["met5", 1.00, 1340.96], ["met5", 2699.00, 1340.96], ["met5", 1.00, 1313.76], ["met5", 2699.00, 1313.76], ["met5", 1.00, 1286.56], ["met5", 2699.00, 1286.56], ["met5", 1.00, 1259.36], ["met5", 2699.00, 1259.36], ["met5", 1.00, 1232.16], ["met5", 2699.00, 1232.16], ["met5", 1.00, 1204.96], ["met5", 2699.00, 1204.96], ["met5", 1.00, 1177.76], ["met5", 2699.00, 1177.76], ["met5", 1.00, 1150.56], ["met5", 2699.00, 1150.56], ["met5", 1.00, 1123.36], ["met5", 2699.00, 1123.36], ["met5", 1.00, 1096.16], ["met5", 2699.00, 1096.16], ["met5", 1.00, 1068.96], ["met5", 2699.00, 1068.96], ["met5", 1.00, 1041.76], ["met5", 2699.00, 1041.76], ["met5", 1.00, 1014.56], ["met5", 2699.00, 1014.56], ["met5", 1.00, 987.36], ["met5", 2699.00, 987.36], ["met5", 1.00, 960.16], ["met5", 2699.00, 960.16], ["met5", 1.00, 932.96], ["met5", 2699.00, 932.96], ["met5", 1.00, 905.76], ["met5", 2699.00, 905.76], ["met5", 1.00, 878.56], ["met5", 2699.00, 878.56], ["met5", 1.00, 851.36], ["met5", 2699.00, 851.36], ["met5", 1.00, 824.16], ["met5", 2699.00, 824.16], ["met5", 1.00, 796.96], ["met5", 2699.00, 796.96], ["met5", 1.00, 769.76], ["met5", 2699.00, 769.76], ["met5", 1.00, 742.56], ["met5", 2699.00, 742.56], ["met5", 1.00, 715.36], ["met5", 2699.00, 715.36], ["met5", 1.00, 688.16], ["met5", 2699.00, 688.16], ["met5", 1.00, 660.96], ["met5", 2699.00, 660.96], ["met5", 1.00, 633.76], ["met5", 2699.00, 633.76], ["met5", 1.00, 606.56], ["met5", 2699.00, 606.56], ["met5", 1.00, 579.36], ["met5", 2699.00, 579.36], ["met5", 1.00, 552.16], ["met5", 2699.00, 552.16], ["met5", 1.00, 524.96], ["met5", 2699.00, 524.96], ["met5", 1.00, 497.76], ["met5", 2699.00, 497.76], ["met5", 1.00, 470.56], ["met5", 2699.00, 470.56], ["met5", 1.00, 443.36], ["met5", 2699.00, 443.36], ["met5", 1.00, 416.16], ["met5", 2699.00, 416.16], ["met5", 1.00, 388.96], ["met5", 2699.00, 388.96], ["met5", 1.00, 361.76], ["met5", 2699.00, 361.76], ["met5", 1.00, 334.56], ["met5", 2699.00, 334.56], ["met5", 1.00, 307.36], ["met5", 2699.00, 307.36], ["met5", 1.00, 280.16], ["met5", 2699.00, 280.16], ["met5", 1.00, 252.96], ["met5", 2699.00, 252.96], ["met5", 1.00, 225.76], ["met5", 2699.00, 225.76], ["met5", 1.00, 198.56], ["met5", 2699.00, 198.56], ["met5", 1.00, 171.36], ["met5", 2699.00, 171.36], ["met5", 1.00, 144.16], ["met5", 2699.00, 144.16], ["met5", 1.00, 116.96], ["met5", 2699.00, 116.96], ["met5", 1.00, 89.76], ["met5", 2699.00, 89.76], ["met5", 1.00, 62.56], ["met5", 2699.00, 62.56], ["met5", 1.00, 35.36], ["met5", 2699.00, 35.36]]
