# CLOCKS
set core_period 888.888
set hclk_period 2500
create_clock -name core_clk -period $core_period [matching_ports core_clk]
create_clock -name hclk -period $hclk_period [matching_ports hclk]

# UNCERTAINTY
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK SLEW
# The kit's sign-off holds clock pins to 60 ps at the typical corner. The
# tree is built to that limit at the slow corner, so it holds at every corner.
set_max_transition -clock_path 60 [all_clocks]
