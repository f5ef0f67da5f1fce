source $::env(FLOW_DIR)/geometry.tcl

# MACRO PLACEMENT
# Every macro is found by its instance path and master, and placed on the
# track grid by place_macro. Copy 0 is mirrored so that its pins face the
# shared channel or the query front end.
set block [ord::get_db_block]
set core [$block getCoreArea]
set plan [array_plan [micron [$core xMin]] [micron [$core yMin]] [micron [$core yMax]]]
set masters {u_report_store fakeram_256x64 u_beam_table fakeram7_128x64 u_result_buffer fakeram7_256x32}

set found {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![dict exists $plan $name]} {
    error "macro $name has no place in the floorplan"
  }
  set expected [dict get $masters [lindex [split $name /] 0]]
  if {[[$inst getMaster] getName] ne $expected} {
    error "macro $name is a [[$inst getMaster] getName], not a $expected"
  }
  lassign [dict get $plan $name] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set placed_x [micron [[$inst getBBox] xMin]]
  set placed_y [micron [[$inst getBBox] yMin]]
  if {abs($placed_x - $x) > 0.001 || abs($placed_y - $y) > 0.001} {
    error "macro $name moved to ($placed_x, $placed_y) from the planned ($x, $y) off the track grid"
  }
  $inst setPlacementStatus FIRM
  lappend found $name
}
dict for {name place} $plan {
  if {$name ni $found} {
    error "no macro $name in the netlist"
  }
}
puts "Macros placed: [llength $found]"
