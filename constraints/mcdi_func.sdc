# mcdi, functional mode

set core_period 13.333
set fabric_period 15.151
source constraints/clocks.sdc

# Scan and test logic are idle in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode bypasses the reset synchronizers; functional mode never does.
set_case_analysis 0 [get_ports test_mode]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl
set fetch_budget 6.0
set pixel_budget 5.3
set vector_budget 6.7
source constraints/core_ports.sdc
source constraints/fabric_ports.sdc
source constraints/test_ports.sdc
source constraints/crossings.sdc
