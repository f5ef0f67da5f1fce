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
    line "CLOCK REPORT FAILED: $failures faults"
  } else {
    line "CLOCK REPORT PASSED"
  }
  set file [open $::env(REPORT) w]
  puts $file [join $report_lines \n]
  close $file
  exit [expr {$failures ? 1 : 0}]
}

foreach name {FINAL_ODB MODE_SDC CORNER REPORT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach name {FINAL_ODB MODE_SDC} {
  if {![file exists $::env($name)]} {
    fail "$name $::env($name) does not exist"
    finish_report
  }
}
set corner $::env(CORNER)
if {$corner ni {SS FF TT}} {
  fail "CORNER $corner is none of SS, FF and TT"
  finish_report
}
if {![regexp {_([a-z]+)\.sdc$} [file tail $::env(MODE_SDC)] -> mode]} {
  fail "MODE_SDC [file tail $::env(MODE_SDC)] names no mode"
  finish_report
}

# PARASITICS
# A global-route estimate serves only while no routed database exists, so it
# must be asked for by name.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : ""}]
if {$spef ne ""} {
  if {![file exists $spef]} {
    fail "SPEF $spef does not exist"
    finish_report
  }
  set parasitics "SPEF $spef"
} elseif {$estimate eq "global_route"} {
  set parasitics "global-route estimate"
} else {
  fail "no SPEF given, and ESTIMATE is not global_route"
  finish_report
}

# LIBRARIES AND DATABASE
# The same Liberty files as the flow's corner lists, in all three threshold
# flavours, and the typical-only view of each macro in the database.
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
set macro_masters [lsort -unique $macro_masters]
foreach name $macro_masters {
  read_liberty $lib_dir/$name.lib
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  fail "the session's time unit is not 1 ps"
  finish_report
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift mode every register behind a gate would lose its clock. Such an SE
# is set to 0 at the gate's own pin instead. The gate's clock arcs differ by
# a fraction of a picosecond with SE, so the tree is timed as it is built.
set released {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set enable [get_pins -of_objects $gate -filter "name == SE"]
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    lappend released $enable
  }
}
if {[llength $released]} {
  set_case_analysis 0 $released
}

if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing
}
line "mode $mode, corner $corner, parasitics from the $parasitics"
line "database $::env(FINAL_ODB)"
if {[llength $released]} {
  line "[llength $released] clock gates with SE held at 1, timed with SE at 0 at the gate"
}

# UNANNOTATED NETS
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [dict create]
foreach text [lrange [split [sta::redirect_string_end] \n] 1 end] {
  dict set unannotated [string map {\\ {}} [string trim $text]] 1
}

# CLOCK-PATH SLEW LIMITS AS LOADED
# The timer keeps no command that returns a clock's own slew limit, so the
# constraints are written back out and read from there.
set loaded_sdc [file rootname $::env(REPORT)].loaded.sdc
write_sdc $loaded_sdc
set slew_limits [dict create]
set file [open $loaded_sdc]
foreach text [split [read $file] \n] {
  if {![regexp {^set_max_transition\s} $text] || ![string match *-clock_path* $text]} continue
  if {![regexp {\s(\d+(?:\.\d+)?)\s} $text -> limit]} continue
  if {![regexp {get_clocks \{([^\}]*)\}} $text -> names]} continue
  foreach name $names {
    if {![dict exists $slew_limits $name] || $limit < [dict get $slew_limits $name]} {
      dict set slew_limits $name $limit
    }
  }
}
close $file

# CLOCK SINKS
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst ref_name] in $macro_masters} continue
  dict set register_clock_pins [get_full_name $inst] $pin
}

# Every pin on every net of the clock, through buffers, inverters and gates,
# each with the pin that drives its net
proc clock_network {clock} {
  set pins {}
  set drivers [get_property $clock sources]
  set seen [dict create]
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      set name [get_full_name $driver]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set net {}
      set connected [$driver connected_pin_iterator]
      while {[$connected has_next]} {
        lappend net [$connected next]
      }
      $connected finish

      # The tree builder's dummy loads leave outputs that drive nothing
      if {[llength $net] < 2} continue
      foreach pin $net {
        lappend pins [list $pin $driver]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
        foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
          if {[sta::is_clock $output]} {
            lappend next $output
          }
        }
      }
    }
    set drivers $next
  }
  return $pins
}

proc driver_label {pin} {
  if {[$pin is_top_level_port]} {
    return "port [get_full_name $pin]"
  }
  return "[get_full_name $pin] ([get_property [$pin instance] ref_name])"
}

# Latency of the clock's rising edge at a pin in ps, midway between early and
# late. The derates are symmetric, so this is the insertion delay without them.
proc rising_latency {pin clock} {
  set name [get_full_name $clock]
  set early ""
  set late ""
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp { (\S+) \^ \(clock prop\)} [$path tag] -> source] || $source ne $name} continue
        set arrival [$path arrival]
        if {$side eq "min"} {
          set early [expr {$early eq "" ? $arrival : min($early, $arrival)}]
        } else {
          set late [expr {$late eq "" ? $arrival : max($late, $arrival)}]
        }
      }
      $paths finish
    }
  }
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {1e12 * (($early + $late) / 2 - [$clock time rise])}]
}

proc spread {latencies} {
  if {![llength $latencies]} {
    return "     0       -       -       -       -"
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  return [format "%6d %7.1f %7.1f %7.1f %7.1f" [llength $latencies] $low $mean $high [expr {$high - $low}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# PORT REGISTERS
# Registers that capture from an input port or launch to an output port
# through logic alone, as the timer sees them in this mode.
set port_registers [dict create]
set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
  -group_path_count 1000000 -endpoint_path_count 1]
foreach end $ends {
  set name [get_full_name [[get_property $end endpoint] instance]]
  if {[dict exists $register_clock_pins $name]} {
    dict set port_registers $name 1
  }
}
set ends [find_timing_paths -to [all_outputs] -path_delay max \
  -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
foreach end $ends {
  set name [get_full_name [[get_property $end startpoint] instance]]
  if {[dict exists $register_clock_pins $name]} {
    dict set port_registers $name 1
  }
}

# INSERTION DELAY AND SKEW
line ""
line "clock     sinks             pins     min    mean     max    skew (ps)"
set clock_pins [dict create]
set register_latency [dict create]
set macro_clock_pins [dict create]
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set network [clock_network $clock]
  dict set clock_pins $name $network
  foreach driver [lsort -unique [lmap entry $network {lindex $entry 1}]] {
    if {[dict exists $unannotated [get_full_name $driver]]} {
      fail "clock net of [driver_label $driver] has no parasitics"
    }
  }
  set port_latencies {}
  set latencies {}
  set macro_latencies {}
  foreach entry $network {
    set pin [lindex $entry 0]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
    set inst [$pin instance]
    set inst_name [get_full_name $inst]
    if {[get_property $inst ref_name] in $macro_masters} {
      set latency [rising_latency $pin $clock]
      if {$latency eq ""} {
        fail "SRAM clock pin [get_full_name $pin] has no propagated arrival of $name"
        continue
      }
      lappend macro_latencies $latency
      dict set macro_clock_pins $inst_name [list $pin $latency]
    } elseif {[dict exists $register_clock_pins $inst_name] && [dict get $register_clock_pins $inst_name] eq $pin} {
      set latency [rising_latency $pin $clock]
      if {$latency eq ""} {
        fail "register clock pin [get_full_name $pin] has no propagated arrival of $name"
        continue
      }
      lappend latencies $latency
      dict set register_latency $inst_name $latency
      if {[dict exists $port_registers $inst_name]} {
        lappend port_latencies $latency
      }
    }
  }
  line [format "%-9s port registers  %s" $name [spread $port_latencies]]
  line [format "%-9s registers       %s" $name [spread $latencies]]
  line [format "%-9s SRAM clock pins %s" $name [spread $macro_latencies]]
  if {![llength $latencies]} {
    fail "$name reaches no register through a propagated tree"
  }
}

set unclocked [expr {[dict size $register_clock_pins] - [dict size $register_latency]}]
if {$unclocked} {
  fail "$unclocked registers are reached by no clock"
}
set macro_count 0
foreach master $macro_masters {
  incr macro_count [llength [get_cells -hierarchical -filter "ref_name == $master" *]]
}
if {[dict size $macro_clock_pins] != $macro_count} {
  fail "[expr {$macro_count - [dict size $macro_clock_pins]}] macros are reached by no clock"
}

# SRAM CLOCK ADVANCE
# The advance is the mean arrival at the registers that feed a macro's
# inputs less the arrival at its clock pin. Only its sign is held, because
# the hold section below holds the macro's input pins themselves.
set macro_inputs {}
foreach inst_name [lsort [dict keys $macro_clock_pins]] {
  set clock_pin [lindex [dict get $macro_clock_pins $inst_name] 0]
  foreach pin [get_pins -of_objects [$clock_pin instance] -filter "direction == input"] {
    if {$pin ne $clock_pin} {
      lappend macro_inputs $pin
    }
  }
}
if {![llength $macro_inputs]} {
  fail "no SRAM clock pin is reached by a clock"
  finish_report
}
set feeders [dict create]
set ends [find_timing_paths -to $macro_inputs -path_delay max \
  -group_path_count 1000000 -endpoint_path_count 100 -unique_paths_to_endpoint]
foreach end $ends {
  set macro [get_full_name [[get_property $end endpoint] instance]]
  set start [get_full_name [[get_property $end startpoint] instance]]
  if {[dict exists $register_latency $start]} {
    dict set feeders $macro $start 1
  }
}
line ""
line "SRAM clock advance over its input registers (held at 0 ps or more)"
line "macro                                              registers   mean   clock advance (ps)"
set advances {}
foreach inst_name [lsort [dict keys $macro_clock_pins]] {
  set clock_latency [lindex [dict get $macro_clock_pins $inst_name] 1]
  if {![dict exists $feeders $inst_name]} {
    fail "no register feeds the inputs of $inst_name"
    continue
  }
  set latencies {}
  foreach register [dict keys [dict get $feeders $inst_name]] {
    lappend latencies [dict get $register_latency $register]
  }
  set advance [expr {[mean $latencies] - $clock_latency}]
  lappend advances $advance
  line [format "%-50s %10d %7.1f %7.1f %7.1f" $inst_name [llength $latencies] [mean $latencies] $clock_latency $advance]
  if {$advance < 0} {
    fail [format "SRAM %s is clocked %.1f ps after the mean of its input registers" $inst_name [expr {-$advance}]]
  }
}
if {[llength $advances]} {
  line [format "SRAM clock advance min %.1f ps, mean %.1f ps, max %.1f ps" \
    [tcl::mathfunc::min {*}$advances] [mean $advances] [tcl::mathfunc::max {*}$advances]]
}

# CLOCK-PIN SLEW
# Every pin on the clock nets is held to its clock's clock-path limit from
# the SDC: buffer and inverter pins, gate pins, register and macro clock pins.
line ""
set worst {}
set over_nets [dict create]
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {![dict exists $slew_limits $name]} {
    fail "the SDC sets no clock-path max transition on $name"
    continue
  }
  set limit [dict get $slew_limits $name]
  set slews {}
  set count 0
  foreach entry [dict get $clock_pins $name] {
    lassign $entry pin driver
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "clock pin [get_full_name $pin] has no slew"
      continue
    }
    lappend slews [list $slew [get_full_name $pin]]
    if {$slew <= $limit} continue
    incr count
    set label [driver_label $driver]
    if {![dict exists $over_nets $label]} {
      dict set over_nets $label [list 0 $slew [get_full_name $pin] $limit]
    }
    lassign [dict get $over_nets $label] pins worst_slew worst_pin
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    dict set over_nets $label [list [incr pins] $worst_slew $worst_pin $limit]
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  lappend worst {*}[lrange $slews 0 2]
  line [format "%-9s clock pins %6d, worst slew %.1f ps at %s, limit %.1f ps, %d over" \
    $name [llength $slews] {*}[lindex $slews 0] $limit $count]
}
line "worst clock-pin slews"
foreach entry [lsort -real -decreasing -index 0 $worst] {
  line [format "  %7.1f ps  %s" {*}$entry]
}
set ranked {}
dict for {label figures} $over_nets {
  lappend ranked [list $label {*}$figures]
}
set ranked [lsort -real -decreasing -index 2 $ranked]
foreach entry [lrange $ranked 0 49] {
  lassign $entry label pins slew pin limit
  fail [format "clock net of %s: %d pins over the clock-path limit %.1f ps, worst %.1f ps at %s" \
    $label $pins $limit $slew $pin]
}
if {[llength $ranked] > 50} {
  fail "[expr {[llength $ranked] - 50}] more clock nets over the clock-path limit"
}

# SRAM INPUT HOLD
# Every input pin of every macro, its worst hold slack by pin. Hold is judged
# at the sign-off corners SS and FF, and only reported at TT. A pin held by a
# tie cell has no check, and any other pin without one fails.
set hold_file [file rootname $::env(REPORT)].sram_hold.txt
set holds {}
set tied 0
foreach pin $macro_inputs {
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    lappend holds [list $slack [get_full_name $pin]]
  } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr tied
  } else {
    fail "SRAM input pin [get_full_name $pin] has no hold check"
  }
}
set holds [lsort -real -index 0 $holds]
set file [open $hold_file w]
foreach entry $holds {
  puts $file [format "%8.1f  %s" {*}$entry]
}
close $file
set judged [expr {$corner in {SS FF}}]
set macro_worst [dict create]
set macro_negative [dict create]
set negative 0
foreach entry $holds {
  lassign $entry slack pin
  set macro [file dirname $pin]
  if {![dict exists $macro_worst $macro]} {
    dict set macro_worst $macro $entry
    dict set macro_negative $macro 0
  }
  if {$slack < 0} {
    dict incr macro_negative $macro
    incr negative
  }
}
line ""
if {![llength $holds]} {
  fail "no SRAM input pin has a hold check"
} else {
  line [format "SRAM input hold: %d pins, %d tied, worst %.1f ps at %s, %d negative%s" \
    [llength $holds] $tied {*}[lindex $holds 0] $negative [expr {$judged ? "" : ", reported only at TT"}]]
}
line "worst hold slack of each macro (every pin in [file tail $hold_file])"
dict for {macro entry} $macro_worst {
  lassign $entry slack pin
  set count [dict get $macro_negative $macro]
  if {$judged && $count} {
    fail [format "SRAM %s: %d input pins with negative hold slack, worst %.1f ps at %s" $macro $count $slack $pin]
  } else {
    line [format "  %7.1f ps  %s, %d negative" $slack $pin $count]
  }
}

finish_report
