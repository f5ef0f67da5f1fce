# Usage: tclsh scripts/pin_compare.tcl BASE_PINS NARROW_PINS

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

if {[llength $argv] != 2} {
  puts "FAIL give the base and the narrowed pin order files"
  exit 1
}

# PIN ORDER FILES
# Each file is read whole, and a line that is neither a comment, the die nor
# a pin fails.
proc read_pins {file} {
  if {![file exists $file]} {
    fail "pin order file $file does not exist"
    return {}
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set pins [dict create order {} die {}]
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set number_pattern {-?[0-9]+\.[0-9]{3}}
    if {[regexp "^die ($number_pattern) ($number_pattern) ($number_pattern) ($number_pattern)$" $line -> x_min y_min x_max y_max]} {
      dict set pins die [list $x_min $y_min $x_max $y_max]
    } elseif {[regexp "^(west|north|east|south) (\\S+) (M\[0-9\]) ($number_pattern) ($number_pattern) ($number_pattern) ($number_pattern)$" $line -> edge name layer x_min y_min x_max y_max]} {
      if {[dict exists $pins pin $name]} {
        fail "pin $name appears twice in $file"
      }
      dict set pins pin $name [list $edge $layer $x_min $y_min $x_max $y_max]
      dict lappend pins order $name
    } else {
      fail "line $number of $file is not understood: $line"
    }
  }
  if {[dict get $pins die] eq "" || ![dict exists $pins pin]} {
    fail "$file gives no die or no pins"
    return {}
  }
  return $pins
}

set base [read_pins [lindex $argv 0]]
set narrow [read_pins [lindex $argv 1]]
if {$base eq "" || $narrow eq ""} {
  puts "PIN COMPARE FAILED: $failures faults"
  exit 1
}

proc edge_order {pins edge} {
  set names {}
  foreach name [dict get $pins order] {
    if {[lindex [dict get $pins pin $name] 0] eq $edge} {
      lappend names $name
    }
  }
  return $names
}

# SAME PORTS ON THE SAME EDGES
set base_names [lsort [dict keys [dict get $base pin]]]
set narrow_names [lsort [dict keys [dict get $narrow pin]]]
foreach name $base_names {
  if {$name ni $narrow_names} {
    fail "pin $name of the base has no pin in the narrowed revision"
  }
}
foreach name $narrow_names {
  if {$name ni $base_names} {
    fail "pin $name of the narrowed revision has no pin in the base"
  }
}

# KEPT EDGES
# North, south and west pins match exactly in layer and coordinates.
lassign [dict get $narrow die] narrow_x_min narrow_y_min narrow_x_max narrow_y_max
lassign [dict get $base die] base_x_min base_y_min base_x_max base_y_max
if {$narrow_x_min ne $base_x_min || $narrow_y_min ne $base_y_min || $narrow_y_max ne $base_y_max} {
  fail "narrowed die [dict get $narrow die] differs from the base die [dict get $base die] in more than its east edge"
}
set kept 0
foreach name $base_names {
  if {$name ni $narrow_names} continue
  set base_pin [dict get $base pin $name]
  set narrow_pin [dict get $narrow pin $name]
  set edge [lindex $base_pin 0]
  if {[lindex $narrow_pin 0] ne $edge} {
    fail "$edge pin $name lies on the [lindex $narrow_pin 0] edge of the narrowed revision"
    continue
  }
  if {$edge eq "east"} continue
  if {$base_pin ne $narrow_pin} {
    fail "$edge pin $name moved from [lrange $base_pin 1 end] to [lrange $narrow_pin 1 end] (layer x_min y_min x_max y_max)"
    continue
  }
  if {[lindex $narrow_pin 4] > $narrow_x_max} {
    fail "$edge pin $name lies east of the narrowed die"
    continue
  }
  incr kept
}

# EAST EDGE
# East pins keep their order, layer, height and distance from the edge, and
# lie on the narrowed die's east edge.
set base_east [edge_order $base east]
set narrow_east [edge_order $narrow east]
if {$base_east ne $narrow_east} {
  foreach base_name $base_east narrow_name $narrow_east {
    if {$base_name ne $narrow_name} {
      fail "east pin order differs first at $base_name (base) and $narrow_name (narrowed revision)"
      break
    }
  }
}
set shift [expr {$base_x_max - $narrow_x_max}]
set moved 0
foreach name $base_east {
  if {$name ni $narrow_east} continue
  lassign [dict get $base pin $name] edge base_layer base_x_min base_y_min base_x_max base_y_max
  lassign [dict get $narrow pin $name] edge layer x_min y_min x_max y_max
  if {$layer ne $base_layer} {
    fail "east pin $name changed layer from $base_layer to $layer"
  } elseif {$y_min ne $base_y_min || $y_max ne $base_y_max} {
    fail "east pin $name moved from y $base_y_min to $y_min"
  } elseif {$x_max ne $narrow_x_max} {
    fail "east pin $name ends at x $x_max, not on the narrowed east edge at $narrow_x_max"
  } elseif {abs(($base_x_max - $base_x_min) - ($x_max - $x_min)) > 0.0005} {
    fail "east pin $name changed its length along x"
  } else {
    incr moved
  }
}

puts [format "Base die %.3f um wide, narrowed die %.3f um wide, east pins moved %.3f um west" $base_x_max $narrow_x_max $shift]
if {$failures} {
  puts "PIN COMPARE FAILED: $failures faults"
  exit 1
}
puts "PIN COMPARE PASSED: $kept north, south and west pins match, $moved east pins moved with the edge in the same order"
