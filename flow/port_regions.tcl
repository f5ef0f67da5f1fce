# NORTH PORT REGISTERS
# The query and result registers have about 180 ps for the wire from their
# pins. Every flop that a north input reaches through at most four gates,
# or that drives a north output through at most an inverter, must stay in a
# region under the north pins. Flops that drive a macro pin stay beside
# their macro. Other cells may use the region too.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu_per_micron [$block getDbUnitsPerMicron]
set gate_depth 4

proc flop {inst} {
  return [regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]
}

proc drives_macro {inst {depth 0}} {
  foreach net [output_nets $inst] {
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        return 1
      }
      if {$depth < 1 && [$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$load getMaster] getName]] && [drives_macro $load 1]} {
        return 1
      }
    }
  }
  return 0
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

set members {}
set pin_west [$die xMax]
set pin_east [$die xMin]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box yMax] != [$die yMax]} continue
  set pin_west [expr {min($pin_west, [$box xMin])}]
  set pin_east [expr {max($pin_east, [$box xMax])}]
  if {[$bterm getIoType] eq "INPUT"} {
    set front [list $net]
    for {set depth 0} {$depth <= $gate_depth && [llength $front]} {incr depth} {
      set next {}
      foreach load_net $front {
        if {[llength [$load_net getITerms]] > 64} continue
        foreach iterm [$load_net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[flop $inst]} {
            if {[[$iterm getMTerm] getName] eq "D" && ![drives_macro $inst]} {
              lappend members $inst
            }
          } elseif {![[$inst getMaster] isBlock]} {
            lappend next {*}[output_nets $inst]
          }
        }
      }
      set front [lsort -unique $next]
    }
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[flop $inst]} {
        lappend members $inst
      } elseif {[regexp {^INV} [[$inst getMaster] getName]]} {
        foreach source [[[$inst findITerm A] getNet] getITerms] {
          if {[$source isOutputSignal] && [flop [$source getInst]]} {
            lappend members [$source getInst]
          }
        }
      }
    }
  }
}
if {![llength $members]} {
  error "no flop found at the north ports"
}

set reach [expr {round(20.0 * $dbu_per_micron)}]
set region [odb::dbRegion_create $block north_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {max([$core xMin], $pin_west - $reach)}] [expr {[$core yMax] - $reach}] \
  [expr {min([$core xMax], $pin_east + $reach)}] [$core yMax]
foreach inst [lsort -unique $members] {
  $region addInst $inst
}
puts "North port region: [llength [lsort -unique $members]] flops"
