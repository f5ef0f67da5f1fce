read_db $::env(PIN_ODB)
set block [ord::get_db_block]

# SOUTH PIN ONE TRACK EAST
# haddr[3] stays on the south edge, so only its coordinates give it away.
set name {haddr[3]}
set bterm [$block findBTerm $name]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set grid [$block findTrackGrid $layer]
set tracks [$grid getGridX]
set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set x_min [expr {[$box xMin] + $step}]
set y_min [$box yMin]
set x_max [expr {[$box xMax] + $step}]
set y_max [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
puts "moved south pin $name by [expr {double($step) / [$block getDbUnitsPerMicron]}] um east"

write_db $::env(BAD_ODB)
