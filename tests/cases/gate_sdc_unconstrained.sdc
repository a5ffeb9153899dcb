# clocks and case analysis only: no port has a delay
set core_period 13.333
set fabric_period 15.151
source constraints/clocks.sdc
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
