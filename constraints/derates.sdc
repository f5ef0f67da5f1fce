# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TYPICAL-ONLY SRAM VIEWS
set_timing_derate -early 0.90 -cell_delay [matching_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [matching_lib_cells */fakeram*]
