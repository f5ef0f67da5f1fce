read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

# FIRST MACRO BY NAME
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
lassign [lindex [lsort -index 0 $macros] 0] name macro

# LATE CLOCK
# Eight hold buffers between the clock net and the macro's clock pin delay
# its clock by far more than the hold margin that the flow leaves.
set clock_pin [$macro findITerm clk]
set net [$clock_pin getNet]
set x [lindex [$clock_pin getAvgXY] 1]
set y [lindex [$clock_pin getAvgXY] 2]
set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
$clock_pin disconnect
for {set stage 0} {$stage < 8} {incr stage} {
  set buffer [odb::dbInst_create $block $master sram_clock_delay_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block sram_clock_delay_net_$stage]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "[string map {\\ {}} $name] clock pin now behind 8 HB1xp67 buffers"

set file [open [file rootname $::env(BAD_ODB)].name w]
puts $file [string map {\\ {}} $name]
close $file
write_db $::env(BAD_ODB)
