# Clock crossings and the asynchronous core reset

# core_clk and fab_clk are asynchronous, and every crossing enters a synchronizer or is held data that
# one qualifies. We bound each direction to one core period, so no path wanders, and drop its hold check.
set crossing_bound $core_period

# core to fabric: the acknowledge, idle and done synchronizers and the block count they qualify
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# fabric to core: the request synchronizer, the fabric reset's two synchronizers and the
# configuration shadow
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# bound on core_rst_n's wire, unless the mode has set one
# In shift, test_mode hands the pin to every clear of the core, so the shift constraints set a bound
# of their own before this file.
if {![info exists reset_bound]} {
    set reset_bound 6.0
}

# core_rst_n asserts at any time. It clears the core's reset synchronizer and is sampled by the
# fabric's synchronizer of its level, so its wire to both is bounded, with no hold check. The zero
# input delay on core_clk only gives the pin an arrival, without which the synchronizer's data pin
# would be an unconstrained endpoint.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
