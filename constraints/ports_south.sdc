# AHB-LITE
set south_inputs [matching_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set south_outputs [matching_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$hclk_outside -max 1250 $south_inputs
set_input_delay {*}$hclk_outside -min 0 $south_inputs
set_output_delay {*}$hclk_outside -max 1250 $south_outputs
set_output_delay {*}$hclk_outside -min 0 $south_outputs
