read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

# WEAKEST DRIVER ON THE LARGEST CLOCK NET
set chosen ""
set most 0
foreach inst [$block getInsts] {
  if {![regexp {^BUFx\d+f?_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set loads [llength [$net getITerms]]
  if {$loads > $most} {
    set most $loads
    set chosen $inst
    set weakest BUFx2_ASAP7_75t_$flavour
  }
}
if {$chosen eq ""} {
  error "no clock buffer in $::env(FINAL_ODB)"
}
set name [string map {\\ {}} [$chosen getName]]
puts "$name [[$chosen getMaster] getName] drives [expr {$most - 1}] pins, now $weakest"
$chosen swapMaster [[ord::get_db] findMaster $weakest]

set file [open [file rootname $::env(BAD_ODB)].name w]
puts $file $name
close $file
write_db $::env(BAD_ODB)
