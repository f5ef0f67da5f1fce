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
    line "LEF CHECK FAILED: $failures faults"
  } else {
    line "LEF CHECK PASSED"
  }
  set file [open $::env(REPORT) w]
  puts $file [join $report_lines \n]
  close $file
  exit [expr {$failures ? 1 : 0}]
}

foreach name {VIEW_LEF NETLIST DEF REPORT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach name {VIEW_LEF NETLIST DEF} {
  if {![file exists $::env($name)]} {
    fail "$name $::env($name) does not exist"
    finish_report
  }
}
source [file join [file dirname [info script]] netlist_ports.tcl]
line "abstract $::env(VIEW_LEF)"

# READ BACK
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $::env(VIEW_LEF)} message]} {
  fail "read_lef $::env(VIEW_LEF): $message"
  finish_report
}
set master [[ord::get_db] findMaster csi_engine]
if {$master eq "NULL" || $master eq ""} {
  fail "the abstract has no macro csi_engine"
  finish_report
}
if {[$master getType] ne "BLOCK"} {
  fail "csi_engine is of class [$master getType], not BLOCK"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# OUTLINE AGAINST THE LAYOUT
set file [open $::env(DEF)]
set header ""
while {[gets $file text] >= 0} {
  append header $text \n
  if {[regexp {^\s*DIEAREA} $text]} break
}
close $file
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $header -> def_dbu]
    || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $header -> x0 y0 x1 y1]} {
  fail "no DIEAREA rectangle in the first lines of $::env(DEF)"
  finish_report
}
set die_width [expr {double($x1 - $x0) / $def_dbu}]
set die_height [expr {double($y1 - $y0) / $def_dbu}]
line [format "size %.3f x %.3f um, layout die %.3f x %.3f um" \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $die_width $die_height]
if {abs(double($width) / $dbu - $die_width) > 0.001 || abs(double($height) / $dbu - $die_height) > 0.001} {
  fail "the abstract's size differs from the layout's die"
}

# PINS AGAINST THE NETLIST
# Every port of the netlist is a signal pin of the same direction, with a
# shape on a routing layer that reaches the outline.
proc on_outline {box width height} {
  return [expr {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height}]
}

lassign [netlist_ports $::env(NETLIST)] module declarations netlist_bits
set netlist_names [dict create]
set layers [dict create]
foreach bit $netlist_bits {
  lassign $bit name direction
  dict set netlist_names $name 1
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || $mterm eq ""} {
    fail "netlist port $name is not a pin of the abstract"
    continue
  }
  set io [string tolower [$mterm getIoType]]
  if {$io ne $direction} {
    fail "port $name is $direction in the netlist and $io in the abstract"
  }
  if {[$mterm getSigType] ne "SIGNAL"} {
    fail "pin $name is of use [$mterm getSigType], not SIGNAL"
  }
  set reaches 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
      dict incr layers [$layer getName]
      if {[on_outline $box $width $height]} {
        set reaches 1
      }
    }
  }
  if {!$reaches} {
    fail "pin $name has no shape on a routing layer at the outline"
  }
}
line "signal pins: [dict size $netlist_names] ports of the netlist, on [join [lmap {layer count} $layers {format "%s (%d)" $layer $count}] {, }]"

# The supplies are the only pins beyond the netlist's, on the top layer.
set supplies 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[dict exists $netlist_names $name]} continue
  if {[$mterm getSigType] ni {POWER GROUND}} {
    fail "abstract pin $name is no port of the netlist"
    continue
  }
  incr supplies
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        incr shapes
      }
    }
  }
  line "supply pin $name ([$mterm getSigType]): $shapes shapes on M9"
  if {!$shapes} {
    fail "supply pin $name has no shape on M9"
  }
}
if {$supplies != 2} {
  fail "the abstract has $supplies supply pins, not VDD and VSS"
}

# OBSTRUCTIONS
# The block's own grid reaches M9, so every metal layer is blocked over the
# whole outline and the top routes nothing across the block. The pad layer
# stays free for the bumps that feed the grid.
set blocked [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    dict set blocked [$layer getName] 1
  }
}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getRoutingLevel] == 0 || ![regexp {^M[0-9]+$} [$layer getName]]} continue
  if {![dict exists $blocked [$layer getName]]} {
    fail "routing layer [$layer getName] is not blocked over the whole outline"
  }
}
line "obstructions over the whole outline: [join [dict keys $blocked] {, }]"
finish_report
