source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/scan_cells.tcl

# MEASURED AREAS
# Dead logic goes first, as the floorplan step would remove it anyway. Flops
# are counted as the scan flops that replace them after the floorplan.
eliminate_dead_logic
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![synchronizer_stage [$inst getName]]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}

# CORE SIZE
# Taps are counted from the rows. A band row has two end caps, a row across
# the macro array two for each of its six segments, and every row a tap each
# 50 um of free width (25 um apart in alternate rows).
lassign [site_size] site_width row_height
lassign [master_size $::env(TAP_CELL_NAME)] tap_width tap_height
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set margin_x $::geometry(margin_x)
set margin_y $::geometry(margin_y)
set tap_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $tap_area) / $utilization + $macro_area}]
  set aspect $::geometry(aspect)
  set linear [expr {2 * $margin_y * $aspect + 2 * $margin_x}]
  set die_height [expr {($linear + sqrt($linear * $linear - 4 * $aspect * (4 * $margin_x * $margin_y - $core_area))) / (2 * $aspect)}]
  set core_height [expr {round(($die_height - 2 * $margin_y) / (2 * $row_height)) * 2 * $row_height}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set core_width [expr {[base_die_width $die_height] - 2 * $margin_x}]
  set summary [array_summary $margin_x $margin_y]
  set array_rows [expr {round(([dict get $summary array_top] - $margin_y) / $row_height)}]
  set band_rows [expr {round($core_height / $row_height) - $array_rows}]
  set east_width [expr {$margin_x + $core_width - [dict get $summary result_east]}]
  set taps [expr {$band_rows * (2 + $core_width / 50.0) + $array_rows * (12 + $east_width / 50.0)}]
  set tap_area [expr {$taps * $tap_width * $tap_height}]
}

# OUTLINE
if {$::env(OUTLINE) eq "narrow"} {
  set die_width [narrow_die_width $die_height]
} elseif {$::env(OUTLINE) eq "base"} {
  set die_width [base_die_width $die_height]
} else {
  error "OUTLINE is $::env(OUTLINE), not base or narrow"
}
set core_width [expr {$die_width - 2 * $margin_x}]
set free_area [expr {$core_width * $core_height - $macro_area}]

set summary [array_summary $margin_x $margin_y]
if {[dict get $summary result_east] + 2 * $::geometry(channel) > $margin_x + $core_width} {
  error "the macro array does not fit the $::env(OUTLINE) core of $core_width um"
}
if {[dict get $summary array_top] + 10.0 > $margin_y + $core_height} {
  error "no north band above the macro array in a core $core_height um high"
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Outline %s: cells %.1f um2, taps about %.1f um2, macros %.1f um2" $::env(OUTLINE) $cell_area $tap_area $macro_area]
puts [format "Outline %s: die %s, core %s, utilization %.1f%%" $::env(OUTLINE) $::env(DIE_AREA) $::env(CORE_AREA) [expr {100 * ($cell_area + $tap_area) / $free_area}]]
