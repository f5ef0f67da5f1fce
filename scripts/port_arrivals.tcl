foreach name {NETLIST SPEF MODE_SDC CORNER ARRIVALS FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  puts "FAIL CORNER $corner is none of SS, TT and FF"
  exit 1
}
file delete $::env(ARRIVALS)

# LIBRARIES
# The same cell lists as the timing views, with this corner alone, and the
# typical views of the macros that the netlist instantiates.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach file [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
      SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
set file [open $::env(NETLIST)]
set macros {}
foreach {line macro} [regexp -all -inline -line {^\s*(fakeram\w+)\s} [read $file]] {
  lappend macros $macro
}
close $file
set macros [lsort -unique $macros]
if {![llength $macros]} {
  puts "FAIL $::env(NETLIST) instantiates no SRAM macro"
  exit 1
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# SIGN-OFF TIMING
set ::clock_tree_built 1
read_verilog $::env(NETLIST)
link_design csi_engine
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)

# OUTPUT ARRIVALS
# The early and the late arrival of each edge at every output, with the
# derates of the sign-off constraints, from the clock edge at the source.
set lines {}
foreach port [get_ports *] {
  if {[get_property $port direction] ne "output"} continue
  set name [get_full_name $port]
  foreach rf {rise fall} {
    set figures {}
    foreach side {min max} {
      # The earliest arrival over every path group early, the latest late
      set found {}
      foreach path_end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[$path_end is_unconstrained]} continue
        set path [$path_end path]
        if {![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> clock]} {
          puts "FAIL $name $rf: no clock in path tag [$path tag]"
          exit 1
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || ($side eq "max" ? $arrival > [lindex $found 1] : $arrival < [lindex $found 1])} {
          set found [list $clock $arrival]
        }
      }
      if {$found eq ""} {
        puts "FAIL $name $rf has no constrained $side path"
        exit 1
      }
      lappend figures [lindex $found 0] [format %.3f [lindex $found 1]]
    }
    lassign $figures early_clock early late_clock late
    if {$early_clock ne $late_clock} {
      puts "FAIL $name $rf is launched by $early_clock early and by $late_clock late"
      exit 1
    }
    lappend lines "$name $early_clock $rf $early $late"
  }
}

set file [open $::env(ARRIVALS).part w]
puts $file [join $lines \n]
close $file
file rename -force $::env(ARRIVALS).part $::env(ARRIVALS)
puts "arrivals at [llength $lines] output edges written to $::env(ARRIVALS)"
