read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bin 2.0
set columns [expr {int(ceil([$die dx] / ($bin * $dbu)))}]
set rows [expr {int(ceil([$die dy] / ($bin * $dbu)))}]
file mkdir $::env(MAPS_DIR)
write_def $::env(MAPS_DIR)/placed.def

proc add_box {map_name x1 y1 x2 y2 weight} {
  upvar 1 $map_name map
  global bin columns rows
  set first_column [expr {max(0, int($x1 / $bin))}]
  set last_column [expr {min($columns - 1, int($x2 / $bin))}]
  set first_row [expr {max(0, int($y1 / $bin))}]
  set last_row [expr {min($rows - 1, int($y2 / $bin))}]
  for {set row $first_row} {$row <= $last_row} {incr row} {
    set overlap_y [expr {min($y2, ($row + 1) * $bin) - max($y1, $row * $bin)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      set overlap_x [expr {min($x2, ($column + 1) * $bin) - max($x1, $column * $bin)}]
      set key $row,$column
      if {![info exists map($key)]} {
        set map($key) 0.0
      }
      set map($key) [expr {$map($key) + $weight * $overlap_x * $overlap_y}]
    }
  }
}

# CELL DENSITY
array set density {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  add_box density [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] 1.0
}

# MODULE MAP
# Cell area of each top-level instance in each bin; macros cover their bins.
array set module_area {}
set module_names {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[[$inst getMaster] isBlock]} {
    for {set row [expr {int([$box yMin] / $dbu / $bin)}]} {$row <= int(([$box yMax] / double($dbu) - 0.01) / $bin)} {incr row} {
      for {set column [expr {int([$box xMin] / $dbu / $bin)}]} {$column <= int(([$box xMax] / double($dbu) - 0.01) / $bin)} {incr column} {
        set macro_bin($row,$column) 1
      }
    }
    continue
  }
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  set name [lindex [split [$inst getName] /] 0]
  if {[llength [split [$inst getName] /]] == 1} {
    set name top
  }
  set index [lsearch -exact $module_names $name]
  if {$index < 0} {
    lappend module_names $name
    set index [expr {[llength $module_names] - 1}]
  }
  set key [expr {int($y / $bin)}],[expr {int($x / $bin)}],$index
  if {![info exists module_area($key)]} {
    set module_area($key) 0.0
  }
  set module_area($key) [expr {$module_area($key) + [$box getDX] * [$box getDY]}]
}
array set dominant {}
foreach key [array names module_area] {
  lassign [split $key ,] row column index
  if {![info exists dominant($row,$column)] || $module_area($key) > [lindex $dominant($row,$column) 1]} {
    set dominant($row,$column) [list $index $module_area($key)]
  }
}
set file [open $::env(MAPS_DIR)/modules.txt w]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line {}
  for {set column 0} {$column < $columns} {incr column} {
    if {[info exists macro_bin($row,$column)]} {
      lappend line -1
    } elseif {[info exists dominant($row,$column)]} {
      lappend line [lindex $dominant($row,$column) 0]
    } else {
      lappend line -2
    }
  }
  puts $file [join $line " "]
}
close $file
set file [open $::env(MAPS_DIR)/module_names.txt w]
puts $file [join $module_names \n]
close $file

# ROUTING DEMAND
# Wire length per area over the tracks per micron of M2 to M7 in both
# directions (about 128).
set supply 0.0
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} continue
  set supply [expr {$supply + double($dbu) / [$layer getPitch]}]
}
array set demand {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  if {[llength $xs] < 2} continue
  set x1 [tcl::mathfunc::min {*}$xs]
  set x2 [expr {max([tcl::mathfunc::max {*}$xs], $x1 + 0.1)}]
  set y1 [tcl::mathfunc::min {*}$ys]
  set y2 [expr {max([tcl::mathfunc::max {*}$ys], $y1 + 0.1)}]
  set weight [expr {(($x2 - $x1) + ($y2 - $y1)) / (($x2 - $x1) * ($y2 - $y1)) / $supply}]
  add_box demand $x1 $y1 $x2 $y2 $weight
}

foreach {name map_name} {density density demand demand} {
  set file [open $::env(MAPS_DIR)/$name.txt w]
  set peak 0.0
  set total 0.0
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line {}
    for {set column 0} {$column < $columns} {incr column} {
      set value 0.0
      if {[info exists ${map_name}($row,$column)]} {
        set value [expr {[set ${map_name}($row,$column)] / ($bin * $bin)}]
      }
      set peak [expr {max($peak, $value)}]
      set total [expr {$total + $value}]
      lappend line [format %.3f $value]
    }
    puts $file [join $line " "]
  }
  close $file
  puts [format "FIGURE %s_peak %.3f" $name $peak]
  puts [format "FIGURE %s_mean %.3f" $name [expr {$total / ($rows * $columns)}]]
}
