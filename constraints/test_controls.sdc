# TEST CONTROLS
# scan_en and test_mode reach registers of both clocks.
set test_controls [matching_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls
set_input_delay {*}$hclk_outside -max [expr {0.50 * $hclk_period}] -add_delay $test_controls
set_input_delay {*}$hclk_outside -min 0 -add_delay $test_controls
