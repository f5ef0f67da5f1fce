# LIBRARIES AND DATABASE
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_SOURCE_ODB)
set ::block [ord::get_db_block]

# PARASITICS
# The final report extracts one SPEF with the platform's single set of rules.
# It serves both corners here, as the one extraction does at sign-off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE_SPEF)
}

# MODE CONSTRAINTS
# One mode a session: a second SDC read on top keeps the first one's
# exceptions and port delays. The mode's SDC carries the derates.
set ::clock_tree_built 1
read_sdc $::env(ECO_MODE_SDC)

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift mode the registers behind a gate would lose their clock. Such an SE
# is set to 0 at the gate's own pin, as the own clock report does.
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
set mode [file rootname [lindex [split [file tail $::env(ECO_MODE_SDC)] _] end]]

# MARGINS
# Timing of run 5's routed database from its own SPEF came within 1 ps of
# sign-off in both modes. The rest of each margin covers the rerouted nets.
set setup_margin $::env(ECO_SETUP_MARGIN)
# In the ECO's second round only threshold swaps are made, since they need
# no routing; the other misses are reported and left.
set swaps_only [expr {[info exists ::env(ECO_SWAPS_ONLY)] && $::env(ECO_SWAPS_ONLY)}]
set hold_margin $::env(ECO_HOLD_MARGIN)
set slow_corner [lindex $::env(CORNERS) 0]
set fast_corner [lindex $::env(CORNERS) end]

# EARLIER MODES' PLANS
set ::eco_delay_cells {}
set ::eco_removals {}
set ::eco_repeaters {}
set ::eco_hold_slack {}
set ::eco_swaps {}
set ::eco_clock_splits {}
set ::eco_gate_hold {}
set ::eco_register_hold {}
foreach plan $::env(ECO_PLANS_IN) { source $plan }
set plan [open $::env(ECO_PLAN_OUT) w]
puts $plan "# $mode"

# An earlier mode's threshold swaps are made in this session too, so that
# this mode's timing sees them.
foreach edit $::eco_swaps {
  lassign $edit inst_name cell
  replace_cell [get_cells $inst_name] [lindex [get_lib_cells $cell] 0]
}

# insert_buffer may add a number to the names given
proc new_driver {load_pin} {
  set net [[sta::sta_to_db_pin [get_pins $load_pin]] getNet]
  return [[[$net getFirstOutput] getInst] getName]
}

# An earlier mode's delay cells stand in this session too, as probes, so
# that this mode's timing sees them and the nets that they split.
set ::eco_probes {}
foreach edit $::eco_delay_cells {
  lassign $edit pin cell
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name eco_probe
  lappend ::eco_probes [get_full_name [get_cells [new_driver $pin]]]
}


# Path points as pin, direction and arrival in ps
proc path_points {path_end} {
  set points {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    lappend points [list [get_full_name $pin] [get_property $pin direction] [get_property $point arrival]]
  }
  return $points
}

proc stage_delay {points from_pin to_pin} {
  set from [lsearch -inline -index 0 $points $from_pin]
  set to [lsearch -inline -index 0 $points $to_pin]
  if {$from eq "" || $to eq ""} { return "" }
  return [expr {[lindex $to 2] - [lindex $from 2]}]
}

# CLOCK GATE SWAPS
# A clock gate's enable pin ends a path of its own, with the gate's setup
# time, which is far shorter for its SLVT twin: in run 12n's routed
# database the enable of u_clock_gate_unpacker (every cell of its path
# already SLVT) went from -1.93 to +27.7 ps. The faster gate also clocks its
# registers a little earlier, which takes setup from the paths into them and
# hold from the paths out of them, so the swap is kept only where neither
# falls below its margin, or below what it was.
proc gated_clock_pins {inst_name} {
  set pins {}
  set nets [get_nets -quiet -of_objects [get_pins -quiet $inst_name/GCLK]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
        # A dummy load's output drives no net.
        foreach next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]] {
          if {$next ne "NULL" && [get_full_name $next] ni $seen} {
            lappend seen [get_full_name $next]
            lappend nets $next
          }
        }
      } else {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc gated_worst {clock_pins} {
  set setup 1e9
  set hold 1e9
  foreach clock_pin $clock_pins {
    set cell [get_cells -of_objects $clock_pin]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_full_name $pin] eq [get_full_name $clock_pin]} { continue }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} { set setup [expr {min($setup, $slack)}] }
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack]} { set hold [expr {min($hold, $slack)}] }
    }
  }
  return [list $setup $hold]
}

proc plan_gate_swap {endpoint slack margin hold_margin plan mode} {
  set inst_name [file dirname $endpoint]
  set cells [get_cells -quiet $inst_name]
  if {[llength $cells] != 1 || [file tail $endpoint] ne "ENA"} { return 0 }
  set master [get_property $cells ref_name]
  if {![regexp {^(ICG.*)_ASAP7_75t_(L|R)$} $master -> base]} { return 0 }
  set twin ${base}_ASAP7_75t_SL
  if {[get_lib_cells -quiet $twin] eq ""} { return 0 }
  set clock_pins [gated_clock_pins $inst_name]
  lassign [gated_worst $clock_pins] setup_before hold_before
  set early_before [lmap pin $clock_pins {get_property $pin arrival_min_rise}]
  replace_cell $cells [lindex [get_lib_cells $twin] 0]
  set after [endpoint_slack $endpoint]
  lassign [gated_worst $clock_pins] setup_after hold_after
  # The earlier modes' hold from these registers, less the most that the
  # swap advances their early clock (the fast corner's, which hold
  # launches from), must stay above the margin too: shift mode times the
  # scan paths out of them, which this mode does not.
  set advance 0.0
  foreach pin $clock_pins early $early_before {
    set advance [expr {max($advance, $early - [get_property $pin arrival_min_rise])}]
  }
  set other_hold 1e9
  if {[dict exists $::eco_gate_hold $inst_name]} {
    set other_hold [expr {[dict get $::eco_gate_hold $inst_name] - $advance}]
  }
  if {$after > $slack + 0.1 && $setup_after >= min($setup_before, $margin) \
      && $hold_after >= min($hold_before, $hold_margin) && $other_hold >= $hold_margin} {
    puts "ECO $mode setup $endpoint: clock gate $inst_name $master to $twin, [format %.2f $slack] to\
      [format %.2f $after] ps; its [llength $clock_pins] clock pins: setup into them\
      [format %.1f $setup_before] to [format %.1f $setup_after] ps, hold from them\
      [format %.1f $hold_before] to [format %.1f $hold_after] ps, earlier modes' hold [format %.1f $other_hold] ps after an advance of [format %.1f $advance] ps"
    puts $plan [list lappend ::eco_swaps [list $inst_name $twin]]
    return 1
  }
  puts "ECO $mode setup $endpoint: clock gate $inst_name to $twin gives [format %.2f $after] ps,\
    setup into its registers [format %.1f $setup_after] ps, hold from them [format %.1f $hold_after] ps,\
    earlier modes' hold [format %.1f $other_hold] ps: not swapped"
  replace_cell $cells [lindex [get_lib_cells $master] 0]
  return 0
}

# REGISTER SWAPS
# A register's SLVT twin has a shorter setup time and a faster clock to
# output, and shares every pin and shape with it. In run 13's routed base
# the miss into g_lane[0].u_lane/term_ri[19] (-4.30 ps, every cell between
# its registers SLVT already, the launching register too, its longest wire
# 46 ps) read +2.03 ps with its capturing register SDFHx1 in SLVT. A swap is
# kept where it gains at the endpoint and where neither the hold into the
# register nor the hold from it falls below the margin, or below what it
# was, in this mode; the earlier modes' hold into and from it (recorded
# below; shift mode times the scan paths, which this mode does not) must
# stay above the margin less the most that this mode's hold into and from
# the register lost, and less the most that its earliest output arrival
# advanced. That is a bound, not a timing of the earlier mode.
proc register_twin {inst_name} {
  set cells [get_cells -quiet $inst_name]
  if {[llength $cells] != 1} { return "" }
  set master [get_property $cells ref_name]
  if {![regexp {^((DFF|SDF).*)_ASAP7_75t_(L|R)$} $master -> base]} { return "" }
  set twin ${base}_ASAP7_75t_SL
  if {[get_lib_cells -quiet $twin] eq ""} { return "" }
  return [list $master $twin]
}

proc register_hold {inst_name} {
  set in 1e9
  set out 1e9
  set early 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    set direction [get_property $pin direction]
    if {$direction eq "input" && [get_property $pin name] ne "CLK"} {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack]} { set in [expr {min($in, $slack)}] }
    } elseif {$direction eq "output"} {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack]} { set out [expr {min($out, $slack)}] }
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_min_$edge]
        if {[string is double -strict $arrival]} { set early [expr {min($early, $arrival)}] }
      }
    }
  }
  return [list $in $out $early]
}

proc plan_register_swaps {endpoint points slack margin hold_margin plan mode} {
  set swapped 0
  # The capturing register, then the launching one: the first clock pin
  # of the path.
  set names [list [file dirname $endpoint]]
  foreach point $points {
    if {[file tail [lindex $point 0]] eq "CLK"} {
      lappend names [file dirname [lindex $point 0]]
      break
    }
  }
  foreach inst_name $names {
    if {$slack >= $margin} { break }
    set twins [register_twin $inst_name]
    if {$twins eq ""} { continue }
    lassign $twins master twin
    lassign [register_hold $inst_name] in_before out_before early_before
    replace_cell [get_cells $inst_name] [lindex [get_lib_cells $twin] 0]
    set after [endpoint_slack $endpoint]
    lassign [register_hold $inst_name] in_after out_after early_after
    set in_loss [expr {max(0.0, $in_before - $in_after)}]
    set out_loss [expr {max(0.0, $out_before - $out_after, $early_before - $early_after)}]
    set other_in 1e9
    set other_out 1e9
    if {[dict exists $::eco_register_hold $inst_name]} {
      lassign [dict get $::eco_register_hold $inst_name] other_in other_out
      set other_in [expr {$other_in - $in_loss}]
      set other_out [expr {$other_out - $out_loss}]
    }
    set text "[format %.2f $slack] to [format %.2f $after] ps; hold into it [format %.1f $in_before] to\
      [format %.1f $in_after] ps, from it [format %.1f $out_before] to [format %.1f $out_after] ps,\
      earlier modes' [format %.1f $other_in] and [format %.1f $other_out] ps"
    if {$after > $slack + 0.1 && $in_after >= min($in_before, $hold_margin) \
        && $out_after >= min($out_before, $hold_margin) \
        && $other_in >= $hold_margin && $other_out >= $hold_margin} {
      puts "ECO $mode setup $endpoint: register $inst_name $master to $twin, $text"
      puts $plan [list lappend ::eco_swaps [list $inst_name $twin]]
      set slack $after
      incr swapped
    } else {
      puts "ECO $mode setup $endpoint: register $inst_name to $twin gives $text: not swapped"
      replace_cell [get_cells $inst_name] [lindex [get_lib_cells $master] 0]
    }
  }
  return $swapped
}

# HOLD UNDER THE MARGIN
# repair_timing -hold leaves the last few endpoints; a delay cell on the
# endpoint pin alone delays no other path through its logic. Every endpoint under the margin
# takes one, not only those that miss, so that the block keeps its hold aim.
# The smallest cell that clears the margin at every corner is taken, and the
# pin is left where the cell would take its setup under the setup margin.
set delay_cells $::env(ECO_DELAY_CELLS)
set hold_misses {}
foreach corner [list $slow_corner $fast_corner] {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -slack_max $hold_margin] {
    lappend hold_misses [get_full_name [get_property $path_end endpoint]]
  }
}
set planned {}
foreach edit $::eco_delay_cells {
  lappend planned [lindex $edit 0]
}

# The delay cell for one pin: the probe cell stays on the pin in this
# session, and the plan records the pin and cell. Returns 1 if planned.
proc plan_delay_cell {pin reason} {
  global delay_cells hold_margin setup_margin plan mode
  set before [get_property [get_pins $pin] slack_min]
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $pin] -buffer_name eco_probe
  set probe [get_cells [new_driver $pin]]
  lappend ::eco_probes [get_full_name $probe]
  set chosen ""
  foreach cell $delay_cells {
    replace_cell $probe [lindex [get_lib_cells $cell] 0]
    set after [get_property [get_pins $pin] slack_min]
    puts "ECO $mode hold $pin [format %.2f $before] ps$reason: $cell gives [format %.2f $after] ps"
    set chosen $cell
    if {$after >= $hold_margin} { break }
  }
  # The probe stays: taking it off again crashes the timer, and this
  # session writes no database.
  set setup_after [get_property [get_pins $pin] slack_max]
  if {[string is double -strict $setup_after] && $setup_after < $setup_margin} {
    puts "ECO $mode hold $pin [format %.2f $before] ps$reason: left, $chosen takes its setup to [format %.2f $setup_after] ps"
    return 0
  }
  puts $plan [list lappend ::eco_delay_cells [list $pin $chosen]]
  return 1
}

set split {}
foreach pin [lsort -unique $hold_misses] {
  if {[get_pins -quiet $pin] eq ""} { continue }
  if {$swaps_only} {
    puts "ECO $mode hold $pin [format %.2f [get_property [get_pins $pin] slack_min]] ps: left, this round makes no routed edit"
    continue
  }
  # An earlier mode's plan already gives this pin its delay cell.
  if {$pin in $planned} {
    puts "ECO $mode hold $pin: planned by an earlier mode"
    continue
  }
  if {[plan_delay_cell $pin ""]} {
    lappend planned $pin
    lappend split $pin
  }
}

# LOADS THAT STAY ON A SPLIT NET
# A delay cell takes its pin off the net, which the ECO then reroutes for
# the loads that stay, and their early arrival falls with the net's load:
# in run 15, a delay cell on the copy 0 SRAM's wd_in[61] took the copy 1
# SRAM's wd_in[61], on the same write-data net, from +8.96 ps at FF (mode
# func, before the ECO) to +3.31 ps at sign-off. Each load that stays on a
# net that a planned delay cell splits, in this mode's plan or an earlier
# one's, and holds less than the margin plus ECO_HOLD_SPLIT_WINDOW, takes a
# delay cell of its own, planned as above; the loads of the nets that those
# split are looked at in turn.
set split_window $::env(ECO_HOLD_SPLIT_WINDOW)
if {!$swaps_only} {
  set queue [lsort -unique $planned]
  set seen_nets {}
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[get_pins -quiet $pin] eq ""} { continue }
    # The net that the pin left: the input net of its probe
    set driver [get_cells [new_driver $pin]]
    if {[get_full_name $driver] ni $::eco_probes} {
      error "ECO the delay cell planned on $pin has no probe in this session"
    }
    set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    set net_name [get_full_name $net]
    if {$net_name in $seen_nets} { continue }
    lappend seen_nets $net_name
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {$name in $planned || [get_full_name [get_cells -of_objects $load]] in $::eco_probes} { continue }
      lappend loads $name
    }
    foreach load [lsort $loads] {
      set slack [get_property [get_pins $load] slack_min]
      if {![string is double -strict $slack] || $slack >= $hold_margin + $split_window} { continue }
      if {[plan_delay_cell $load " on the net that $pin leaves"]} {
        lappend planned $load
        lappend queue $load
      }
    }
  }
}

# HOLD SLACK OF THE FLOW'S HOLD BUFFERS
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![string match hold* [lindex [split $name /] end]]} { continue }
  set slack [get_property [get_pins $name/Y] slack_min]
  if {[dict exists $::eco_hold_slack $name]} {
    set slack [expr {min($slack, [dict get $::eco_hold_slack $name])}]
  }
  puts $plan [list dict set ::eco_hold_slack $name $slack]
  dict set ::eco_hold_slack $name $slack
}

# HOLD INTO AND FROM EACH REGISTER
# Read by a later mode's register swap (plan_register_swaps, above).
foreach register [get_cells -hierarchical -filter "ref_name =~ *DF*" *] {
  set name [get_full_name $register]
  if {[register_twin $name] eq ""} { continue }
  lassign [register_hold $name] in out
  if {[dict exists $::eco_register_hold $name]} {
    lassign [dict get $::eco_register_hold $name] earlier_in earlier_out
    set in [expr {min($in, $earlier_in)}]
    set out [expr {min($out, $earlier_out)}]
  }
  puts $plan [list dict set ::eco_register_hold $name [list $in $out]]
  dict set ::eco_register_hold $name [list $in $out]
}

# HOLD FROM THE REGISTERS OF EACH CLOCK GATE
# Read by a later mode's clock gate swap (plan_gate_swap, below).
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $gate]
  set hold [lindex [gated_worst [gated_clock_pins $name]] 1]
  if {[dict exists $::eco_gate_hold $name]} {
    set hold [expr {min($hold, [dict get $::eco_gate_hold $name])}]
  }
  puts $plan [list dict set ::eco_gate_hold $name $hold]
  dict set ::eco_gate_hold $name $hold
}

# SETUP UNDER THE MARGIN
# Every endpoint under the margin is planned, not only those that miss.
# Paths are read out first: a later query frees the path objects.
set setup_misses {}
set swap_count 0
foreach path_end [find_timing_paths -path_delay max -scenes $slow_corner -group_path_count 200 -slack_max $setup_margin] {
  lappend setup_misses [list [get_full_name [get_property $path_end endpoint]] \
    [get_property $path_end slack] [path_points $path_end]]
}

# THRESHOLD SWAPS
# The LVT, RVT and SLVT flavours of a cell differ only in their implant
# layers, so a swap on the routed database changes no pin and no wire. A
# combinational cell on a missing path takes its SLVT twin where that gains
# setup at the endpoint and leaves every hold path through the cell above
# the hold margin in this mode; the slowest stages are tried first. Flops,
# clock gates and the flow's hold buffers are not swapped here; a miss that
# is left then tries its two registers (plan_register_swaps) and last its
# clock gate (plan_gate_swap).
proc slvt_twin {inst_name} {
  set master [get_property [get_cells $inst_name] ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} { return "" }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|HB|TIE)} $base] || [string match hold* [file tail $inst_name]]} { return "" }
  set twin ${base}_ASAP7_75t_SL
  if {[get_lib_cells -quiet $twin] eq ""} { return "" }
  return [list $master $twin]
}

proc endpoint_slack {endpoint} {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} { set pin [get_ports $endpoint] }
  return [get_property $pin slack_max]
}

proc output_hold_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

proc plan_swaps {endpoint points margin hold_margin plan mode} {
  set stages {}
  set previous ""
  foreach point $points {
    lassign $point name direction arrival
    if {$direction eq "input"} { set previous [list $name $arrival] }
    if {$direction ne "output" || $previous eq ""} { continue }
    set inst_name [file dirname $name]
    if {[file dirname [lindex $previous 0]] ne $inst_name} { continue }
    if {[slvt_twin $inst_name] eq ""} { continue }
    lappend stages [list [expr {$arrival - [lindex $previous 1]}] $inst_name]
  }
  set slack [endpoint_slack $endpoint]
  set swapped {}
  foreach stage [lsort -real -decreasing -index 0 $stages] {
    if {$slack >= $margin} { break }
    set inst_name [lindex $stage 1]
    set twins [slvt_twin $inst_name]
    if {$twins eq ""} { continue }
    lassign $twins master twin
    replace_cell [get_cells $inst_name] [lindex [get_lib_cells $twin] 0]
    set after [endpoint_slack $endpoint]
    set hold [output_hold_slack $inst_name]
    if {$after > $slack + 0.1 && $hold >= $hold_margin} {
      puts "ECO $mode setup $endpoint: $inst_name $master to $twin, [format %.2f $slack] to [format %.2f $after] ps, hold [format %.1f $hold] ps"
      puts $plan [list lappend ::eco_swaps [list $inst_name $twin]]
      lappend swapped $inst_name
      set slack $after
    } else {
      replace_cell [get_cells $inst_name] [lindex [get_lib_cells $master] 0]
    }
  }
  if {$slack < $margin} {
    set registers [plan_register_swaps $endpoint $points $slack $margin $hold_margin $plan $mode]
    if {$registers} {
      lappend swapped {*}[lrepeat $registers register]
      set slack [endpoint_slack $endpoint]
    }
  }
  if {$slack < $margin && [plan_gate_swap $endpoint $slack $margin $hold_margin $plan $mode]} {
    lappend swapped [file dirname $endpoint]
    set slack [endpoint_slack $endpoint]
  }
  return [list $slack [llength $swapped]]
}

# A miss is mended by taking the flow's hold buffers off its path where
# hold allows it, otherwise by threshold swaps, and last by a repeater
# halfway along its slowest wire.
set removals {}
set repeaters {}
# One setup repeater a net: it takes every load beyond it (flow/eco.tcl), so
# a later miss through another load of the same net shares it.
set setup_drivers {}
foreach edit $::eco_repeaters {
  if {[lindex $edit 2] eq "setup"} { lappend setup_drivers [lindex $edit 0] }
}
foreach miss $setup_misses {
  lassign $miss endpoint slack points
  set needed [expr {$setup_margin - $slack}]
  set candidates {}
  set longest_wire 0
  set previous ""
  foreach point $points {
    lassign $point name direction arrival
    if {$direction eq "input" && $previous ne ""} {
      set wire [expr {$arrival - [lindex $previous 1]}]
      if {$wire > $longest_wire} {
        set longest_wire $wire
        set wire_pins [list [lindex $previous 0] $name]
      }
    }
    if {$direction eq "output"} { set previous [list $name $arrival] }
    set inst_name [file dirname $name]
    if {$direction ne "output" || ![string match hold* [file tail $inst_name]]} { continue }
    if {[dict exists $removals $inst_name]} {
      set needed [expr {$needed - [dict get $removals $inst_name]}]
      continue
    }
    # Taking a hold buffer off hangs its loads on its driver's net, which
    # slows every other path through that driver, and this plan does not
    # time them: in run 11n one removal on a net of five loads took the
    # result port's paths from +5 ps or so to -13.25 ps. Only a hold buffer
    # that is the one load of its input net is taken off.
    set input_loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $inst_name/A]] \
      -filter "direction == input"]
    if {[llength $input_loads] != 1} {
      puts "ECO $mode setup $endpoint: $inst_name shares its input net with\
        [expr {[llength $input_loads] - 1}] other loads, kept"
      continue
    }
    set slow [stage_delay $points $inst_name/A $name]
    set fast_ends [find_timing_paths -path_delay min -scenes $fast_corner -through [get_pins $name]]
    if {$fast_ends eq "" || $slow eq ""} { continue }
    set fast [stage_delay [path_points [lindex $fast_ends 0]] $inst_name/A $name]
    if {$fast eq ""} { continue }
    set hold [get_property [get_pins $name] slack_min]
    if {[dict exists $::eco_hold_slack $inst_name]} {
      set hold [expr {min($hold, [dict get $::eco_hold_slack $inst_name])}]
    }
    lappend candidates [list $inst_name $slow $fast $hold]
  }
  if {$swaps_only} { set candidates {} }
  if {$needed <= 0} {
    puts "ECO $mode setup $endpoint: mended by an earlier removal"
    continue
  }

  # Most setup for the least hold first
  set ranked {}
  foreach candidate $candidates {
    lappend ranked [list [expr {[lindex $candidate 1] / [lindex $candidate 2]}] {*}$candidate]
  }
  set chosen {}
  set gain 0
  set cost 0
  set hold_left 1e9
  foreach candidate [lsort -real -decreasing -index 0 $ranked] {
    lassign $candidate ratio inst_name slow fast hold
    if {min($hold_left, $hold) - $cost - $fast < $hold_margin} { continue }
    set hold_left [expr {min($hold_left, $hold)}]
    lappend chosen $inst_name
    dict set removals $inst_name $slow
    set gain [expr {$gain + $slow}]
    set cost [expr {$cost + $fast}]
    if {$gain >= $needed} { break }
  }
  if {$gain >= $needed} {
    puts "ECO $mode setup $endpoint [format %.2f $slack] ps: remove $chosen, [format %.1f $gain] ps\
      for [format %.1f $needed], hold [format %.1f $hold_left] ps less [format %.1f $cost]"
    foreach inst_name $chosen { puts $plan [list lappend ::eco_removals $inst_name] }
    continue
  }
  foreach inst_name $chosen { dict unset removals $inst_name }
  lassign [plan_swaps $endpoint $points $setup_margin $hold_margin $plan $mode] slack swaps
  incr swap_count $swaps
  if {$slack >= $setup_margin} {
    puts "ECO $mode setup $endpoint: mended by threshold swaps, [format %.2f $slack] ps"
    continue
  }
  if {$swaps_only} {
    puts "ECO $mode setup $endpoint [format %.2f $slack] ps: left, this round makes no routed edit"
  } elseif {$longest_wire < $::env(ECO_REPEATER_MIN_WIRE)} {
    puts "ECO $mode setup $endpoint [format %.2f $slack] ps: no edit found"
  } elseif {[lindex $wire_pins 0] in $setup_drivers} {
    puts "ECO $mode setup $endpoint [format %.2f $slack] ps: shares the repeater from [lindex $wire_pins 0]"
  } else {
    lappend setup_drivers [lindex $wire_pins 0]
    dict set repeaters {*}$wire_pins
    puts "ECO $mode setup $endpoint [format %.2f $slack] ps: repeater from [lindex $wire_pins 0]\
      to [lindex $wire_pins 1], wire [format %.1f $longest_wire] ps"
    puts $plan [list lappend ::eco_repeaters [list {*}$wire_pins setup]]
  }
}
# SLEW MISSES
# The routed wire of a long net can be far slower than repair estimated. A
# net whose loads see more than their limit gets a repeater halfway between
# its driver and its worst load, which then drives every load. A setup
# repeater, above, drives the missing endpoint's load pin alone, since one
# that took every load of the net delayed the others: run 7's ECO turned
# 6 setup misses into 16.
foreach edit $::eco_repeaters {
  dict set repeaters [lindex $edit 0] [lindex $edit 1]
}
set slew_file [file rootname $::env(ECO_PLAN_OUT)].slew.rpt
report_check_types -max_slew -violators > $slew_file
set file [open $slew_file]
set slew_lines [split [read $file] \n]
close $file
foreach line $slew_lines {
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> load limit slew slack]} { continue }
  set load_pin [get_pins -quiet $load]
  if {$load_pin eq ""} { continue }
  set driver ""
  foreach pin [get_pins -of_objects [get_nets -of_objects $load_pin] -filter "direction == output"] {
    set driver [get_full_name $pin]
  }
  if {$driver eq "" || [dict exists $repeaters $driver]} { continue }
  dict set repeaters $driver $load
  if {$swaps_only} {
    puts "ECO $mode slew $load [format %.1f $slew] against [format %.1f $limit]: left, this round makes no routed edit"
    continue
  }
  puts "ECO $mode slew $load [format %.1f $slew] against [format %.1f $limit]: repeater from $driver"
  puts $plan [list lappend ::eco_repeaters [list $driver $load slew]]
}

# CLOCK PIN SLEW
# The tree stage splits clock nets on the placement estimate, and a routed
# leaf net can come out far slower: run 10's base read 65.6 ps at SS on a
# lane's leaf net of 24 flops across 65 um, 36.7 ps at its driver, where
# the estimate had passed it under 50 ps. A clock net whose routed slew at
# any load pin exceeds the SDC's clock-path limit less ECO_CLOCK_SLEW_MARGIN
# gets a clone of its driving buffer, on the same input net, for the half
# of its loads that lies further from the driver (flow/eco.tcl). A net
# driven by a clock gate is reported and left.
set clock_limit [expr {$::env(ECO_CLOCK_SLEW_LIMIT) - $::env(ECO_CLOCK_SLEW_MARGIN)}]
set split_drivers $::eco_clock_splits
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $clock_limit} { continue }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} { continue }
  set driver_cell [get_cells -of_objects $driver]
  set driver_name [get_full_name $driver_cell]
  if {$driver_name in $split_drivers} { continue }
  lappend split_drivers $driver_name
  if {![string match BUF* [get_property $driver_cell ref_name]]} {
    puts "ECO $mode clock slew [get_full_name $pin] [format %.1f $slew] ps: driven by $driver_name, no buffer, left"
    continue
  }
  if {$swaps_only} {
    puts "ECO $mode clock slew [get_full_name $pin] [format %.1f $slew] ps against [format %.1f $clock_limit]: left, this round makes no routed edit"
    continue
  }
  puts "ECO $mode clock slew [get_full_name $pin] [format %.1f $slew] ps against [format %.1f $clock_limit]: split the net of $driver_name"
  puts $plan [list lappend ::eco_clock_splits $driver_name]
}

puts "ECO $mode threshold swaps planned: $swap_count"
puts $plan "# plan complete"
close $plan
