# TAPS AND END CAPS
# Rows stop one halo short of each macro. Two macros stand either abutted or
# a full channel apart, and a gap too narrow for a tapped row is blocked.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set block [ord::get_db_block]
set dbu_per_micron [$block getDbUnitsPerMicron]
set narrowest_x [expr {round((2 * $halo_x + 2.0) * $dbu_per_micron)}]
set narrowest_y [expr {round((2 * $halo_y + 0.54) * $dbu_per_micron)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set blocked 0
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    set gap_x [expr {[$b xMin] - [$a xMax]}]
    set overlap_y [expr {[$b yMin] < [$a yMax] && [$b yMax] > [$a yMin]}]
    if {$overlap_y && $gap_x > 0 && $gap_x < $narrowest_x} {
      odb::dbBlockage_create $block [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]
      incr blocked
    }
    set gap_y [expr {[$b yMin] - [$a yMax]}]
    set overlap_x [expr {[$b xMin] < [$a xMax] && [$b xMax] > [$a xMin]}]
    if {$overlap_x && $gap_y > 0 && $gap_y < $narrowest_y} {
      odb::dbBlockage_create $block [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]
      incr blocked
    }
  }
}
puts "Blocked macro gaps: $blocked"

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y
