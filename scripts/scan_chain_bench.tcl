# The chain lengths and order come from the chain file that the stitching
# wrote, never from the netlist. The netlist is read only to hold it to the
# file: the same number of chains and the same scan flops.
proc fail {message} {
  puts stderr "SCAN FAIL $message"
  exit 1
}

if {[llength $argv] != 3} {
  fail "usage: scan_chain_bench.tcl CHAIN_FILE NETLIST OUTPUT"
}
lassign $argv chain_path netlist_path output_path
foreach path [list $chain_path $netlist_path] {
  if {![file readable $path]} {
    fail "$path does not exist"
  }
}

# CHAIN FILE
# OpenDB escapes the brackets of bus bits, which the netlist writes plain.
set chain_names {}
set chain_lengths {}
set owner [dict create]
set chain -1
set file [open $chain_path]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  if {[regexp {^chain ([0-9]+) ([0-9]+)$} $line -> number length]} {
    if {$chain >= 0 && [llength [lindex $chain_names $chain]] != [lindex $chain_lengths $chain]} {
      fail "$chain_path: chain $chain lists [llength [lindex $chain_names $chain]] flops, not [lindex $chain_lengths $chain]"
    }
    incr chain
    if {$number != $chain} {
      fail "$chain_path line $line_number: chain $number where chain $chain was expected"
    }
    if {$length == 0} {
      fail "$chain_path: chain $chain is empty"
    }
    lappend chain_lengths $length
    lappend chain_names {}
    continue
  }
  if {$chain < 0 || ![regexp {^\S+$} $line]} {
    fail "$chain_path line $line_number is not a chain header or a flop name: '$line'"
  }
  set name [string map {\\ {}} $line]
  if {[dict exists $owner $name]} {
    fail "$chain_path: flop $name is in chain [dict get $owner $name] and chain $chain"
  }
  dict set owner $name $chain
  lset chain_names $chain [concat [lindex $chain_names $chain] [list $name]]
}
close $file
if {$chain < 0} {
  fail "$chain_path holds no chain"
}
if {[llength [lindex $chain_names $chain]] != [lindex $chain_lengths $chain]} {
  fail "$chain_path: chain $chain lists [llength [lindex $chain_names $chain]] flops, not [lindex $chain_lengths $chain]"
}
set chains [llength $chain_lengths]

# NETLIST AGAINST THE FILE
set widths [dict create]
set scan_flops 0
set unlisted {}
set file [open $netlist_path]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output)\s+\[([0-9]+):0\]\s+(scan_in|scan_out)\s*;} $line -> direction msb port]} {
    dict set widths $port [expr {$msb + 1}]
  } elseif {[regexp {^\s*SDFH\S+\s+\\?(\S+)} $line -> name]} {
    incr scan_flops
    if {[dict exists $owner $name]} {
      dict set owner $name found
    } else {
      lappend unlisted $name
    }
  }
}
close $file
foreach port {scan_in scan_out} {
  if {![dict exists $widths $port]} {
    fail "$netlist_path has no $port bus"
  }
  if {[dict get $widths $port] != $chains} {
    fail "$netlist_path has [dict get $widths $port] bits of $port, $chain_path has $chains chains"
  }
}
if {[llength $unlisted]} {
  fail "[llength $unlisted] scan flops of $netlist_path are in no chain of $chain_path, the first [lindex $unlisted 0]"
}
dict for {name state} $owner {
  if {$state ne "found"} {
    fail "flop $name of chain $state is not a scan flop of $netlist_path"
  }
}

# BENCH INCLUDE
set out [open $output_path w]
puts $out "localparam int CHAINS = $chains;"
puts $out "localparam int MAX_LENGTH = [tcl::mathfunc::max {*}$chain_lengths];"
puts $out ""
puts $out "function automatic int chain_length(input int chain);"
puts $out "  case (chain)"
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $out "    $chain: return [lindex $chain_lengths $chain];"
}
puts $out "    default: return 0;"
puts $out "  endcase"
puts $out "endfunction"
puts $out ""
puts $out "task automatic check_chain_flops;"
for {set chain 0} {$chain < $chains} {incr chain} {
  set position 0
  foreach name [lindex $chain_names $chain] {
    incr position
    puts $out "  check_flop($chain, $position, dut.\\$name .QN, \"$name\");"
  }
}
puts $out "endtask"
close $out
puts "scan chains: $chains chains, lengths [join $chain_lengths { }], $scan_flops scan flops in the netlist"
