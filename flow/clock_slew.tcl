# CLOCK NET SLEW REPAIR
# The tree builder sizes its nets to the buffers' Liberty limit of 320 ps and
# never reads the SDC's clock-path limit, so its last branch nets and some
# leaf nets reach 200 ps at the slow corner. Each clock net over the target is
# split here by cloning its buffer, which keeps the buffer depth of the tree.
# The target sits below the SDC limit because the routed wires came out up
# to 10 ps slower than the placement estimate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slew_target $::env(CLOCK_SLEW_TARGET)
set ::repair_master [[ord::get_db] findMaster $::env(CLOCK_PORT_BUFFER)]
# Sourced again after an SRAM clock move, the names go on from the first pass
if {![info exists ::clock_repair_count]} {
  set ::clock_repair_count 0
}

proc clock_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_tree_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && [string match clkbuf_* [$inst getName]]}]
}

# A new clock buffer at x y that takes the given loads
proc add_clock_buffer {input_net loads x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set name "clock_repair_$::clock_repair_count"
  incr ::clock_repair_count
  set buffer [odb::dbInst_create $block $::repair_master "${name}_buffer"]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set x [expr {int(min(max($x, [$core xMin]), [$core xMax] - [$::repair_master getWidth]))}]
  set y [expr {int(min(max($y, [$core yMin]), [$core yMax] - [$::repair_master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Loads in two halves, cut across the longer side of their box
proc split_loads {loads} {
  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  return [list [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}] \
    [lmap point [lrange $points $half end] {lindex $point 0}]]
}

# BRANCH REGISTERS
# The tree builder leaves a few registers on branch nets among the leaf
# buffers, a buffer level above their neighbours. Each such group gets a leaf
# buffer of its own, so that it sits at the depth of the rest.
set branch_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [clock_net_driver $net]
  if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} continue
  set registers {}
  set buffers 0
  foreach iterm [clock_net_loads $net] {
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      incr buffers
    } elseif {[[$inst getMaster] getType] eq "CORE" && ![string match {[BI][UC][FG]*} [[$inst getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {!$buffers || ![llength $registers]} continue
  lassign [centroid $registers] x y
  add_clock_buffer $net $registers $x $y
  incr branch_count
}
puts "Branch register groups given a leaf buffer: $branch_count"

# SPLIT PASSES
# A net over the target is split in two along its longer side, and its
# buffer is cloned for the second half. Each clone lengthens the net above, so
# the passes repeat on a legal placement until no net is over. A net with one
# or two loads gets a buffer halfway to each far load instead, or a stronger
# driver where its wire is short.
for {set pass 1} {$pass <= 8} {incr pass} {
  estimate_parasitics -placement
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_net_driver $net]
    if {$driver eq ""} continue
    set loads [clock_net_loads $net]
    if {![llength $loads]} continue
    set worst 0.0
    foreach iterm $loads {
      set pin [iterm_pin $iterm]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $slew_target} {
      lappend over [list $net $driver $loads $worst]
    }
  }
  puts [format "Clock slew pass %d: %d nets over %.0f ps" $pass [llength $over] $slew_target]
  if {![llength $over]} break

  set changed 0
  foreach entry $over {
    lassign $entry net driver loads worst
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    # The clock gates are ICGx1, whose output slew grows by about 2 ps a
    # micron of wire, so the buffer that a gate drives is moved next to it.
    if {![string match BUF* $master]} {
      set load [lindex $loads 0]
      lassign [$driver getAvgXY] found driver_x driver_y
      lassign [$load getAvgXY] found x y
      if {[llength $loads] == 1 && [string match BUF* [[[$load getInst] getMaster] getName]]
          && abs($driver_x - $x) + abs($driver_y - $y) > 2 * $dbu} {
        [$load getInst] setLocation {*}[$inst getLocation]
        incr changed
      } else {
        puts [format "Clock net %s driven by %s (%s) at %.1f ps left as it is" \
          [$net getName] [$inst getName] $master $worst]
      }
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    lassign [$driver getAvgXY] found driver_x driver_y
    if {[llength $loads] <= 2} {
      set repeated 0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {abs($driver_x - $x) + abs($driver_y - $y) < 20 * $dbu} continue
        add_clock_buffer $net [list $iterm] [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
        incr repeated
      }
      incr changed $repeated
      if {$repeated} continue
      if {[$inst getMaster] ne $::repair_master} {
        $inst swapMaster $::repair_master
        incr changed
      } else {
        puts [format "Clock net %s with a short wire at %.1f ps left as it is" [$net getName] $worst]
      }
      continue
    }

    # A buffer fed by a gate or a port is not cloned, since the gate or the
    # port would then drive the longer net. Its loads get a buffer level instead.
    set feeder [clock_net_driver $input_net]
    if {$feeder eq "" || ![string match BUF* [[[$feeder getInst] getMaster] getName]] || [llength [$input_net getBTerms]]} {
      foreach half [split_loads $loads] {
        add_clock_buffer $net $half {*}[centroid $half]
      }
      incr changed
      continue
    }

    lassign [split_loads $loads] first second
    add_clock_buffer $input_net $second {*}[centroid $second]
    lassign [centroid $first] x y
    set x [expr {int(min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {int(min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    incr changed
  }
  if {!$changed} break
  detailed_placement
}
puts "Clock buffers added for slew: $::clock_repair_count"
