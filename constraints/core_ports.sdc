# Ports on core_clk: fetch, pixels and vectors. The caller sets fetch_budget, pixel_budget and vector_budget.

set core_outside [at_mean_arrival core_clk]

set fetch_inputs [get_ports {fetch_valid fetch_data[*] fetch_tag[*]}]
set_input_delay {*}$core_outside -max $fetch_budget $fetch_inputs
set_input_delay {*}$core_outside -min 0.0 $fetch_inputs
set_output_delay {*}$core_outside -max $fetch_budget [get_ports fetch_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports fetch_ready]

set pixel_outputs [get_ports {pix_valid pix_data[*] pix_source[*]}]
set_output_delay {*}$core_outside -max $pixel_budget $pixel_outputs
set_output_delay {*}$core_outside -min 0.0 $pixel_outputs
set_input_delay {*}$core_outside -max $pixel_budget [get_ports pix_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports pix_ready]

set vector_outputs [get_ports {vec_valid vec_data[*]}]
set_output_delay {*}$core_outside -max $vector_budget $vector_outputs
set_output_delay {*}$core_outside -min 0.0 $vector_outputs
set_input_delay {*}$core_outside -max $vector_budget [get_ports vec_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports vec_ready]
