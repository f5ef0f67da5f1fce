set slvt_limit_pct 28.0

set failures 0
set report_lines {}
proc line {text} {
  global report_lines
  puts $text
  lappend report_lines $text
}

proc fail {message} {
  global failures
  line "FAIL $message"
  incr failures
}

foreach name {FINAL_ODB FLOORPLAN_ODB REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach name {FINAL_ODB FLOORPLAN_ODB} {
  if {![file exists $::env($name)]} {
    puts "FAIL $name $::env($name) does not exist"
    exit 1
  }
}

proc load {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set ::block [[$database getChip] getBlock]
  return $::block
}

proc um2 {dx dy} {
  set dbu [$::block getDbUnitsPerMicron]
  return [expr {double($dx) / $dbu * double($dy) / $dbu}]
}

# Standard cells with taps over the core area left free by the macros
proc utilization {} {
  set cells 0.0
  set macros 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set macros [expr {$macros + [um2 [$box getDX] [$box getDY]]}]
    } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
      set box [$inst getBBox]
      set cells [expr {$cells + [um2 [$box getDX] [$box getDY]]}]
    }
  }
  set core [$::block getCoreArea]
  return [expr {100.0 * $cells / ([um2 [$core dx] [$core dy]] - $macros)}]
}

# SLVT SHARE
# Taps, fill and decap are left out: they carry no logic and come in the
# first threshold flavour only, so counting them would dilute the share.
set block [load $::env(FINAL_ODB)]
set counts [dict create L 0 R 0 SL 0]
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[string match DECAP* $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    lappend other $name
    continue
  }
  dict incr counts $flavour
}
if {[llength $other]} {
  fail "[llength $other] cells of no threshold flavour, such as [lindex [lsort -unique $other] 0]"
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
  fail "no standard cells in $::env(FINAL_ODB)"
  set total 1
}
line "database $::env(FINAL_ODB)"
line [format "standard cells %d (taps, fill and decap left out): LVT %d, RVT %d, SLVT %d" \
  $total [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]
line [format "SLVT share %.2f%% (limit %.0f%%)" $slvt_pct $slvt_limit_pct]
if {$slvt_pct > $slvt_limit_pct} {
  fail [format "SLVT share %.2f%% is over the specification's %.0f%%" $slvt_pct $slvt_limit_pct]
}

# UTILIZATION
# The floorplan figure is held by the floorplan check, and only reported here.
line [format "final utilization %.2f%%" [utilization]]
load $::env(FLOORPLAN_ODB)
line [format "floorplan utilization %.2f%% (%s)" [utilization] $::env(FLOORPLAN_ODB)]

if {$failures} {
  line "CELL MIX FAILED: $failures faults"
} else {
  line "CELL MIX PASSED"
}
set file [open $::env(REPORT) w]
puts $file [join $report_lines \n]
close $file
exit [expr {$failures ? 1 : 0}]
