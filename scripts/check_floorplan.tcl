# Usage: FLOORPLAN_ODB=... PLACED_ODB=... OUTLINE=base|narrow FLOW_CONFIG=flow/config.mk [BASE_ODB=...]
#   openroad -no_init -exit scripts/check_floorplan.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc figure {name value} {
  puts [format "FIGURE %s %s" $name $value]
}

foreach name {FLOORPLAN_ODB PLACED_ODB OUTLINE FLOW_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach name {FLOORPLAN_ODB PLACED_ODB FLOW_CONFIG} {
  if {![file exists $::env($name)]} {
    puts "FAIL $name $::env($name) does not exist"
    exit 1
  }
}

# FLOW SETTINGS
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
close $config
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]

# HELPERS
# Each database is read on its own, and ::block names the one being checked.
proc load {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set ::block [[$database getChip] getBlock]
  return $::block
}

proc um {value} {
  return [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}

proc macros {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    if {[string match DECAP* [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [macros] {
    set box [$inst getBBox]
    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  return $area
}

proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

# UTILIZATION AT THE FLOORPLAN
# Standard cells with taps over the core area left free by the macros.
set block [load $::env(FLOORPLAN_ODB)]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - [macro_area]}]
set utilization [expr {100.0 * [cell_area] / $free_area}]
figure die_um "[format %.3f $die_width] x [format %.3f $die_height]"
figure core_um "[format %.3f [um [$core dx]]] x [format %.3f [um [$core dy]]]"
figure floorplan_utilization_pct [format %.2f $utilization]
# The base outline is held to the specification's figures, not to the flow
# setting that sized it.
set base_width [expr {1.6 * $die_height}]
set base_utilization 46.0
if {$::env(OUTLINE) eq "base"} {
  if {abs($die_width - $base_width) > 0.2} {
    fail "die is [format %.3f $die_width] um wide, not 1.6 times its height"
  }
  if {abs($utilization - $base_utilization) > 1.0} {
    fail "floorplan utilization [format %.2f $utilization]% is off the specification's [format %.0f $base_utilization]%"
  }
  if {[dict get $settings TARGET_UTILIZATION] != $base_utilization} {
    fail "TARGET_UTILIZATION is [dict get $settings TARGET_UTILIZATION], not the specification's [format %.0f $base_utilization]%"
  }
} elseif {$::env(OUTLINE) eq "narrow"} {
  if {abs($die_width - 0.92 * $base_width) > 0.2} {
    fail "narrowed die is [format %.3f $die_width] um wide, not 92% of [format %.3f $base_width] um"
  }
} else {
  fail "OUTLINE $::env(OUTLINE) is neither base nor narrow"
}
set strip_west [expr {0.92 * $base_width}]

# PLACED DESIGN
set block [load $::env(PLACED_ODB)]
set die [$block getDieArea]
set core [$block getCoreArea]
if {abs([um [$die dx]] - $die_width) > 0.001 || abs([um [$die dy]] - $die_height) > 0.001} {
  fail "placed die differs from the floorplan's"
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - [macro_area]}]
figure placed_utilization_pct [format %.2f [expr {100.0 * [cell_area] / $free_area}]]

# MACROS
# Mirrored never rotated, inside the core, on the grid, apart, copy 0 facing
# copy 1 across its channel, the report store flush with the west and south
# core edges.
set grid [[$block getTech] getManufacturingGrid]
set expected_orient {u_copy0 MY u_copy1 R0 u_bank0 MY u_bank1 R0}
set store_west 1e9
set store_south 1e9
set store_top 0
foreach inst [macros] {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "macro $name is in $orient; only R0 and MY keep its pins on M4 tracks"
  }
  set wrapper [lindex [split $name /] end-1]
  if {[dict exists $expected_orient $wrapper] && $orient ne [dict get $expected_orient $wrapper]} {
    fail "macro $name is $orient, not [dict get $expected_orient $wrapper], so its pins do not face its channel"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[string match u_report_store/* $name]} {
    set store_west [expr {min($store_west, [$box xMin])}]
    set store_south [expr {min($store_south, [$box yMin])}]
    set store_top [expr {max($store_top, [$box yMax])}]
  }
}
if {$store_west != [$core xMin] || $store_south != [$core yMin]} {
  fail "the report store is not flush with the west and south core edges"
}
foreach inst [macros] {
  set name [$inst getName]
  if {![regexp {^(u_report_store/.*)/u_copy0/u_macro$} $name -> bank]} continue
  set partner [$block findInst "$bank/u_copy1/u_macro"]
  if {$partner eq "NULL"} continue
  set channel [um [expr {[[$partner getBBox] xMin] - [[$inst getBBox] xMax]}]]
  if {$channel < 4.0 || $channel > 8.0} {
    fail "channel of $bank is [format %.3f $channel] um, not about 6 um"
  }
}

# KEEP-OUTS
# Two macros are abutted, a full tapped channel apart, or the gap is blocked.
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
proc covered {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      return 1
    }
  }
  return 0
}
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps [$inst getBBox]
  }
  lappend cells $inst
}
proc touches_tap {x1 y1 x2 y2 taps} {
  foreach box $taps {
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      return 1
    }
  }
  return 0
}
proc between {x1 y1 x2 y2 macros} {
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      return 1
    }
  }
  return 0
}
# Side by side, a channel holds short tapped rows; stacked, it holds at least
# two full rows.
set dbu_per_micron [$block getDbUnitsPerMicron]
set side_channel [expr {round((2 * $halo_x + 2.0) * $dbu_per_micron)}]
set stacked_channel [expr {round((2 * $halo_y + 0.54) * $dbu_per_micron)}]
set all_macros [macros]
foreach first $all_macros {
  set a [$first getBBox]
  foreach second $all_macros {
    set b [$second getBBox]
    foreach axis {x y} {
      if {$axis eq "x"} {
        if {[$b xMin] <= [$a xMax] || [$b yMin] >= [$a yMax] || [$b yMax] <= [$a yMin]} continue
        set gap [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
        set width [expr {[$b xMin] - [$a xMax]}]
        set open [expr {$width >= $side_channel && [touches_tap {*}$gap $taps]}]
      } else {
        if {[$b yMin] <= [$a yMax] || [$b xMin] >= [$a xMax] || [$b xMax] <= [$a xMin]} continue
        set gap [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
        set width [expr {[$b yMin] - [$a yMax]}]
        set open [expr {$width >= $stacked_channel}]
      }
      if {[between {*}$gap $all_macros]} continue
      if {$open || [covered {*}$gap $blockages]} continue
      fail "gap of [format %.3f [um $width]] um between [$first getName] and [$second getName] is neither a tapped channel nor blocked"
    }
  }
}
set halo_dbu_x [expr {round($halo_x * [$block getDbUnitsPerMicron])}]
set halo_dbu_y [expr {round($halo_y * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    fail "cell [$inst getName] is not placed"
    continue
  }
  set c [$inst getBBox]
  foreach macro $all_macros {
    set m [$macro getBBox]
    if {[$c xMax] > [$m xMin] - $halo_dbu_x && [$c xMin] < [$m xMax] + $halo_dbu_x &&
        [$c yMax] > [$m yMin] - $halo_dbu_y && [$c yMin] < [$m yMax] + $halo_dbu_y} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] lies inside the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells inside macro halos"
}

# NORTH BAND DENSITY
set band_bottom $store_top
set band_area [expr {[um [$core dx]] * [um [expr {[$core yMax] - $band_bottom}]]}]
foreach inst $all_macros {
  set box [$inst getBBox]
  if {[$box yMin] >= $band_bottom} {
    set band_area [expr {$band_area - [um [$box getDX]] * [um [$box getDY]]}]
  }
}
set band_cells 0.0
set all_cells 0.0
foreach inst $cells {
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  set all_cells [expr {$all_cells + $area}]
  if {([$box yMin] + [$box yMax]) / 2 >= $band_bottom} {
    set band_cells [expr {$band_cells + $area}]
  }
}
set band_density [expr {100.0 * $band_cells / $band_area}]
figure band_density_pct [format %.1f $band_density]
figure band_share_pct [format %.1f [expr {100.0 * $band_cells / $all_cells}]]
if {$band_density > 66.0} {
  fail "north band density [format %.1f $band_density]% is over the specification's 66%"
}

# PIN SIDES
# West: report, scan and test; north: query, result, core clock and reset;
# east: weights; south: AHB. No north, south or west pin in the east 8%.
set sides {
  west  {^report_ ^scan_ ^test_mode$}
  north {^query_ ^result_ ^core_clk$ ^core_rst_n$}
  east  {^weight_}
  south {^h}
}
set pin_places [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set side ""
  dict for {candidate patterns} $sides {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        set side $candidate
      }
    }
  }
  set box [pin_box $bterm]
  if {$side eq "" || $box eq ""} {
    fail "port $name has no side or no placed pin"
    continue
  }
  set layer [[$box getTechLayer] getName]
  set on_edge [dict create \
    west [expr {[$box xMin] == [$die xMin]}] \
    east [expr {[$box xMax] == [$die xMax]}] \
    north [expr {[$box yMax] == [$die yMax]}] \
    south [expr {[$box yMin] == [$die yMin]}]]
  if {![dict get $on_edge $side]} {
    fail "port $name is not on the $side edge"
  }
  if {$side ne "east" && [um [$box xMax]] > $strip_west} {
    fail "port $name lies in the east 8% of the base die"
  }
  if {$layer in {M8 M9 Pad}} {
    fail "port $name is on $layer, which carries power only"
  }
  dict set pin_places $name [list $side [um [$box xMin]] [um [$box yMin]] $layer]
}

# PIN COORDINATES AGAINST THE BASE OUTLINE
if {[info exists ::env(BASE_ODB)] && $::env(BASE_ODB) ne ""} {
  set narrow_places $pin_places
  set narrow_edge [um [$die xMax]]
  set block [load $::env(BASE_ODB)]
  set base_edge [um [[$block getDieArea] xMax]]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $narrow_places $name]} continue
    set box [pin_box $bterm]
    lassign [dict get $narrow_places $name] side x y layer
    set base_x [um [$box xMin]]
    set base_y [um [$box yMin]]
    if {$side eq "east"} {
      if {abs($y - $base_y) > 0.0005 || abs(($base_edge - $base_x) - ($narrow_edge - $x)) > 0.0005} {
        fail "east port $name did not move with the edge"
      }
    } elseif {abs($x - $base_x) > 0.0005 || abs($y - $base_y) > 0.0005} {
      fail "port $name moved from ($base_x, $base_y) to ($x, $y)"
    }
  }
  set block [load $::env(PLACED_ODB)]
  puts "Pin coordinates compared with $::env(BASE_ODB)"
}

# SCAN CHAINS
# Seven balanced chains on core_clk and one on hclk, from scan_in[i] to
# scan_out[i] through SI and QN, with no synchronizer stage in them.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# SI pin or scan_out port behind a net, through the repair buffers on it
proc next_scan_pin {net} {
  set front [list $net]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} continue
      foreach iterm [net_loads $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          return $bterm
        }
      }
    }
    set front $next
  }
  return ""
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set chained [dict create]
set core_lengths {}
set hclk_chains 0
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set domains {}
  set last ""
  while {1} {
    set next [next_scan_pin $net]
    if {$next eq ""} {
      fail "scan chain $chain breaks after $length flops"
      break
    }
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] ne "scan_out\[$chain\]"} {
        fail "scan chain $chain ends at [$next getName]"
      }
      break
    }
    set inst [$next getInst]
    set name [$inst getName]
    if {[dict exists $chained $name]} {
      fail "scan flop $name is in two chains or a loop"
      break
    }
    dict set chained $name $chain
    if {[regexp {(^|/)u_(rst_)?sync_[^/]*/} $name]} {
      fail "synchronizer stage $name is in scan chain $chain"
    }
    set domain [clock_port $inst]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set last $name
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {[regexp {(^|/)u_(rst_)?sync_[^/]*/.*stage1} $last]} {
    fail "scan chain $chain ends on a synchronizer's first stage $last"
  }
  if {[llength $domains] != 1} {
    fail "scan chain $chain mixes clocks: $domains"
  } elseif {$domains eq "core_clk"} {
    lappend core_lengths $length
  } elseif {$domains eq "hclk"} {
    incr hclk_chains
  }
  figure scan_chain_${chain}_flops $length
}
if {[llength $core_lengths] != 7 || $hclk_chains != 1} {
  fail "[llength $core_lengths] chains on core_clk and $hclk_chains on hclk, not 7 and 1"
}
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "core_clk chains are unbalanced: $core_lengths"
}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDFH* $master] && ![dict exists $chained $name]} {
    fail "scan flop $name is in no chain"
  }
  if {[string match DFFHQN* $master] && ![regexp {(^|/)u_(rst_)?sync_[^/]*/} $name]} {
    fail "flop $name was not swapped for a scan flop"
  }
}

# ROUTING LAYERS
# Signals on M1 to M7, M8 and M9 for the supply mesh alone. Routed signal
# wires are judged by sign-off's own top layer rule.
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not M7"
}
set mesh_layers {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      if {!$supply} {
        fail "signal net [$net getName] has a special wire on $layer"
      } elseif {"[$net getName]/$layer" ni $mesh_layers} {
        lappend mesh_layers "[$net getName]/$layer"
      }
    }
  }
}
foreach expected {VDD/M8 VDD/M9 VSS/M8 VSS/M9} {
  if {$expected ni $mesh_layers} {
    fail "no $expected mesh"
  }
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures faults"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
