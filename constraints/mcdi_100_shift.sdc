# mcdi at 100 MHz, scan shift mode: the released block's shift constraints with the speed grade's
# 60 ps of hold uncertainty and 1.0 ns on data nets

source constraints/mcdi_shift.sdc

set_clock_uncertainty -hold 0.06 [get_clocks {core_clk fab_clk}]
set_max_transition 1.0 [current_design]
