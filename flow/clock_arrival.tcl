# PORT REGISTER CLOCK ARRIVALS
# Sign-off holds the registers at the ports to within 5% of the period of
# their clock's mean arrival at each corner. This report gives the flow's
# estimate of that spread where it is sourced (the tree stage and global
# route), so that a tree that misses it shows before routing. It reads the
# same register latencies as the port budgets (the clock_arrival namespace
# that the SDC sources). The scan, test and reset ports are left out: their
# registers have no port budget in the functional mode.
proc port_register_names {} {
  set skip_ports {scan_* test_mode core_rst_n hresetn}
  set ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set keep 1
    foreach pattern $skip_ports {
      if {[string match $pattern $name]} { set keep 0 }
    }
    if {$keep} { lappend ports $port }
  }
  set port_registers {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -from $port -path_delay max -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set side endpoint
    } else {
      set ends [find_timing_paths -to $port -path_delay max -group_path_count 10000 -endpoint_path_count 1]
      set side startpoint
    }
    foreach end $ends {
      set pin [get_property $end $side]
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell]} {
        dict set port_registers [get_full_name $cell] 1
      }
    }
  }
  return $port_registers
}

proc port_register_arrivals {} {
  set port_registers [port_register_names]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $latencies {
    set period [get_property [get_clocks $clock] period]
    set sums {}
    set counts {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict incr counts $corner
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
      }
    }
    dict for {corner sum} $sums {
      set mean [expr {$sum / [dict get $counts $corner]}]
      set rows {}
      dict for {pin corners} $pins {
        if {![dict exists $corners $corner]} continue
        set inst [sta::get_full_name [$pin instance]]
        if {![dict exists $port_registers $inst]} continue
        set off [expr {[sta::time_sta_ui [dict get $corners $corner]] - [sta::time_sta_ui $mean]}]
        lappend rows [list $off [sta::get_full_name $pin]]
      }
      if {![llength $rows]} continue
      set rows [lsort -real -index 0 $rows]
      set limit [expr {0.05 * $period}]
      set over 0
      foreach row $rows {
        if {abs([lindex $row 0]) > $limit} { incr over }
      }
      puts [format "Port register arrival %s %s: mean %.1f ps, %d port registers from %+.1f to %+.1f ps, %d beyond %.1f" \
        $clock $corner [sta::time_sta_ui $mean] [llength $rows] [lindex $rows 0 0] [lindex $rows end 0] $over $limit]
      foreach row [concat [lrange $rows 0 1] [lrange $rows end-2 end]] {
        lassign $row off label
        set leaf [get_full_name [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $label]] -filter "direction==output"]]]
        puts [format "  %+6.1f ps %s (driven by %s)" $off $label $leaf]
      }
    }
  }
}
