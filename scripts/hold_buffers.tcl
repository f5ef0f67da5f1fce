# Usage: HOLD_ODB=... REPORT=... openroad -no_init -exit scripts/hold_buffers.tcl
foreach name {HOLD_ODB REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(HOLD_ODB)]} {
  puts "FAIL $::env(HOLD_ODB) does not exist"
  exit 1
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]
}

# ENDPOINT CLASSES
# A hold buffer is counted once, by the pins that its chain of hold buffers
# ends on: a scan input, a scan enable, a macro input or any other pin.
proc endpoint_class {inst} {
  set classes {}
  set front [list $inst]
  for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
    set next {}
    foreach buffer $front {
      set net [[$buffer findITerm Y] getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[hold_buffer $load]} {
          lappend next $load
        } elseif {[[$load getMaster] isBlock]} {
          lappend classes sram
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          lappend classes scan
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
          lappend classes scan_enable
        } else {
          lappend classes functional
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend classes port
      }
    }
    set front $next
  }
  foreach class {sram scan scan_enable port functional} {
    if {$class in $classes} {
      return $class
    }
  }
  return none
}

array set counts {sram 0 scan 0 scan_enable 0 port 0 functional 0 none 0}
set total 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match {*FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]] && ![string match {TAPCELL*} [$master getName]]} {
    incr cells
  }
  if {![hold_buffer $inst]} continue
  incr total
  incr counts([endpoint_class $inst])
}
set lines [list "hold buffers in [file tail $::env(HOLD_ODB)]: $total of $cells cells other than fill, decap and taps"]
foreach class {scan scan_enable functional sram port none} {
  lappend lines [format "  %-12s %6d" $class $counts($class)]
}
set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
