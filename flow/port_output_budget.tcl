# OUTPUT BUDGETS FROM THE MEAN ARRIVAL
# Sourced in the tree stage after the SDC is read on the built tree, ahead
# of setup repair; the stages after it read the SDC that this stage writes.
#
# The SDC counts each port budget from the register that at_mean_arrival
# picks as nearest to its clock's mean arrival over the session's corners.
# A top counts the budgets of the timing views from the mean itself
# (doc/integration.rst, views). In run 15n's final database at SS, the
# flow's core_clk reference register was clocked 30.9 ps after the mean
# (320.6 ps) and the sign-off's 23.2 ps after it, so the flow and the
# sign-off read query_ready at +19.6 and +11.8 ps while the views check,
# which counts from the mean, left it 9.2 ps short. An output's budget is
# the more lenient the later its reference; an input's the stricter.
#
# Each output's -max delay is raised here by the time that its reference
# register is clocked after the clock's mean at the slow corner, in the
# placement estimate of the built tree (the reference's arrival as the
# port's setup check takes it, with the late derate, against the mean of
# the registers' early and late arrivals, as the views count it), plus PORT_OUTPUT_MARGIN ps for the
# change of that figure from this estimate to the routed block. Inputs and
# the -min delays keep the SDC's figures. A reference clocked before the
# mean raises nothing but the margin.
set margin $::env(PORT_OUTPUT_MARGIN)
# The slow corner of the flow's session
set slow slow

# The SDC as the timer holds it
set sdc_file [file join $::env(RESULTS_DIR) port_output_budget.sdc]
write_sdc -no_timestamp $sdc_file
set file [open $sdc_file]
set lines [split [read $file] \n]
close $file

set raised 0
set late {}
foreach text $lines {
  if {![string match "set_output_delay *" $text]} { continue }
  if {![regexp {^set_output_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] (-max|-min) -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
      $text -> delay clock side reference port]} {
    error "port output budget: unparsed line in $sdc_file: $text"
  }
  if {$side ne "-max"} { continue }
  if {![dict exists $late $clock,$reference]} {
    # The reference's clock arrival as the setup check of this port takes it
    set ends [find_timing_paths -to [get_ports $port] -path_delay max -corner $slow \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1 || [get_property [[lindex $ends 0] target_clk] name] ne $clock} {
      error "port output budget: no $clock setup check at $port"
    }
    set latency [sta::time_sta_ui [[lindex $ends 0] target_clk_delay]]
    set mean [mean_clock_arrival $clock $slow]
    dict set late $clock,$reference [expr {$latency - $mean}]
    puts [format "Port output budget: %s reference %s at %.1f ps, mean %.1f ps at %s, %+.1f ps" \
      $clock $reference $latency $mean $slow [expr {$latency - $mean}]]
  }
  set raise [expr {max(0.0, [dict get $late $clock,$reference]) + $margin}]
  set_output_delay [expr {$delay + $raise}] -clock [get_clocks $clock] -max -add_delay \
    -reference_pin [get_pins $reference] [get_ports $port]
  incr raised
}
if {!$raised} {
  error "port output budget: no output -max delay with a reference register in $sdc_file"
}

# The timer must hold the raised figures, one delay a port and side
write_sdc -no_timestamp $sdc_file
set file [open $sdc_file]
set count 0
foreach text [split [read $file] \n] {
  if {[regexp {^set_output_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -max -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
      $text -> delay clock reference port]} {
    incr count
  }
}
close $file
if {$count != $raised} {
  error "port output budget: $count output -max delays after raising $raised"
}
puts "Port output budget: $raised output -max delays raised"
