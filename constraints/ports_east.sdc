# PORT WEIGHTS
set east_inputs [matching_ports weight_ready]
set east_outputs [matching_ports {weight_valid weight_data[*]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs
