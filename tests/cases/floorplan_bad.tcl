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

# FLOORPLAN FOR ANOTHER UTILIZATION
# One standard cell in six removed, as a die sized for a lower figure would
# show, and a flow setting off the specification's.
set database [odb::dbDatabase_create]
odb::read_db $database $::env(FLOORPLAN_ODB)
set count 0
foreach inst [[[$database getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[incr count] % 6 == 0} {
    odb::dbInst_destroy $inst
  }
}
odb::write_db $database $::env(BAD_FLOORPLAN_ODB)

set config [open $::env(FLOW_CONFIG)]
set text [read $config]
close $config
regsub -line {^(export\s+TARGET_UTILIZATION\s*\??=\s*).*$} $text {\152} text
set config [open $::env(BAD_FLOW_CONFIG) w]
puts -nonewline $config $text
close $config
