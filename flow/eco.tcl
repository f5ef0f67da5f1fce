# ECO ON THE ROUTED DATABASE
# Runs as POST_DETAIL_ROUTE_TCL, in the router's own session, because a new
# session from the routed database rerouted the whole block (run 7: pin
# access again and 69 minutes of detailed routing for 6 new cells), and the
# final report and GDS then ran twice.
set ::eco_dir $::env(RESULTS_DIR)/eco
file delete -force $::eco_dir
file mkdir $::eco_dir
set ::eco_record [open $::eco_dir/eco.txt w]
proc eco_note {text} {
  puts "ECO $text"
  puts $::eco_record "ECO $text"
  flush $::eco_record
}

# ROUTED DATABASE AND ITS PARASITICS
# Extraction runs in a session of its own, because extract_parasitics drops
# the router's patch wires from the database it runs on: run 8n kept its
# routed database after an empty plan and wrote it without them.
#
# PLANS
# One mode a session, since a second SDC read on top keeps the first one's
# exceptions. A later mode skips the pins that an earlier plan mends. A
# round's files carry its tag; the plans' file names are returned.
set eco_start [clock seconds]
proc eco_plan_round {database tag swaps_only} {
  write_db $::eco_dir/$database.odb
  set ::env(ECO_SOURCE_ODB) $::eco_dir/$database.odb
  set ::env(ECO_SOURCE_SPEF) $::eco_dir/$database.spef
  set ::env(ECO_SWAPS_ONLY) $swaps_only
  if {[catch {exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
      $::env(FLOW_DIR)/eco_extract.tcl > $::eco_dir/extract${tag}.log 2>@1} message]} {
    error "ECO extraction failed, see $::eco_dir/extract${tag}.log: $message"
  }
  set plans {}
  foreach mode $::env(ECO_MODES) {
    set plan $::eco_dir/plan${tag}_$mode.tcl
    set log $::eco_dir/plan${tag}_$mode.log
    set ::env(ECO_MODE_SDC) $::env(PROJECT_DIR)/constraints/csi_engine_$mode.sdc
    set ::env(ECO_PLANS_IN) $plans
    set ::env(ECO_PLAN_OUT) $plan
    if {[catch {exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
        $::env(FLOW_DIR)/eco_plan.tcl > $log 2>@1} message]} {
      error "ECO plan of mode $mode failed, see $log: $message"
    }
    set file [open $plan]
    set text [read $file]
    close $file
    if {![string match "*\n# plan complete\n*" "\n$text"]} {
      error "ECO plan of mode $mode is incomplete, see $log"
    }
    set file [open $log]
    foreach line [split [read $file] \n] {
      if {[string match "ECO *" $line]} { eco_note [string range $line 4 end] }
    }
    close $file
    lappend plans $plan
  }
  return $plans
}

# The plans' edits, read from their files
proc eco_read_plans {plans} {
  set ::eco_delay_cells {}
  set ::eco_removals {}
  set ::eco_repeaters {}
  set ::eco_hold_slack {}
  set ::eco_swaps {}
  set ::eco_clock_splits {}
  foreach plan $plans { uplevel #0 [list source $plan] }
}

# THRESHOLD SWAPS
# The flavours share every pin and obstruction shape and differ only in
# their implant layers, so a swap needs no routing.
proc eco_apply_swaps {} {
  foreach edit $::eco_swaps {
    lassign $edit inst_name cell
    set cells [get_cells -quiet $inst_name]
    set master [[ord::get_db] findMaster $cell]
    if {[llength $cells] != 1 || $master eq "NULL"} { error "ECO swap of $inst_name to $cell: no such instance or cell" }
    set inst [sta::sta_to_db_inst $cells]
    set old [[$inst getMaster] getName]
    if {![$inst swapMaster $master]} { error "ECO swap of $inst_name to $cell failed" }
    eco_note "swapped $inst_name $old to $cell"
  }
}

set plans [eco_plan_round 5_2_route_before_eco "" 0]
eco_read_plans $plans
eco_note "plans: [llength $::eco_delay_cells] delay cells, [llength [lsort -unique $::eco_removals]]\
  hold buffers to remove, [llength $::eco_repeaters] repeaters, [llength $::eco_swaps] threshold swaps,\
  [llength $::eco_clock_splits] clock net splits, [expr {[clock seconds] - $eco_start}] s"
eco_apply_swaps

if {[llength $::eco_delay_cells] + [llength $::eco_removals] + [llength $::eco_repeaters] + [llength $::eco_clock_splits] == 0} {
  eco_note "no edit that needs routing planned, the routed wires are kept"
  close $::eco_record
  return
}

# INCREMENTAL ROUTING START
# The router sees each edit through its callbacks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# Nets are kept by their database names, which escape the brackets that the
# timer's names show.
proc db_net_name {net} {
  return [[sta::sta_to_db_net $net] getName]
}

# insert_buffer may add a number to the names given
proc new_driver {load_pin} {
  set net [[sta::sta_to_db_pin [get_pins $load_pin]] getNet]
  return [[[$net getFirstOutput] getInst] getName]
}

set block [ord::get_db_block]
set new_cells {}
set touched_nets {}

# DELAY CELLS ON HOLD ENDPOINTS
foreach edit $::eco_delay_cells {
  lassign $edit pin cell
  set index [llength $new_cells]
  lappend touched_nets [db_net_name [get_nets -of_objects [get_pins $pin]]]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  lappend new_cells [new_driver $pin]
  eco_note "delay cell [lindex $new_cells end] ($cell) on $pin"
}

# HOLD BUFFERS OFF SETUP MISSES
# remove_buffers with an empty or unmatched list strips every buffer, the
# clock tree too: each instance is looked up first.
foreach inst_name [lsort -unique $::eco_removals] {
  if {[get_cells -quiet $inst_name] eq ""} { error "ECO no instance $inst_name" }
  set input_net [db_net_name [get_nets -of_objects [get_pins $inst_name/A]]]
  set output_net [db_net_name [get_nets -of_objects [get_pins $inst_name/Y]]]
  remove_buffers [get_cells $inst_name]
  set kept {}
  foreach name [list $input_net $output_net] {
    if {[$block findNet $name] ne "NULL"} {
      lappend kept $name
    }
  }
  if {![llength $kept]} { error "ECO neither net of $inst_name is left" }
  lappend touched_nets {*}$kept
  eco_note "removed $inst_name"
}

# REPEATERS HALFWAY ALONG SLOW WIRES
# A slew repeater drives every load of the net. A setup repeater drives the
# loads that lie nearer to it than to the driver, the missing path's load
# among them: one that took every load delayed the near ones (run 7: 6 setup
# misses became 16), and one that took only the missing load left the long
# wire to the other far loads on the driver (run 9: a lane's term path went
# from -13.7 to -34.7 ps through two such repeaters on one 140 um net).
proc loads_beyond {net driver x y} {
  set driver_box [[[sta::sta_to_db_pin [get_pins $driver]] getInst] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0 / $dbu}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0 / $dbu}]
  set beyond {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set load_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set load_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($load_x - $x) + abs($load_y - $y) < abs($load_x - $driver_x) + abs($load_y - $driver_y)} {
      lappend beyond $pin
    }
  }
  return $beyond
}
set repeater_cell $::env(ECO_REPEATER_CELL)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach edit $::eco_repeaters {
  lassign $edit driver load kind
  set net [get_nets -of_objects [get_pins $driver]]
  set driver_box [[[sta::sta_to_db_pin [get_pins $driver]] getInst] getBBox]
  set load_box [[[sta::sta_to_db_pin [get_pins $load]] getInst] getBBox]
  set x [expr {([$driver_box xMin] + [$driver_box xMax] + [$load_box xMin] + [$load_box xMax]) / 4.0 / $dbu}]
  set y [expr {([$driver_box yMin] + [$driver_box yMax] + [$load_box yMin] + [$load_box yMax]) / 4.0 / $dbu}]
  set index [llength $new_cells]
  lappend touched_nets [db_net_name $net]
  if {$kind eq "setup"} {
    set beyond [loads_beyond $net $driver $x $y]
    if {[lsearch -exact [lmap pin $beyond {get_full_name $pin}] $load] < 0} {
      error "ECO setup repeater from $driver: the missing load $load is not beyond it"
    }
    eco_note "setup repeater from $driver takes [llength $beyond] of\
      [llength [get_pins -of_objects $net -filter {direction == input}]] loads"
    insert_buffer -buffer_cell $repeater_cell -load_pins $beyond -location [list $x $y] \
      -buffer_name eco_repeater_$index -net_name eco_repeater_net_$index
  } elseif {$kind eq "slew"} {
    insert_buffer -buffer_cell $repeater_cell -net $net -location [list $x $y] \
      -buffer_name eco_repeater_$index -net_name eco_repeater_net_$index
  } else {
    error "ECO repeater of kind '$kind' on $driver"
  }
  lappend new_cells [new_driver $load]
  eco_note "$kind repeater [lindex $new_cells end] on [get_full_name $net] at $x $y"
}

# CLOCK NET SPLITS
# The loads are cut in two across the longer side of their box; a clone of
# the driving buffer, on the same input net, takes the half whose centre
# lies further from the driver and stands at that centre. Both halves keep
# the buffer depth of the tree.
foreach inst_name $::eco_clock_splits {
  set cells [get_cells -quiet $inst_name]
  if {[llength $cells] != 1} { error "ECO clock split: no instance $inst_name" }
  set inst [sta::sta_to_db_inst $cells]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set points {}
  foreach iterm [$output_net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  if {[llength $points] < 2} { error "ECO clock split of $inst_name: fewer than two loads" }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set halves [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
  lassign [$inst getLocation] driver_x driver_y
  set far ""
  set far_distance -1
  foreach part $halves {
    set cx [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / double([llength $part])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 2}]] / double([llength $part])}]
    set distance [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
    if {$distance > $far_distance} {
      set far $part
      set far_distance $distance
      set far_x $cx
      set far_y $cy
    }
  }
  # The clone stays inside the box of its input net's pins: placed beyond
  # it, the clone lengthened that net, whose far end then carried the slew
  # (run 12n: 69.3 ps at SS at the clone's input, 25 um west of the box).
  # On run 12n's final database the placement estimate put the clone's
  # input at 51.2 ps where it stood and at 39.2 ps at the box's edge, and
  # its flops at 15.9 and 31.3 ps.
  set input_xs {}
  set input_ys {}
  foreach iterm [$input_net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$found} {
      lappend input_xs $pin_x
      lappend input_ys $pin_y
    }
  }
  if {[llength $input_xs]} {
    set far_x [expr {min(max($far_x, [tcl::mathfunc::min {*}$input_xs]), [tcl::mathfunc::max {*}$input_xs])}]
    set far_y [expr {min(max($far_y, [tcl::mathfunc::min {*}$input_ys]), [tcl::mathfunc::max {*}$input_ys])}]
  }
  set index [llength $new_cells]
  set clone [odb::dbInst_create $block [$inst getMaster] eco_clock_buffer_$index]
  set net [odb::dbNet_create $block eco_clock_net_$index]
  $net setSigType CLOCK
  [$clone findITerm A] connect $input_net
  [$clone findITerm Y] connect $net
  foreach point $far {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
  set core [$block getCoreArea]
  set x [expr {int(min(max($far_x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {int(min(max($far_y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]))}]
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  lappend new_cells [$clone getName]
  lappend touched_nets [$input_net getName] [$output_net getName] [$net getName]
  eco_note "clock split: [$clone getName] on [$input_net getName] takes [llength $far] of\
    [llength $points] loads of $inst_name at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# LEGALISATION OF NEW CELLS
# Every other cell is locked, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells [$inst getName]] >= 0} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach cell $new_cells {
  set inst [$block findInst $cell]
  eco_note "placed $cell [[$inst getMaster] getName] at [$inst getLocation]"
}

# WIRES OF TOUCHED NETS
foreach cell $new_cells {
  foreach iterm [[$block findInst $cell] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      lappend touched_nets [$net getName]
    }
  }
}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO no net $name" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  eco_note "rerouted net $name"
}

# ROUTING
# The router's second pass in this session, with the stage's own arguments.
global_route -end_incremental
set route_start [clock seconds]
detailed_route {*}$::all_args
global_connect

# ACCESS POINTS
# The router keeps its pin access in the database. In this second pass it
# makes the access patterns of the new cells' placements in a parallel loop,
# and they land in the database in the order the threads finish: runs 15n
# and 16n, from equal databases and equal ECO edits, wrote the same 19,665
# access points with 14 of HB1xp67_ASAP7_75t_R's in another order, and
# nothing else differed. The access points are the router's working data,
# not layout: no later stage reads them, and a router session on this
# database makes them again. They are dropped here, so that the database
# repeats; with them dropped, run 15n's and run 16n's routed databases were
# byte for byte equal.
set access_points [$block getAccessPoints]
foreach access_point $access_points {
  odb::dbAccessPoint_destroy $access_point
}
if {[llength [$block getAccessPoints]]} {
  error "ECO [llength [$block getAccessPoints]] access points are left after dropping them"
}
foreach cell $new_cells {
  foreach iterm [[$block findInst $cell] getITerms] {
    if {[$iterm getNet] eq "NULL"} { error "ECO unconnected [$iterm getName]" }
  }
}
check_placement
eco_note "[llength $new_cells] new cells, [llength [lsort -unique $touched_nets]] nets rerouted,\
  [llength $access_points] access points dropped, detailed route [expr {[clock seconds] - $route_start}] s, ECO [expr {[clock seconds] - $eco_start}] s"

# SECOND ROUND
# The rerouted nets and a clock split move timing that the first round's
# plan did not see: in run 10e a path into the flops that a clock split
# took went from +24.1 to -0.7 ps. The routed result is extracted and
# planned again, and its setup misses take threshold swaps alone, which need
# no routing. The other edits that this round plans are recorded and not
# made; sign-off judges what they would have mended.
set plans [eco_plan_round 5_2_route_round2 _round2 1]
eco_read_plans $plans
eco_note "second round: [llength $::eco_swaps] threshold swaps, [expr {[clock seconds] - $eco_start}] s"
eco_apply_swaps
close $::eco_record
