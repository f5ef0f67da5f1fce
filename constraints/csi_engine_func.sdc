set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/queries.sdc
source $constraints_dir/clocks_func.sdc

# MODE
# Functional mode: the scan muxes pass D
set_case_analysis 0 [matching_ports scan_en]
# Functional mode: the reset synchronizers are in the path
set_case_analysis 0 [matching_ports test_mode]

source $constraints_dir/ports_electrical.sdc
source $constraints_dir/derates.sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]
source $constraints_dir/ports_north.sdc
source $constraints_dir/ports_west.sdc
source $constraints_dir/ports_east.sdc
source $constraints_dir/ports_south.sdc
source $constraints_dir/ports_test.sdc
source $constraints_dir/test_controls.sdc

# EXCEPTIONS
source $constraints_dir/crossings.sdc
source $constraints_dir/resets.sdc
