read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# ROTATED MACRO
set macro [$block findInst {u_report_store/g_bank\[3\].u_copy1/u_macro}]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus FIRM

# NORTH PIN IN THE EAST STRIP
set die [$block getDieArea]
foreach bpin [[$block findBTerm query_valid] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  odb::dbBox_destroy $box
  set x [expr {[$die xMax] - 2 * $width}]
  odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
}

# BROKEN SCAN CHAIN
set scan_in [$block findBTerm {scan_in[2]}]
foreach iterm [[$scan_in getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}

write_db $::env(BAD_ODB)
