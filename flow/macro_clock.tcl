# SRAM CLOCK BRANCHES
# Each macro clock pin is driven from the nearest tree buffer that lies
# MACRO_CLOCK_HEIGHT or one more buffer levels above the flops, in the
# macro's own clock domain. Height counts buffer levels down to the flops: a
# leaf buffer has height 0.
set block [ord::get_db_block]
set branch_height $::env(MACRO_CLOCK_HEIGHT)

proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc is_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

# Buffers below a net, through buffers only, with their heights
proc buffer_heights {net} {
  global heights
  set height -1
  if {$net eq "NULL"} {
    return $height
  }
  foreach inst [tree_loads $net] {
    if {![is_tree_buffer $inst]} {
      set height [expr {max($height, 0)}]
      continue
    }
    set below [buffer_heights [buffer_output $inst]]
    set heights($inst) [expr {max($below, 0)}]
    set height [expr {max($height, $heights($inst) + 1)}]
  }
  return $height
}

# Each macro gets a buffer of its own next to its clock pin, so that the
# branch net carries one small input per macro and keeps its slew.
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set dbu [$block getDbUnitsPerMicron]
set index 0
set ::macro_hookups {}
foreach entry $::macro_clock_pins {
  lassign $entry pin net_name
  set root [$block findNet $net_name]
  array unset ::heights
  buffer_heights $root

  set macro [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  # Taps of the allowed heights, nearest first (by name where two are as near)
  set taps {}
  foreach inst [array names ::heights] {
    if {$::heights($inst) < $branch_height || $::heights($inst) > $branch_height + 1} continue
    lassign [$inst getLocation] x y
    lappend taps [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [$inst getName] $inst]
  }
  set taps [lsort -real -index 0 [lsort -index 1 $taps]]
  set best [lindex $taps 0 2]
  set best_distance [lindex $taps 0 0]
  if {$best eq ""} {
    error "no tree buffer of height $branch_height or [expr {$branch_height + 1}] under $net_name for [$macro getName]"
  }

  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [buffer_output $best]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Macro clock: %s from %s (height %d, %.1f um away)" [$macro getName] [$best getName] \
    $::heights($best) [expr {double($best_distance) / $dbu}]]
  lappend ::macro_hookups [list [$macro getName] $buffer [lmap tap $taps {lindex $tap 1}]]
  incr index
}

