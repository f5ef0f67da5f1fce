set constraints_dir $::env(PROJECT_DIR)/constraints
source $constraints_dir/queries.sdc
source $constraints_dir/clocks_func.sdc

# MODE
# test_mode only bypasses the reset synchronizers and is constant in every
# mode. scan_en stays free here, so that the flow repairs shift paths too.
set_case_analysis 0 [matching_ports test_mode]

source $constraints_dir/ports_electrical.sdc
source $constraints_dir/derates.sdc

# FANOUT
# The routed wire of a large net can be far slower than its estimate. Run 6
# routed a 121-load net of the lane combiner in a 13 x 21 um box as one chain
# of 2.6 kOhm, and its far loads saw 334 ps at FF against the Liberty's 320.
# Repair splits every net above 32 loads.
set_max_fanout 32 [current_design]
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

# SCAN ENABLE
# Timed on core_clk alone, so that its tree is built for the faster clock
# and no path from it counts as a crossing.
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [matching_ports scan_en]
set_input_delay {*}$core_outside -min 0 [matching_ports scan_en]

# scan_en is held at 0 in the functional mode and changes only while the
# clocks run at the shift rate, where the shift mode times it at 10 ns. Its
# paths get that period here, so that repair leaves them to hold fixing.
set_max_delay -from [matching_ports scan_en] 10000

# EXCEPTIONS
source $constraints_dir/crossings.sdc
set merged_modes 1
source $constraints_dir/resets.sdc
