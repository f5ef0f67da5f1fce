# SUPPLY CONNECTIONS
# Every supply pin of every instance must sit on a net of its own kind.
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not on a supply net"
}

# MACRO LEGALITY
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Macro $name lies outside the core"
    incr illegal
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "Macro $name is off the manufacturing grid"
    incr illegal
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "Macro $name is in orientation [$inst getOrient]; its pins need R0 or MY"
    incr illegal
  }
  if {![$inst isFixed]} {
    puts "Macro $name is not fixed"
    incr illegal
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      puts "Macro $name overlaps [$other getName]"
      incr illegal
    }
  }
}
if {$illegal} {
  error "$illegal macro placement faults"
}
puts "Floorplan checks: supplies connected, [llength $macros] macros legal"
