foreach name {FINAL_ODB SPEF MODE_SDC CORNER FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "CORNER $corner is none of SS, TT and FF"
}

# LIBRARIES
# One corner alone, because with several loaded write_timing_model gives
# every view the slow corner's clock-to-output. The flow's cell lists in all
# three threshold flavours, and the macros' typical-only views, which
# derates.sdc derates.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_db $::env(FINAL_ODB)
foreach vt {L R SL} {
  foreach file [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
      SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
foreach name [lsort -unique $macro_masters] {
  read_liberty $lib_dir/$name.lib
}

# CONSTRAINTS AS READ
# As the sign-off reads them, after the parasitics, with every variable,
# query and reference pin resolved, so that the top can read them without
# the project's procedures.
set ::clock_tree_built 1
if {[info exists ::env(WRITTEN_SDC)] && $::env(WRITTEN_SDC) ne ""} {
  read_spef $::env(SPEF)
  read_sdc $::env(MODE_SDC)
  write_sdc -no_timestamp $::env(WRITTEN_SDC)
  puts "constraints of $::env(MODE_SDC) written to $::env(WRITTEN_SDC)"
  exit 0
}

# CONSTRAINTS AND PARASITICS
# The SPEF comes last, so that the loads that the SDC sets are timed with it.
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)

# CLOCK ARRIVAL
# The port budgets count from the mean arrival at the registers, so the
# views come with that arrival for each clock at this corner.
proc write_latency {} {
  set file [open [file rootname $::env(VIEW_LIB)].latency w]
  foreach clock {core_clk hclk} {
    puts $file [format "%s %.1f" $clock [mean_clock_arrival $clock]]
  }
  close $file
}

# MODEL WITHOUT OCV
# The form of release 1.0, kept for views-check-bad (VIEW_OCV=off). As the
# first timing query of its session, write_timing_model leaves the routed
# wire of each output net out of the clock-to-output (9.9 ps at SS on
# weight_valid in run 14), and it sets every derate aside.
if {![info exists ::env(VIEW_LIB)] || $::env(VIEW_LIB) eq ""} {
  error "neither VIEW_LIB nor WRITTEN_SDC is set"
}
set library [file rootname [file tail $::env(VIEW_LIB)]]
if {[info exists ::env(VIEW_OCV)] && $::env(VIEW_OCV) eq "off"} {
  write_timing_model -library_name $library -cell_name csi_engine $::env(VIEW_LIB)
  write_latency
  puts "timing view $library written without OCV"
  exit 0
}
write_latency

# PORT TIMING
# The arcs are measured as write_timing_model measures them: a check is the
# data delay from the port less the capture clock's latency plus the
# register's own check, the worst over every register that the port reaches,
# and a clock-to-output is the arrival at the port from the clock edge at
# the pin. SS takes the late arrival and FF the early one, so that a top
# reads setup from the SS view and hold from the FF view no more leniently
# than the block's own sign-off does.
proc ps {time} {
  return [sta::time_sta_ui $time]
}

proc launch_clock {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> clock]} {
    error "no clock in path tag [$path tag]"
  }
  return $clock
}

proc port_timing {output_side {directions {input output}}} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set timing [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    if {$direction ni $directions} continue
    foreach rf {rise fall} {
      if {$direction eq "input"} {
        foreach {side kind} {max setup min hold} {
          foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
            if {[$path_end is_unconstrained] || [$path_end target_clk] eq "NULL"} continue
            set path [$path_end path]
            set data [expr {[$path arrival] - [[$path start_path] arrival]}]
            set latency [$path_end target_clk_delay]
            set margin [ps [expr {$kind eq "setup" ? $data - $latency + [$path_end margin] : $latency - $data + [$path_end margin]}]]
            set key [list $name [get_name [$path_end target_clk]] $kind $rf]
            if {![dict exists $timing $key] || $margin > [dict get $timing $key]} {
              dict set timing $key $margin
            }
          }
        }
      } elseif {$direction eq "output"} {
        # A port can end a path in more than one group: the latest
        # arrival of them is kept late, the earliest early.
        foreach path_end [find_timing_paths -${rf}_to $port -path_delay $output_side -group_path_count 1 -endpoint_path_count 1] {
          if {[$path_end is_unconstrained]} continue
          set path [$path_end path]
          set key [list $name [launch_clock $path] output $rf]
          set arrival [ps [$path arrival]]
          if {[dict exists $timing $key]} {
            set other [dict get $timing $key]
            set arrival [expr {$output_side eq "max" ? max($arrival, $other) : min($arrival, $other)}]
          }
          dict set timing $key $arrival
        }
      }
    }
  }
  return $timing
}

# TT is no sign-off corner, and its view carries no derate.
unset_timing_derate
set plain [port_timing max]
source [file join [file dirname $::env(MODE_SDC)] derates.sdc]
set output_side [dict get {SS max TT max FF min} $corner]
if {$corner eq "TT"} {
  set derated $plain
} else {
  set derated [port_timing $output_side]
}

# MODEL
# Written after the port timing, so that the clock-to-output includes the
# output nets' routed wires. write_timing_model still gives each output the
# latest clock-to-output alone and no derate, so the arcs are rewritten
# below.
set model_lib [file rootname $::env(VIEW_LIB)].model
write_timing_model -library_name $library -cell_name csi_engine $model_lib

# DERATED VIEW
# Each arc of the model must be found again in the session's timing, a
# check within 0.01 ps. A clock-to-output written after timing queries
# already counts the SDC's load on the port, so its table is only trusted
# for its slope: a top reads it at its own load plus the view pin's
# capacitance, and the table is moved until it gives the derated arrival at
# the SDC's load plus that capacitance.
proc table_value {axis values load} {
  set count [llength $axis]
  for {set i 1} {$i < $count - 1} {incr i} {
    if {$load <= [lindex $axis $i]} break
  }
  set x0 [lindex $axis [expr {$i - 1}]]
  set x1 [lindex $axis $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set file [open $model_lib]
set lines [split [read -nonewline $file] \n]
close $file
set out {}
set used [dict create]
set pin ""
set related ""
set type ""
set table ""
set axis {}
set worst_offset 0.0
set pin_capacitance 0.0
foreach text $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $text -> pin]} {
    set related ""
    set type ""
    set pin_capacitance 0.0
  } elseif {[regexp {^\s*capacitance : ([0-9.]+);} $text -> pin_capacitance]} {
  } elseif {[regexp {^\s*timing\(\)} $text]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $text -> related]} {
  } elseif {[regexp {^\s*timing_type : (\S+);} $text -> type]} {
  } elseif {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $text -> table template]} {
  } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $text -> numbers]} {
    set axis [split [string map {" " ""} $numbers] ,]
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $text -> head numbers tail]} {
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
      lappend out $text
      continue
    }
    if {$type in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}} {
      set rf [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
    } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
      set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    } elseif {$type eq "rising_edge" && $table in {rise_transition fall_transition}} {
      lappend out $text
      continue
    } else {
      error "arc $type $table of pin $pin is not handled"
    }
    set kind [dict get {setup_rising setup hold_rising hold rising_edge output} $type]
    set key [list $pin $related $kind $rf]
    if {![dict exists $plain $key] || ![dict exists $derated $key]} {
      error "[join $key] is in the model but not in the timing of this session"
    }
    dict set used $key 1
    set numbers [split [string map {" " ""} $numbers] ,]
    if {$kind eq "output"} {
      set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $pin] max]]
      set offset [expr {[table_value $axis $numbers $load] - [dict get $plain $key]}]
      set worst_offset [expr {max($worst_offset, abs($offset))}]
      set shift [expr {[dict get $derated $key] - [table_value $axis $numbers [expr {$load + $pin_capacitance}]]}]
      set moved {}
      foreach value $numbers {
        lappend moved [format %.5f [expr {$value + $shift}]]
      }
      set text "$head[join $moved ,]$tail"
    } else {
      if {abs([lindex $numbers 0] - [dict get $plain $key]) > 0.01} {
        error [format "%s: model %.5f ps, plain timing %.5f ps" [join $key] [lindex $numbers 0] [dict get $plain $key]]
      }
      set text [format "%s%.5f%s" $head [dict get $derated $key] $tail]
    }
  }
  lappend out $text
}
foreach key [lsort -unique [concat [dict keys $plain] [dict keys $derated]]] {
  if {![dict exists $used $key]} {
    error "[join $key] is timed in this session but has no arc in the model"
  }
}
set file [open $::env(VIEW_LIB) w]
puts $file [join $out \n]
close $file
file delete $model_lib
puts [format "timing view %s written with %s, %d arcs, %s clock-to-output, model clock-to-output moved by up to %.3f ps" \
  $library [expr {$corner eq "TT" ? "no derate" : "the sign-off derates"}] [dict size $used] \
  [dict get {max late min early} $output_side] $worst_offset]
