# CLOCK PORT BUFFERS
# The port's own driver is a BUFx2, which drove the wire to the tree's root
# at 198 ps of slew. A strong buffer at each clock pin takes that wire.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_PORT_BUFFER)]
foreach port {core_clk hclk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set tree_net [odb::dbNet_create $block "${port}_tree"]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "${port}_port_buffer"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $tree_net
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
