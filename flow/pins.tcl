source $::env(FLOW_DIR)/geometry.tcl

# EDGE GROUPS
# Each edge lists its ports in order (west to east, or north to south), by
# name patterns. Buses run from bit 0 upwards.
set edges {
  west  {^report_valid$ ^report_first$ ^report_last$ ^report_data ^report_ready$
         ^scan_en$ ^test_mode$ ^scan_in ^scan_out}
  north {^query_valid$ ^query_data ^query_ready$ ^core_rst_n$ ^core_clk$
         ^result_valid$ ^result_data ^result_ready$}
  east  {^weight_valid$ ^weight_data ^weight_ready$}
  south {^hclk$ ^hresetn$ ^hsel$ ^htrans ^hwrite$ ^hsize ^haddr ^hready$
         ^hwdata ^hrdata ^hreadyout$ ^hresp$}
}
set edge_layer {west M4 east M4 north M5 south M5}

proc bit_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

set block [ord::get_db_block]
set port_names {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend port_names [$bterm getName]
}

set edge_ports [dict create]
set placed {}
dict for {edge patterns} $edges {
  set ordered {}
  foreach pattern $patterns {
    set group [lsearch -all -inline -regexp $port_names $pattern]
    if {![llength $group]} {
      error "no port matches $pattern on the $edge edge"
    }
    set group [lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $group]
    lappend ordered {*}$group
  }
  dict set edge_ports $edge $ordered
  lappend placed {*}$ordered
}
foreach name $port_names {
  if {$name ni $placed} {
    error "port $name belongs to no edge"
  }
}

# TRACKS
# A pin sits on a track of its layer, the coordinate along the edge rounded
# to the nearest one.
proc on_track {layer_name coordinate axis} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
  if {$axis eq "x"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set index [expr {round(([dbu $coordinate] - $origin) / double($step))}]
  return [micron [expr {$origin + $index * $step}]]
}

# EDGE SPANS
# West pins sit in the north band beside the unpacker, north pins over the
# query front end, east pins beside the synthesizer. South pins lie east of
# the result buffer and west of the east strip, which the narrowed outline
# removes, so that no kept pin moves between the outlines.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [micron [$die dx]]
set die_height [micron [$die dy]]
set core_x [micron [$core xMin]]
set core_y [micron [$core yMin]]
set core_top [micron [$core yMax]]
set summary [array_summary $core_x $core_y]
set array_top [dict get $summary array_top]
set pitch $::geometry(pin_pitch)
set strip_west [expr {$::geometry(narrow_fraction) * [base_die_width $die_height]}]

proc spread {names center pitch} {
  set first [expr {$center - ([llength $names] - 1) * $pitch / 2.0}]
  set positions {}
  foreach name $names {
    lappend positions $first
    set first [expr {$first + $pitch}]
  }
  return $positions
}

set west_ports [dict get $edge_ports west]
set west_center [expr {($array_top + $core_top) / 2}]
set west_positions [lreverse [spread $west_ports $west_center $pitch]]

set north_ports [dict get $edge_ports north]
set north_positions [spread $north_ports [dict get $summary frontend_center] $pitch]

set east_ports [dict get $edge_ports east]
set east_center [expr {$array_top - 21.0}]
set east_positions [lreverse [spread $east_ports $east_center $pitch]]

set south_ports [dict get $edge_ports south]
set south_west [expr {[dict get $summary result_east] + 1.0}]
set south_east [expr {$strip_west - 1.0}]
set south_pitch [expr {min($pitch, ($south_east - $south_west) / [llength $south_ports])}]
if {$south_pitch < 0.096} {
  error "south pins need [expr {[llength $south_ports] * 0.096}] um between the result buffer and the east strip"
}
set south_positions [spread $south_ports [expr {($south_west + $south_east) / 2}] $south_pitch]

# PLACEMENT
set pin_length 0.2
foreach edge {west north east south} {
  set layer [dict get $edge_layer $edge]
  set width [micron [[[$block getTech] findLayer $layer] getWidth]]
  foreach name [dict get $edge_ports $edge] position [set ${edge}_positions] {
    switch $edge {
      west  {set location [list [expr {$pin_length / 2}] [on_track $layer $position y]]}
      east  {set location [list [expr {$die_width - $pin_length / 2}] [on_track $layer $position y]]}
      north {set location [list [on_track $layer $position x] [expr {$die_height - $pin_length / 2}]]}
      south {set location [list [on_track $layer $position x] [expr {$pin_length / 2}]]}
    }
    if {$edge in {west east}} {
      set size [list $pin_length $width]
    } else {
      set size [list $width $pin_length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
}

# Locked pins are kept by the flow's later pin placement step.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus LOCKED
  }
}
puts "Pins placed: [llength $west_ports] west, [llength $north_ports] north, [llength $east_ports] east, [llength $south_ports] south"
