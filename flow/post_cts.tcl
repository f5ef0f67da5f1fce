source $::env(FLOW_DIR)/macro_clock.tcl
source $::env(FLOW_DIR)/clock_ports.tcl
source $::env(FLOW_DIR)/clock_slew.tcl
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the mean arrival of the tree, so the SDC is
# read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(CSI_SDC)
estimate_parasitics -placement
repair_clock_nets
source $::env(FLOW_DIR)/macro_clock_lead.tcl
source $::env(FLOW_DIR)/port_clock_balance.tcl

# TEST MODE NET
# Repair skips nets under case analysis, and test_mode reached the far reset
# synchronizers at 900 ps of slew. Its case analysis is lifted for one round
# of repair and then read again with the SDC.
unset_case_analysis [get_ports test_mode]
repair_design_helper
read_sdc $::env(CSI_SDC)
estimate_parasitics -placement
source $::env(FLOW_DIR)/port_output_budget.tcl
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
port_register_arrivals
