source $::env(FLOW_DIR)/scan_cells.tcl

# SCAN FLOP SWAP
# scan_replace fails on this kit, so every DFFHQN is rebuilt as its SDFH
# twin under the same name. SE goes to scan_en, SI is stitched after global
# placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set name [$inst getName]
  if {[synchronizer_stage $name]} {
    incr kept
    continue
  }
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
if {!$swapped} {
  error "no DFFHQN flop to swap"
}
puts "Scan swap: $swapped flops to SDFH, $kept synchronizer stages kept"
