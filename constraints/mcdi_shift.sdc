# mcdi, scan shift mode

set core_period 40.0
set fabric_period 40.0
source constraints/clocks.sdc

# Shift runs with the reset synchronizers bypassed, as on the tester.
set_case_analysis 1 [get_ports test_mode]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl
set fetch_budget 6.0
set pixel_budget 5.3
set vector_budget 6.7
source constraints/core_ports.sdc
source constraints/fabric_ports.sdc
source constraints/test_ports.sdc

set scan_enable_delay [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max $scan_enable_delay -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0.0 -add_delay [get_ports scan_en]

# The tester drives core_rst_n like scan_en, and through test_mode it reaches every clear of the core.
set reset_bound $scan_enable_delay
source constraints/crossings.sdc
