# mcdi with spare cells, functional mode

source constraints/mcdi_func.sdc

# The spare revision is a new layout at the second stepping's figures: 60 ps of hold uncertainty on
# both clocks and 1.0 ns on data nets. Clock nets keep their 0.6 ns limit from clocks.sdc.
set_clock_uncertainty -hold 0.06 [get_clocks {core_clk fab_clk}]
set_max_transition 1.0 [current_design]
