# SCAN PORTS
# Chains 0 to 6 shift on core_clk and chain 7 on hclk.
set core_scan_inputs [matching_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [matching_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set hclk_scan_inputs [matching_ports scan_in[7]]
set hclk_scan_outputs [matching_ports scan_out[7]]
set_input_delay {*}$hclk_outside -max [expr {0.50 * $hclk_period}] $hclk_scan_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_scan_inputs
set_output_delay {*}$hclk_outside -max [expr {0.50 * $hclk_period}] $hclk_scan_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_scan_outputs
