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

# Members are kept in the order of their names. An odb object's Tcl name
# is its memory address, so a list sorted on the objects themselves comes
# out in another order in each run, and the order in which a region or
# group holds its cells steers the placers (runs 14 and the rebuild of
# release 1.0 placed the same netlist differently from this stage on).
proc by_name {insts} {
  set named {}
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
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
      set front {}
      foreach load_net [lsort -unique [lmap n $next {$n getName}]] {
        lappend front [$block findNet $load_net]
      }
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
set members [by_name $members]
foreach inst $members {
  $region addInst $inst
}
puts "North port region: [llength $members] flops"

# NORTH PORT FENCE
# The placers keep a region's members inside only when a group holds them,
# and a group's region also keeps most other cells out. Run 6 placed 146 of
# the region's 166 flops outside it, the result port's registers 190 um from
# their pins, and missed setup from result_ready. So the result port, whose
# module is the 2:1 select on result_ready, and every flop wired straight to a
# north pin are fenced in a strip 8 um deep under the pins.
proc pin_flops {net {through 1}} {
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[flop $inst]} {
      if {$pin in {D QN Q}} {
        lappend flops $inst
      }
    } elseif {$through && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      foreach other [concat [output_nets $inst] [list [[$inst findITerm A] getNet]]] {
        if {$other ne $net && $other ne "NULL"} {
          lappend flops {*}[pin_flops $other 0]
        }
      }
    }
  }
  return $flops
}

# With its registers alone fenced, the result port's select gates were left
# to the placer: run 7 missed setup by 16.6 ps from result_ready at
# sign-off, and in the narrowed outline (run 7n) the gates sat about 100 um
# south-east of the
# registers, towards the result buffer's read logic, so that result_ready
# ran down to them and back (-98 ps at global route on 38 endpoints). With
# every cell of the result port fenced, a placement of the base outline
# (commit 2a4831e) left no result_ready endpoint under zero, against 38
# without. So the whole result port is fenced.
set fenced {}
foreach inst [$block getInsts] {
  if {[string match u_result_buffer/u_result_port/* [$inst getName]]} {
    lappend fenced $inst
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [[$bterm getBBox] yMax] != [$die yMax]} continue
  lappend fenced {*}[pin_flops $net]
}
set fenced [by_name $fenced]
set depth [expr {round(8.0 * $dbu_per_micron)}]
set fence [odb::dbRegion_create $block north_port_fence]
$fence setRegionType INCLUSIVE
odb::dbBox_create $fence [expr {max([$core xMin], $pin_west - $reach)}] [expr {[$core yMax] - $depth}] \
  [expr {min([$core xMax], $pin_east + $reach)}] [$core yMax]
set group [odb::dbGroup_create $fence north_port_fence]
foreach inst $fenced {
  $region removeInst $inst
  $group addInst $inst
}
puts "North port fence: [llength $fenced] cells"
