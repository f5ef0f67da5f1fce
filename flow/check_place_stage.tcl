# LEGAL PLACEMENT
# check_placement stops the run on any violation.
check_placement -verbose

# SUPPLY GRID
# check_power_grid stops the run on a supply net that does not reach every
# placed instance.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_power_grid_$net.rpt
}

# CONSTRAINED ENDPOINTS
# Every timing endpoint must be reached by a clock or bounded by an exception.
if {![check_setup -unconstrained_endpoints -verbose]} {
  error "check_setup found unconstrained endpoints or other setup faults"
}
