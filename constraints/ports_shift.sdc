# CORE_CLK PORTS
# In shift every port has half the 10 ns cycle outside. The resets bypass
# their synchronizers, so they are timed as data of the clocks they reset.
set core_inputs [matching_ports {report_valid report_first report_last report_data[*] query_valid query_data[*] result_ready weight_ready core_rst_n}]
set core_outputs [matching_ports {report_ready query_ready result_valid result_data[*] weight_valid weight_data[*]}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# HCLK PORTS
set hclk_inputs [matching_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set hclk_outputs [matching_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$hclk_outside -max [expr {0.50 * $hclk_period}] $hclk_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
set_output_delay {*}$hclk_outside -max [expr {0.50 * $hclk_period}] $hclk_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_outputs

# CORE RESET ON HCLK
# core_rst_n also reaches the AHB slave's core-in-reset flag.
set_input_delay {*}$hclk_outside -max [expr {0.50 * $hclk_period}] -add_delay [matching_ports core_rst_n]
set_input_delay {*}$hclk_outside -min 0 -add_delay [matching_ports core_rst_n]
