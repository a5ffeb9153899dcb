# functional constraints and a delay on a port that the design lacks
source constraints/mcdi_func.sdc
set_input_delay -clock core_clk 1.0 [get_ports fetch_strobe]
