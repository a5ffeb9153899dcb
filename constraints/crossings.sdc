# Clock crossings and the asynchronous core reset

# core_clk and fab_clk are asynchronous, and every crossing enters a synchronizer or is held data that
# one qualifies. We bound each direction to one core period, so no path wanders, and drop its hold check.
set crossing_bound $core_period

# core to fabric: the acknowledge, idle and done synchronizers and the block count they qualify
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# fabric to core: the request synchronizer, the fabric reset copy and the configuration shadow
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# core_rst_n asserts at any time and is released through the reset synchronizers, so it has no input
# delay. Its wire to the synchronizers and the clear pins is bounded instead, with no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
