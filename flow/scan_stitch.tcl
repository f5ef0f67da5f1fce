# SCAN STITCHING
# Scan flops are chained after global placement: chains 0 to 6 on core_clk,
# chain 7 on hclk. Each core_clk chain takes one horizontal band of flops and
# starts and ends near the west scan pins. Within a band the flops are
# grouped by the clock gate that drives them. The clock paths of two groups
# part near the root, so a shift from one group to the next sees the skew and
# derating of whole branches and needs more hold delay than one inside a
# group.
set block [ord::get_db_block]
set core_chains 7

# Clock port and clock gate behind a clock pin, through buffers and gates
proc clock_source {iterm} {
  set gate ""
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {$gate eq "" && [string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

set flops {core_clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [clock_source [$inst findITerm CLK]] root gate
  if {![dict exists $flops $root]} {
    error "scan flop [$inst getName] is clocked from '$root', not core_clk or hclk"
  }
  set box [$inst getBBox]
  dict lappend flops $root [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst $gate]
}

# CHAIN ORDER
# Lower half east, upper half west
proc serpentine {entries} {
  set entries [lsort -real -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set lower [lsort -real -index 0 [lrange $entries 0 [expr {$half - 1}]]]
  set upper [lsort -real -decreasing -index 0 [lrange $entries $half end]]
  return [list $lower $upper]
}

# The ungated flops of a band carry the chain east along their lower half and
# back west along their upper half. The flops of each clock gate are taken in
# one loop at the east end, largest group first, so that the chain changes
# clock branch twice per gate at most.
proc grouped_chain {entries} {
  set groups [dict create]
  foreach entry $entries {
    dict lappend groups [lindex $entry 3] $entry
  }
  set ranked {}
  dict for {gate members} $groups {
    lappend ranked [list [llength $members] $gate]
  }
  set gates {}
  foreach entry [lsort -integer -decreasing -index 0 $ranked] {
    lappend gates [lindex $entry 1]
  }
  set spine [expr {[dict exists $groups ""] ? "" : [lindex $gates 0]}]
  lassign [serpentine [dict get $groups $spine]] out back
  set chain $out
  foreach gate $gates {
    if {$gate eq $spine} continue
    lassign [serpentine [dict get $groups $gate]] lower upper
    lappend chain {*}[lreverse $lower] {*}[lreverse $upper]
  }
  return [concat $chain $back]
}

set chains {}
set core_flops [lsort -real -decreasing -index 1 [dict get $flops core_clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [grouped_chain [lrange $core_flops $first $last]]
}
lappend chains [grouped_chain [dict get $flops hclk]]

# SCAN INPUT BUFFERS
# The flow buffers ports at the start of global placement, when the scan
# inputs drive nothing yet, so each chain's input gets its buffer here, at
# its pin. Run 7 left scan_in[6] driving the first flop of its chain
# straight from the pin, and that one path missed hold at sign-off.
proc scan_in_buffer {chain} {
  set block [ord::get_db_block]
  set port_net [port_net "scan_in\[$chain\]"]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {[llength [$port_net getITerms]]} {
    error "scan_in\[$chain\] already drives logic"
  }
  set master [[ord::get_db] findMaster $::env(SCAN_IN_BUFFER)]
  set buffer [odb::dbInst_create $block $master "scan_in_buffer_$chain"]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set core [$block getCoreArea]
  set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# CONNECTIONS
# The RTL ties scan_out low. The port's buffer takes the last flop's output
# net in place of the tie, which is removed.
set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  if {![llength $members]} {
    error "scan chain $chain has no flops"
  }
  set previous [scan_in_buffer $chain]
  foreach entry $members {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set port_buffer [$driver getInst]
  } else {
    # Timing-driven placement removes the buffers first, and the port buffering
    # after it leaves a tied output alone, so the buffer is added here.
    set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    if {$driver ne ""} {
      set tie_net [odb::dbNet_create $block "scan_out_tie_$chain"]
      $driver disconnect
      $driver connect $tie_net
      [$port_buffer findITerm A] connect $tie_net
    }
    [$port_buffer findITerm Y] connect $port_net
    set core [$block getCoreArea]
    set pin [$scan_out getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $port_buffer setLocation $x $y
    $port_buffer setPlacementStatus PLACED
  }
  set input [$port_buffer findITerm A]
  set tied [$input getNet]
  if {$tied ne "NULL"} {
    $input disconnect
  }
  $input connect $previous

  # Dead buffers and tie behind the old input
  set net $tied
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] <= 1} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set dead [$iterm getInst]
      set master [[$dead getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} {
        error "scan_out\[$chain\]: unexpected $master [$dead getName] behind the port buffer"
      }
      if {[string match BUF* $master]} {
        set next [[$dead findITerm A] getNet]
      }
      odb::dbInst_destroy $dead
    }
    odb::dbNet_destroy $net
    set net $next
  }
  puts "Scan chain $chain: [llength $members] flops"
}

# CHAIN FILE
# The shift simulation takes its chain lengths and order from this file, so
# that a chain cut in the netlist cannot pass.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  puts $chain_file "chain $chain [llength $members]"
  foreach entry $members {
    puts $chain_file [[lindex $entry 2] getName]
  }
}
close $chain_file
