# PORT REGISTER CLOCK BALANCE
# Sourced in the tree stage once the slew splits, the clock net repair and
# the SRAM clock moves are done, with the SDC read. Sign-off holds the
# registers at the ports to within 5% of the period of the clock's mean
# arrival at each corner. In run 9 the result port's leaf buffer hung below
# eight split buffers in series, and sign-off read 52.4 ps at SS against
# 44.4; the tree stage's estimate of the same registers read +44.8 ps
# (flow/clock_arrival.tcl on run 9's tree database).
#
# While the port registers of a leaf buffer stand more than
# PORT_CLOCK_SHARE percent of the period from the clock's mean at the slow
# corner, the leaf, or one of the two buffers above it, is joined to
# another tree net of its own clock domain (below the same clock gate or
# port): one whose driver lies within PORT_CLOCK_RADIUS um of the buffer
# and whose arrival is nearest to the one that would bring the leaf's
# registers to the mean. A buffer above the leaf moves its whole branch,
# which in run 9 was late as a whole. Up to PORT_CLOCK_TRIES nets are tried
# for each buffer, each with a new placement estimate; the move kept is
# the one that most lowers the sum of what all the clock's port registers
# stand beyond the share, and only if it raises no register's offset above
# the worst one and leaves every load of the new net under the clock slew
# target. The mean is measured again after each move. No cell is placed
# or moved, only one input pin a move.
source $::env(FLOW_DIR)/clock_arrival.tcl

set share $::env(PORT_CLOCK_SHARE)
set radius $::env(PORT_CLOCK_RADIUS)
set tries $::env(PORT_CLOCK_TRIES)
set slew_target $::env(CLOCK_SLEW_TARGET)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc balance_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The first driver above the instance that is no buffer (a clock gate), or
# the port, names the clock domain of a tree buffer.
proc balance_domain {inst} {
  set seen 0
  while {[balance_is_buffer $inst] && $seen < 64} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [balance_driver $net]
    if {$driver eq ""} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    set inst [$driver getInst]
    incr seen
  }
  return "inst:[$inst getName]"
}

# True if the instance lies below the given buffer in the tree
proc balance_below {inst buffer} {
  set seen 0
  while {[balance_is_buffer $inst] && $seen < 64} {
    if {$inst eq $buffer} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [balance_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    incr seen
  }
  return [expr {$inst eq $buffer}]
}

# Latency of the rising edge at a pin, at the slow corner, in ps
proc balance_latency {pin clock} {
  sta::find_timing
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock $::balance_corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found $clock $::balance_corner]]
}

# The worst offset from the mean of the port registers below a leaf
proc balance_offset {leaf_pins clock mean} {
  set worst 0.0
  foreach pin $leaf_pins {
    set latency [balance_latency $pin $clock]
    if {$latency eq ""} {
      error "port register clock pin [get_full_name $pin] has no $clock arrival"
    }
    set off [expr {$latency - $mean}]
    if {abs($off) > abs($worst)} {
      set worst $off
    }
  }
  return $worst
}

# The SRAM clock branches keep their own nets: a net that clocks a macro
# is no candidate.
proc balance_feeds_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc balance_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

estimate_parasitics -placement
set port_registers [port_register_names]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
# The slow corner of the flow's session, or the only corner of a session
# that reads one
set corner_names [dict keys [lindex [dict values [lindex [dict values $latencies] 0]] 0]]
set ::balance_corner [expr {"slow" in $corner_names ? "slow" : [lindex $corner_names 0]}]

# The worst offset of every leaf's port registers, as a dict
proc balance_offsets {leaves clock mean} {
  set offsets {}
  dict for {leaf_name leaf_pins} $leaves {
    dict set offsets $leaf_name [balance_offset $leaf_pins $clock $mean]
  }
  return $offsets
}

proc balance_worst {offsets} {
  set worst 0.0
  dict for {leaf_name off} $offsets {
    set worst [expr {max($worst, abs($off))}]
  }
  return $worst
}

# The sum of what every leaf's port registers stand beyond the limit
proc balance_excess {offsets limit} {
  set excess 0.0
  dict for {leaf_name off} $offsets {
    set excess [expr {$excess + max(0.0, abs($off) - $limit)}]
  }
  return $excess
}

# The clock's mean register latency at the balancing corner, in ps
proc balance_mean {clock} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set sum 0.0
  set count 0
  dict for {pin corners} $pins {
    if {[dict exists $corners $::balance_corner]} {
      set sum [expr {$sum + [dict get $corners $::balance_corner]}]
      incr count
    }
  }
  if {!$count} {
    error "clock $clock has no register latency at the $::balance_corner corner"
  }
  return [sta::time_sta_ui [expr {$sum / $count}]]
}

# The buffer that drives an instance's input, or ""
proc balance_parent {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [balance_driver $net]
  if {$driver eq "" || ![balance_is_buffer [$driver getInst]]} {
    return ""
  }
  return [$driver getInst]
}

set balanced 0
dict for {clock pins} $latencies {
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  set limit [expr {$share / 100.0 * $period}]
  set mean [balance_mean $clock]

  # Port registers by the leaf buffer that drives their clock pin
  set leaves [dict create]
  dict for {pin corners} $pins {
    set inst_name [sta::get_full_name [$pin instance]]
    if {![dict exists $port_registers $inst_name]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "port register clock pin [sta::get_full_name $pin] is not in the database"
    }
    set driver [balance_driver [$iterm getNet]]
    if {$driver eq "" || ![balance_is_buffer [$driver getInst]]} continue
    dict lappend leaves [[$driver getInst] getName] $pin
  }
  if {![dict size $leaves]} continue

  set offsets [balance_offsets $leaves $clock $mean]
  set done {}
  while {1} {
    # The leaf furthest from the mean that has not been tried yet
    set leaf_name ""
    set off 0.0
    dict for {name value} $offsets {
      if {abs($value) > $limit && abs($value) > abs($off) && $name ni $done} {
        set leaf_name $name
        set off $value
      }
    }
    if {$leaf_name eq ""} break
    lappend done $leaf_name
    set worst [balance_worst $offsets]
    set excess [balance_excess $offsets $limit]
    puts [format "Port clock balance: %s leaf %s at %+.1f ps from the %s mean, worst %.1f ps" \
      $clock $leaf_name $off $::balance_corner $worst]

    set best ""
    set best_excess $excess
    set buffer [$block findInst $leaf_name]
    for {set level 0} {$level < 3 && $buffer ne ""} {incr level} {
      set input [$buffer findITerm A]
      set home [$input getNet]
      set domain [balance_domain $buffer]
      set wanted [expr {[balance_latency [get_pins [$buffer getName]/A] $clock] - $off}]
      lassign [$buffer getLocation] buffer_x buffer_y

      # Tree nets of the same domain near the buffer, ranked by how near
      # their driver's arrival is to the one wanted at the buffer's input
      set ranked {}
      foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq $home} continue
        set driver [balance_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {![balance_is_buffer $inst] || [balance_below $inst $buffer] || [balance_feeds_macro $net]} continue
        lassign [$inst getLocation] x y
        if {abs($x - $buffer_x) + abs($y - $buffer_y) > $radius * $dbu} continue
        if {[balance_domain $inst] ne $domain} continue
        set latency [balance_latency [get_pins [$inst getName]/Y] $clock]
        if {$latency eq ""} continue
        lappend ranked [list [expr {abs($latency - $wanted)}] [$net getName]]
      }
      set ranked [lrange [lsort -real -index 0 [lsort -index 1 $ranked]] 0 [expr {$tries - 1}]]
      foreach entry $ranked {
        set net [$block findNet [lindex $entry 1]]
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set trial [balance_offsets $leaves $clock $mean]
        set trial_worst [balance_worst $trial]
        set trial_excess [balance_excess $trial $limit]
        set slew [balance_net_slew $net]
        puts [format "  %s on %s: leaf %+.1f ps, worst %.1f ps, excess %.1f ps, clock slew %.1f ps" \
          [$buffer getName] [$net getName] [dict get $trial $leaf_name] $trial_worst $trial_excess $slew]
        if {$trial_excess < $best_excess - 0.5 && $trial_worst <= $worst + 0.5 && $slew <= $slew_target} {
          set best [list [$buffer getName] [$net getName] [$home getName] $trial_worst]
          set best_excess $trial_excess
        }
      }
      $input disconnect
      $input connect $home
      set buffer [balance_parent $buffer]
    }
    if {$best ne ""} {
      lassign $best buffer_name net_name home_name best_worst
      set input [[$block findInst $buffer_name] findITerm A]
      $input disconnect
      $input connect [$block findNet $net_name]
      incr balanced
      puts [format "Port clock balance: %s moved from %s to %s, worst %.1f ps, excess %.1f ps" \
        $buffer_name $home_name $net_name $best_worst $best_excess]
    } else {
      puts "Port clock balance: no tried move lowers the worst offset for $leaf_name"
    }
    estimate_parasitics -placement
    if {$best ne ""} {
      set mean [balance_mean $clock]
    }
    set offsets [balance_offsets $leaves $clock $mean]
  }
}
puts "Port clock balance: $balanced buffers moved"
