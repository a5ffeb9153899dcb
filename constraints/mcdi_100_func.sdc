# mcdi at 100 MHz, functional mode

set core_period 10.0
set fabric_period 15.151
source constraints/clocks.sdc

# The speed grade takes the second stepping's figures from the start: 60 ps of hold uncertainty on
# both clocks and 1.0 ns on data nets. Clock nets keep their 0.6 ns limit from clocks.sdc.
set_clock_uncertainty -hold 0.06 [get_clocks {core_clk fab_clk}]

# Scan and test logic are idle in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode bypasses the reset synchronizers; functional mode never does.
set_case_analysis 0 [get_ports test_mode]

source constraints/environment.sdc
set_max_transition 1.0 [current_design]
source /opt/signoff/sdc.tcl

# Port budgets keep the released block's share of the core period.
set fetch_budget 4.5
set pixel_budget 3.975
set vector_budget 5.025
source constraints/core_ports.sdc
source constraints/fabric_ports.sdc
source constraints/test_ports.sdc
source constraints/crossings.sdc
