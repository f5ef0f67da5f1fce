# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the mean arrival of the tree, so the SDC is
# read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(CSI_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
