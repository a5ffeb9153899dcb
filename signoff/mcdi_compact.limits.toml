# Ocotillo-MCDI, the specification's limits for mcdi_compact, the area-recovered derivative.
# mcdi_lp's function, clocks, macros, ports, pin sides and power in the next chip's smaller slot,
# with the second stepping's correlation figures: 60 ps hold uncertainty and 1.0 ns on data nets.
# Corners are the kit's defaults: ss_100C_1v60 for setup, ff_n40C_1v95 for hold too.

kind = "block"
kit = "sky130hd"

# planned size is about 36,000 cells; this is the ceiling
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0 }

[timing]
max_slew_ns = 1.0

# clock periods by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 13.333

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 15.151

[[timing.clock]]
name = ["core_clk", "fab_clk"]
modes = ["shift"]
period_ns = 40.0

# uncertainty, [hold, setup]
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "shift"]
uncertainty_ns = [0.06, 0.4]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func", "shift"]
uncertainty_ns = [0.06, 0.45]

# port budgets by interface
[[timing.port]]
name = ["fetch_*"]
modes = ["func", "shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["pix_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["vec_*"]
modes = ["func", "shift"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 7.6]
output_ns = [0.0, 7.6]

[[timing.port]]
name = ["pt_*"]
modes = ["func", "shift"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

# the fabric reset deasserts synchronously, as AHB's HRESETn
[[timing.port]]
name = ["fab_rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 7.6]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# real-time 480i60 and 576i50: 231 core cycles a block
[[goal]]
figure = "bench_block_cycles"
max = 231

# the next chip's slot, at most 2,760 x 1,520 um; width and height are checked by the project
[[goal]]
figure = "die_area_um2"
max = 4195200

# power at tt on the workload, 4 mW of each SRAM included, as mcdi_lp
[[goal]]
figure = "power_mw"
max = 105.0
