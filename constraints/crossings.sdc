# CLOCK DOMAIN CROSSINGS
# The register handshake holds its address, write data and read data stable
# while the request or acknowledge is up, and the far side uses them only
# after its two-flop synchronizer, at least two destination cycles later.
# A bound of the shorter period keeps every bit inside that window.
set crossing_bound [expr {min($core_period, $hclk_period)}]

# Request, address and write data into the core
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk] $crossing_bound
# No hold relation between asynchronous clocks; the bound above stays
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Acknowledge and read data back to the AHB slave
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk] $crossing_bound
# No hold relation between asynchronous clocks; the bound above stays
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
