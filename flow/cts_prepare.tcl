# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M4
# to M7, so the estimate takes M5's values.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS OFF THE REGISTER TREE
# The tree builder would balance the macros with the flops. They are taken
# off here and joined to an earlier branch after the tree is built, which
# gives their inputs the clock lead that the macros' input hold needs.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "macro [$inst getName] has no connected clk pin"
  }
  lappend ::macro_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
puts "Macro clock pins taken off the tree: [llength $::macro_clock_pins]"
