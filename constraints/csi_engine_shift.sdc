set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/queries.sdc
source $constraints_dir/clocks_shift.sdc

# MODE
# Shift mode: every scan flop takes SI
set_case_analysis 1 [matching_ports scan_en]
# Shift mode: the reset ports drive the logic directly, past the synchronizers
set_case_analysis 1 [matching_ports test_mode]

source $constraints_dir/ports_electrical.sdc
source $constraints_dir/derates.sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]
source $constraints_dir/ports_shift.sdc
source $constraints_dir/ports_test.sdc
source $constraints_dir/test_controls.sdc

# EXCEPTIONS
source $constraints_dir/crossings.sdc
