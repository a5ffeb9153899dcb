# Ports on fab_clk: AHB-Lite, pass-through and the fabric reset

set fabric_outside [at_mean_arrival fab_clk]

set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_outside -max 7.6 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 7.6 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

set passthrough_inputs [get_ports {pt_in_valid pt_in_data[*]}]
set passthrough_outputs [get_ports {pt_out_valid pt_out_data[*]}]
set_input_delay {*}$fabric_outside -max 8.3 $passthrough_inputs
set_input_delay {*}$fabric_outside -min 0.0 $passthrough_inputs
set_output_delay {*}$fabric_outside -max 8.3 $passthrough_outputs
set_output_delay {*}$fabric_outside -min 0.0 $passthrough_outputs

# fab_rst_n deasserts on fab_clk like HRESETn, so recovery and removal are timed from the pin.
set_input_delay {*}$fabric_outside -max 7.6 [get_ports fab_rst_n]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports fab_rst_n]
