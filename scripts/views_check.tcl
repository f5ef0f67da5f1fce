set failures 0
set report_lines {}
proc line {text} {
  global report_lines
  puts $text
  lappend report_lines $text
}

proc fail {message} {
  global failures
  line "FAIL $message"
  incr failures
}

proc finish_report {} {
  global failures report_lines
  if {$failures} {
    line "VIEWS CHECK FAILED: $failures faults"
  } else {
    line "VIEWS CHECK PASSED"
  }
  set file [open $::env(REPORT) w]
  puts $file [join $report_lines \n]
  close $file
  exit [expr {$failures ? 1 : 0}]
}

foreach name {VIEW_LIB LATENCY ARRIVALS NETLIST CONSTRAINTS CORNER TOP_DIR REPORT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach name {VIEW_LIB LATENCY ARRIVALS NETLIST} {
  if {![file exists $::env($name)]} {
    fail "$name $::env($name) does not exist"
    finish_report
  }
}
set corner $::env(CORNER)
set constraints $::env(CONSTRAINTS)
source [file join [file dirname [info script]] netlist_ports.tcl]
line "view $::env(VIEW_LIB), corner $corner"

# READ BACK
# The view is read alone first, so that any error in it is its own. A
# warning from the reader fails too.
sta::redirect_string_begin
set read_failed [catch {read_liberty $::env(VIEW_LIB)} message]
set messages [sta::redirect_string_end]
if {$read_failed} {
  fail "read_liberty $::env(VIEW_LIB): $message"
  finish_report
}
foreach text [split $messages \n] {
  if {[regexp -nocase {warning|error} $text]} {
    fail "read_liberty $::env(VIEW_LIB): $text"
  }
}
set view_cells [get_lib_cells -quiet */csi_engine]
if {[llength $view_cells] != 1} {
  fail "the view holds [llength $view_cells] cells named csi_engine, not one"
  finish_report
}

# MEAN CLOCK ARRIVAL
# The view's arcs count from the clock pin, the budgets from the mean
# arrival at the registers, which the view's build measured.
set latency [dict create]
set file [open $::env(LATENCY)]
foreach text [split [read -nonewline $file] \n] {
  if {![regexp {^(\S+) (-?[0-9.]+)$} $text -> clock value]} {
    fail "unparsed line in $::env(LATENCY): $text"
    finish_report
  }
  dict set latency $clock $value
}
close $file
foreach clock {core_clk hclk} {
  if {![dict exists $latency $clock]} {
    fail "$::env(LATENCY) gives no arrival for $clock"
    finish_report
  }
  line [format "mean arrival of %s at its registers: %.1f ps" $clock [dict get $latency $clock]]
}

# TOP WITH ONE INSTANCE
lassign [netlist_ports $::env(NETLIST)] module declarations netlist_bits
if {$module ne "csi_engine"} {
  fail "the netlist's module is $module, not csi_engine"
  finish_report
}
file mkdir $::env(TOP_DIR)
set top_file [file join $::env(TOP_DIR) csi_engine_top.v]
set names {}
set lines {}
set connections {}
foreach declaration $declarations {
  lassign $declaration name direction msb lsb
  lappend names $name
  if {$msb eq ""} {
    lappend lines "  $direction $name;"
  } else {
    lappend lines "  $direction \[$msb:$lsb\] $name;"
  }
  lappend connections "    .$name\($name\)"
}
set file [open $top_file w]
puts $file "module csi_engine_top ([join $names {, }]);"
puts $file [join $lines \n]
puts $file "  csi_engine u_block (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file

# The driver that the interface notes assume at every input
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
sta::redirect_string_begin
set link_failed [catch {
  read_verilog $top_file
  link_design csi_engine_top
} message]
set messages [sta::redirect_string_end]
if {$link_failed} {
  fail "link of the top with the view: $message"
  finish_report
}
foreach text [split $messages \n] {
  if {[regexp -nocase {warning|error} $text]} {
    fail "link of the top with the view: $text"
  }
}

# PORTS AGAINST THE NETLIST
set netlist_names [dict create]
foreach bit $netlist_bits {
  lassign $bit name direction
  dict set netlist_names $name $direction
  set pin [get_pins -quiet "u_block/$name"]
  if {![llength $pin]} {
    fail "netlist port $name is not a pin of the view"
    continue
  }
  set view_direction [get_property $pin direction]
  if {$view_direction ne $direction} {
    fail "port $name is $direction in the netlist and $view_direction in the view"
  }
}
# The view lists the supply pins as plain inputs without arcs, as
# write_timing_model gives them.
set supplies {VDD VSS}
foreach pin [get_pins u_block/*] {
  set name [get_property $pin lib_pin_name]
  if {$name in $supplies} {
    if {[llength [get_timing_edges -from $pin]] || [llength [get_timing_edges -to $pin]]} {
      fail "supply pin $name has a timing arc in the view"
    }
    continue
  }
  if {![dict exists $netlist_names $name]} {
    fail "view pin $name is no port of the netlist"
  }
}
line "ports: [dict size $netlist_names] in the netlist, compared with the view"

# CONSTRAINTS AT THE TOP
# The clocks are propagated, so that the view's arcs count from its clock
# pins as they stand. Their source latency feeds the block's clock pins
# ahead by the mean arrival at its registers, as the top's tree must, while
# the port delays include it, so that they count from the registers' clock
# as in the block's own sign-off.
source $constraints/queries.sdc
source $constraints/clocks_func.sdc
set_propagated_clock [all_clocks]
foreach clock {core_clk hclk} {
  set_clock_latency -source [expr {-[dict get $latency $clock]}] [get_clocks $clock]
}
set core_outside [list -clock core_clk -source_latency_included]
set hclk_outside [list -clock hclk -source_latency_included]

# The clock ports keep no driver, which would delay the clock pins.
rename all_inputs all_inputs_sdc
proc all_inputs {args} {
  return [all_inputs_sdc -no_clocks {*}$args]
}
source $constraints/ports_electrical.sdc
rename all_inputs {}
rename all_inputs_sdc all_inputs

# Each port file is one group. Its -max delays are recorded as the budgets.
set budget [dict create]
set port_group [dict create]
rename set_input_delay set_input_delay_sdc
rename set_output_delay set_output_delay_sdc
proc record_delay {direction arguments} {
  global budget port_group group
  set index [lsearch -exact $arguments -max]
  if {$index < 0} return
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  set delay [lindex $arguments [expr {$index + 1}]]
  foreach port [lindex $arguments end] {
    set name [get_full_name $port]
    dict set budget $name [list $direction $clock $delay]
    dict set port_group $name $group
  }
}
proc set_input_delay {args} {
  record_delay input $args
  uplevel 1 [list set_input_delay_sdc {*}$args]
}
proc set_output_delay {args} {
  record_delay output $args
  uplevel 1 [list set_output_delay_sdc {*}$args]
}
set groups {north west east south test}
foreach group $groups {
  source $constraints/ports_$group.sdc
}

# Ports that the functional mode holds by case analysis carry no arc.
set held {}
set file [open $constraints/csi_engine_func.sdc]
foreach {match port} [regexp -all -inline {set_case_analysis\s+[01]\s+\[matching_ports\s+([^\]\s]+)\]} [read $file]] {
  lappend held $port
}
close $file
set connected [netlist_connected $::env(NETLIST)]

# The resets are asynchronous and have no port budget. Their arcs are
# listed from an arrival at the clock edge, as the block's own constraints
# time them.
set resets {core_rst_n hresetn}
set_input_delay 0 {*}$core_outside [get_ports core_rst_n]
set_input_delay 0 {*}$hclk_outside -add_delay [get_ports core_rst_n]
set_input_delay 0 {*}$hclk_outside [get_ports hresetn]

# BUDGETS
# Setup: arc + mean arrival + driver + uncertainty within the period less the
# input delay. Clock-to-output: the same for the period less the output delay.
# Hold against the -min delays of 0, each from the mean arrival.
proc ps {time} {
  return [sta::time_sta_ui $time]
}

proc worst_end {from_to port side} {
  set ends [find_timing_paths $from_to [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path_end $ends {
    if {[$path_end is_unconstrained]} continue
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

set figures [dict create]
foreach bit $netlist_bits {
  lassign $bit name direction
  if {$name in {core_clk hclk}} continue
  if {$name in $held} {
    line "$name: held by the functional mode's case analysis, no arc"
    continue
  }
  if {![dict exists $budget $name]} {
    if {$name in $resets} {
      set ends [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 4 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set arcs [dict create]
      foreach path_end $ends {
        if {[$path_end is_unconstrained]} continue
        set clock [get_name [$path_end target_clk]]
        set arc [ps [$path_end margin]]
        if {![dict exists $arcs $clock] || $arc > [dict get $arcs $clock]} {
          dict set arcs $clock $arc
        }
      }
      if {![dict size $arcs]} {
        fail "reset $name has no setup arc in the view"
      }
      dict for {clock arc} $arcs {
        line [format "%s: asynchronous reset, setup arc to %s %.1f ps, no port budget" $name $clock $arc]
      }
      continue
    }
    fail "port $name has no budget in the port constraints"
    continue
  }
  lassign [dict get $budget $name] budget_direction clock delay
  set group [dict get $port_group $name]
  set period [get_property [get_clocks $clock] period]
  set inside [expr {$period - $delay}]
  set mean [dict get $latency $clock]
  if {$direction eq "input"} {
    if {![dict exists $connected $name]} {
      line "$name: unread in the netlist, no arc"
      continue
    }
    set path_end [worst_end -from $name max]
    if {$path_end eq ""} {
      fail "input $name has no setup arc in the view"
      continue
    }
    set arc [ps [$path_end margin]]
    set slack [ps [$path_end slack]]
    set used [expr {$arc + $mean}]
    dict lappend figures "$group inputs setup" [list $slack $name $arc $used $inside]
    if {$slack < 0} {
      fail [format "%s setup: arc %.1f ps, %.1f ps from the mean arrival, budget %.1f ps inside, slack %.1f ps" $name $arc $used $inside $slack]
    }
    set path_end [worst_end -from $name min]
    if {$path_end eq ""} {
      fail "input $name has no hold arc in the view"
      continue
    }
    set arc [ps [$path_end margin]]
    set slack [ps [$path_end slack]]
    dict lappend figures "$group inputs hold" [list $slack $name $arc [expr {$arc - $mean}] 0.0]
    if {$slack < 0} {
      fail [format "%s hold: arc %.1f ps, %.1f ps after the mean arrival, slack %.1f ps" $name $arc [expr {$arc - $mean}] $slack]
    }
  } else {
    set path_end [worst_end -to $name max]
    if {$path_end eq ""} {
      fail "output $name has no clock-to-output arc in the view"
      continue
    }
    set used [ps [$path_end data_arrival_time]]
    set arc [expr {$used + $mean}]
    set slack [ps [$path_end slack]]
    dict lappend figures "$group outputs clock-to-output" [list $slack $name $arc $used $inside]
    if {$slack < 0} {
      fail [format "%s clock-to-output: %.1f ps, %.1f ps from the mean arrival, budget %.1f ps inside, slack %.1f ps" $name $arc $used $inside $slack]
    }
  }
}

# CLOCK-TO-OUTPUT AGAINST THE SIGN-OFF
# The block's own timing at this corner, from its netlist, SPEF and
# sign-off constraints with their derates, gives the early and the late
# arrival of each edge at every output. A top reads setup from the SS view,
# whose clock-to-output must not be earlier than the late arrival, and hold
# from the FF view, whose clock-to-output must not be later than the early
# arrival. The TT view carries no derate and must lie between the two.
set tolerance 0.5
set arrivals [dict create]
set file [open $::env(ARRIVALS)]
foreach text [split [read -nonewline $file] \n] {
  if {[regexp {^(\S+) (\S+) (rise|fall) (-?[0-9.]+) (-?[0-9.]+)$} $text -> name clock rf early late]} {
    dict set arrivals $name $rf [list $clock $early $late]
  } else {
    fail "unparsed line in $::env(ARRIVALS): $text"
    finish_report
  }
}
close $file

set bounds [dict get {SS {late} FF {early} TT {early late}} $corner]
set compared 0
set offending 0
set closest ""
foreach bit $netlist_bits {
  lassign $bit name direction
  if {$direction ne "output"} continue
  foreach rf {rise fall} {
    if {![dict exists $arrivals $name $rf]} {
      fail "output $name $rf has no arrival in the sign-off timing"
      continue
    }
    lassign [dict get $arrivals $name $rf] clock early late
    set side [expr {$corner eq "FF" ? "min" : "max"}]
    set path_end [lindex [find_timing_paths -${rf}_to [get_ports $name] -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq "" || [$path_end is_unconstrained]} {
      fail "output $name $rf has no clock-to-output arc in the view"
      continue
    }
    set view [expr {[ps [$path_end data_arrival_time]] + [dict get $latency $clock]}]
    incr compared
    foreach bound $bounds {
      if {$bound eq "late" && $corner eq "TT"} {
        set margin [expr {$late - $view}]
        set words "later than the late arrival [format %.1f $late] ps at TT"
      } elseif {$bound eq "late"} {
        set margin [expr {$view - $late}]
        set words "earlier than the late arrival [format %.1f $late] ps at $corner (setup side)"
      } elseif {$corner eq "TT"} {
        set margin [expr {$view - $early}]
        set words "earlier than the early arrival [format %.1f $early] ps at TT"
      } else {
        set margin [expr {$early - $view}]
        set words "later than the early arrival [format %.1f $early] ps at $corner (hold side)"
      }
      if {$closest eq "" || $margin < [lindex $closest 0]} {
        set closest [list $margin "$name $rf $bound"]
      }
      if {$margin < -$tolerance} {
        fail [format "%s %s clock-to-output: view %.1f ps, %s" $name $rf $view $words]
        incr offending
      }
    }
  }
}
if {!$compared} {
  fail "no output was compared with the sign-off timing"
} else {
  line [format "sign-off arrivals at %s: %d output edges against the %s arrival, closest %s %+.1f ps, %d beyond %.1f ps" \
    $corner $compared [join $bounds " and "] [lindex $closest 1] [lindex $closest 0] $offending $tolerance]
}

# WORST PORT OF EACH GROUP
line "group, check: worst port, view arc, from the mean arrival, budget inside, slack (ps)"
foreach group $groups {
  foreach kind {"inputs setup" "inputs hold" "outputs clock-to-output"} {
    set key "$group $kind"
    if {![dict exists $figures $key]} continue
    set entries [dict get $figures $key]
    lassign [lindex [lsort -real -index 0 $entries] 0] slack name arc used inside
    line [format "%-40s %-20s %8.1f %8.1f %8.1f %8.1f  (%d ports)" $key $name $arc $used $inside $slack [llength $entries]]
  }
}
finish_report
