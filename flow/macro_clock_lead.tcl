# SRAM CLOCK LEAD OVER THE INPUT REGISTERS
# Sourced once the tree's slew splits and clock net repair are done, with the
# SDC read and the placement estimate made. The nearest tap served every
# macro of the base outline, but in the narrowed outline (run 8n) the nearest
# tap of one macro lay on a branch that the slew splits had made late, and
# sign-off clocked it 5.8 ps after the mean of its input registers, where the
# specification holds the lead at zero or more. The same macro's lead was
# +52 ps in the estimate right after the hookup and -6.1 ps at the end of
# the tree stage (-5.8 ps at sign-off), so it is judged here, after the
# splits. Each macro's lead is estimated as the own clock report measures
# it: the mean rising arrival at the clock pins of the registers that feed
# its inputs, less the arrival at its clock pin. A macro under
# MACRO_CLOCK_MIN_LEAD (ps) is moved to the next nearest tap of the hookup's
# heights, up to MACRO_CLOCK_TRIES taps, until its lead reaches the figure;
# a macro that no tap brings there keeps the tap of the largest lead, and
# the own check judges it at sign-off. After a move the slew splits and
# the clock net repair run again, and the leads are reported once more.
set min_lead $::env(MACRO_CLOCK_MIN_LEAD)
set tries $::env(MACRO_CLOCK_TRIES)
set block [ord::get_db_block]

proc lead_buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "tap [$inst getName] has no output net"
}

# Rising-edge latency of a pin in ps, midway between early and late
proc lead_latency {pin} {
  set early ""
  set late ""
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp { \S+ \^ \(clock prop\)} [$path tag]]} continue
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
  return [expr {1e12 * ($early + $late) / 2}]
}

# The vertices' path iterators read the arrivals as they stand, so the
# search is brought up to date first, after a move or a new estimate.
proc macro_lead {macro_name feeder_pins} {
  sta::find_timing
  set clock_latency [lead_latency [get_pins $macro_name/clk]]
  if {$clock_latency eq ""} {
    error "macro $macro_name has no propagated clock arrival after the hookup"
  }
  set latencies {}
  foreach pin $feeder_pins {
    set latency [lead_latency $pin]
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  if {![llength $latencies]} {
    error "no clocked register feeds macro $macro_name"
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies]) - $clock_latency}]
}

# Clock pins of the registers that start the paths into each macro's inputs
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name [$pin instance]] $pin
}
set macro_feeders [dict create]
foreach entry $::macro_hookups {
  lassign $entry macro_name buffer candidates
  set inputs [get_pins -of_objects [get_cells $macro_name] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact $inputs [get_pins $macro_name/clk]]
  set starts [dict create]
  foreach end [find_timing_paths -to $inputs -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} continue
    set register [get_full_name [$start instance]]
    if {[dict exists $register_clock_pins $register]} {
      dict set starts $register [dict get $register_clock_pins $register]
    }
  }
  dict set macro_feeders $macro_name [dict values $starts]
}

set moved 0
foreach entry $::macro_hookups {
  lassign $entry macro_name buffer candidates
  set feeders [dict get $macro_feeders $macro_name]
  set lead [macro_lead $macro_name $feeders]
  puts [format "Macro clock lead: %s %.1f ps from %s" $macro_name $lead [lindex $candidates 0]]
  if {$lead >= $min_lead} continue
  set best_tap [lindex $candidates 0]
  set best_lead $lead
  foreach tap [lrange $candidates 1 $tries] {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lead_buffer_output [$block findInst $tap]]
    estimate_parasitics -placement
    set lead [macro_lead $macro_name $feeders]
    puts [format "Macro clock lead: %s %.1f ps from %s" $macro_name $lead $tap]
    if {$lead > $best_lead} {
      set best_tap $tap
      set best_lead $lead
    }
    if {$lead >= $min_lead} break
  }
  if {$lead < $min_lead || [[[$buffer findITerm A] getNet] getName] ne [[lead_buffer_output [$block findInst $best_tap]] getName]} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lead_buffer_output [$block findInst $best_tap]]
    estimate_parasitics -placement
  }
  puts [format "Macro clock: %s moved to %s, lead %.1f ps%s" $macro_name $best_tap $best_lead \
    [expr {$best_lead < $min_lead ? ", short of $min_lead ps" : ""}]]
  incr moved
}

if {$moved} {
  source $::env(FLOW_DIR)/clock_slew.tcl
  detailed_placement
  estimate_parasitics -placement
  repair_clock_nets
  estimate_parasitics -placement
  foreach entry $::macro_hookups {
    lassign $entry macro_name buffer candidates
    puts [format "Macro clock lead after the moves: %s %.1f ps" $macro_name \
      [macro_lead $macro_name [dict get $macro_feeders $macro_name]]]
  }
}
