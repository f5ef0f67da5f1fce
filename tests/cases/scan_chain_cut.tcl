# Chain 3 is cut at the SI pin of its middle flop, in a copy of the final
# database held only in memory, and the netlist is written as the flow
# writes its final one.
set cut_chain 3

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

set names {}
set chain -1
set file [open $::env(SCAN_CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain ([0-9]+) [0-9]+$} $line -> chain]} continue
  if {$chain == $cut_chain} {
    lappend names $line
  }
}
close $file
if {![llength $names]} {
  error "no chain $cut_chain in $::env(SCAN_CHAINS)"
}

set name [lindex $names [expr {[llength $names] / 2}]]
set flop [$block findInst $name]
if {$flop eq "NULL"} {
  error "no flop $name in $::env(SCAN_ODB)"
}
set scan_input [$flop findITerm SI]
if {[$scan_input getNet] eq "NULL"} {
  error "SI of $name is not connected"
}
$scan_input disconnect
puts "chain $cut_chain cut at SI of $name, flop [expr {[llength $names] / 2 + 1}] of [llength $names]"

# PHYSICAL-ONLY CELLS
# Taps, fill and decap have no signal pin and no simulation model.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(CUT_NETLIST)
