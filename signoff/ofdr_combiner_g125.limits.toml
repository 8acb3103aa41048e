# Polarization-diversity OFDR combiner, 125 MHz speed grade: the specification's sign-off limits.
# The grade keeps the base revision's outline, pins, macros, corners, port budgets and uncertainties;
# its sample clock runs at 125 MHz and every crossing bound is one sample period.
kind = "block"
kit = "sky130hd"
cells = 170000                      # ceiling on synthesis, twice the estimated 85,000 cells

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "met4"                  # signals on met1 to met4
top_supply_layer = "met5"           # met5 carries power

[power]
corner = "ss_100C_1v60"             # static drop judged at the slow corner
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[timing]
max_delay_ns = 8.0                  # bound on every crossing and asynchronous input: one sample period

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# Clocks by mode: 125 MHz sample clock and 50 MHz fabric clock (hclk), both at 25 MHz in scan shift.
[[timing.clock]]
name = "clk_sample"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_sample"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Port budgets by interface, against the mean clock arrival at the port registers.
[[timing.port]]
name = "in_*"                       # west: samples, phase word, sweep start
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "out_*"                      # east: output stream, ready included
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "h*"                         # north: AHB-Lite
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "scan_*"                     # south: scan, a quarter of the clock's period in every mode
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"                          # every other port in scan shift
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_cycles_per_sweep"   # FIGURE cycles_per_sweep of the sustained workload
max = 2048

[[goal]]
figure = "die_area_um2"
max = 5585000                       # the base revision's outline: the grade drops into the same place on the chip
