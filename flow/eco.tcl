# LIBRARIES AND DATABASE
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_SOURCE_ODB)
set ::block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# MODE PLANS
set ::eco_delay_cells {}
set ::eco_removals {}
set ::eco_repeaters {}
set ::eco_hold_slack {}
foreach plan $::env(ECO_PLANS_IN) { source $plan }

# INCREMENTAL ROUTING START
# Fillers go first, so that new cells find room, and the router sees each
# edit through its callbacks.
remove_fillers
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
  puts "ECO delay cell [lindex $new_cells end] ($cell) on $pin"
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
    if {[$::block findNet $name] ne "NULL"} {
      lappend kept $name
    }
  }
  if {![llength $kept]} { error "ECO neither net of $inst_name is left" }
  lappend touched_nets {*}$kept
  puts "ECO removed $inst_name"
}

# REPEATERS HALFWAY ALONG SLOW WIRES
set repeater_cell $::env(ECO_REPEATER_CELL)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach edit $::eco_repeaters {
  lassign $edit driver load
  set net [get_nets -of_objects [get_pins $driver]]
  set driver_box [[[sta::sta_to_db_pin [get_pins $driver]] getInst] getBBox]
  set load_box [[[sta::sta_to_db_pin [get_pins $load]] getInst] getBBox]
  set x [expr {([$driver_box xMin] + [$driver_box xMax] + [$load_box xMin] + [$load_box xMax]) / 4.0 / $dbu}]
  set y [expr {([$driver_box yMin] + [$driver_box yMax] + [$load_box yMin] + [$load_box yMax]) / 4.0 / $dbu}]
  set index [llength $new_cells]
  lappend touched_nets [db_net_name $net]
  insert_buffer -buffer_cell $repeater_cell -net $net -location [list $x $y] \
    -buffer_name eco_repeater_$index -net_name eco_repeater_net_$index
  lappend new_cells [new_driver $load]
  puts "ECO repeater [lindex $new_cells end] on [get_full_name $net] at $x $y"
}

# LEGALISATION OF NEW CELLS
# Every other cell is locked, so that only the new cells move.
set locked {}
foreach inst [$::block getInsts] {
  if {[lsearch -exact $new_cells [$inst getName]] >= 0} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach cell $new_cells {
  set inst [$::block findInst $cell]
  puts "ECO placed $cell [[$inst getMaster] getName] at [$inst getLocation]"
}

# WIRES OF TOUCHED NETS
foreach cell $new_cells {
  foreach iterm [[$::block findInst $cell] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      lappend touched_nets [$net getName]
    }
  }
}
foreach name [lsort -unique $touched_nets] {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "ECO no net $name" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts "ECO rerouted net $name"
}

# ROUTING
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
foreach cell $new_cells {
  foreach iterm [[$::block findInst $cell] getITerms] {
    if {[$iterm getNet] eq "NULL"} { puts "ECO unconnected [$iterm getName]" }
  }
}
check_placement

# RESULTS
# The final report extracts and writes the views again from this database.
puts "ECO [llength $new_cells] new cells, [llength [lsort -unique $touched_nets]] nets rerouted"
write_db $::env(ECO_RESULT_ODB)
