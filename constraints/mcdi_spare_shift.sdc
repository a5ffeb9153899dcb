# mcdi with spare cells, scan shift mode

source constraints/mcdi_shift.sdc

# The second stepping's figures, as in the functional mode
set_clock_uncertainty -hold 0.06 [get_clocks {core_clk fab_clk}]
set_max_transition 1.0 [current_design]
