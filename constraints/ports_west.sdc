# REPORT INGEST
set west_inputs [matching_ports {report_valid report_first report_last report_data[*]}]
set west_outputs [matching_ports report_ready]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs
