# QUERY AND RESULT
# The scheduler's allocation loop leaves 580 ps of every cycle outside.
set north_inputs [matching_ports {query_valid query_data[*] result_ready}]
set north_outputs [matching_ports {query_ready result_valid result_data[*]}]
set_input_delay {*}$core_outside -max 580 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 580 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs
