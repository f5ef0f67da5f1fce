read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

# EVERY RVT CELL TO SLVT
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} continue
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr swapped
}
puts "$swapped RVT cells swapped to SLVT"
write_db $::env(BAD_ODB)
