if {[llength $argv] != 4} {
  puts stderr "usage: tclsh tests/cases/view_slow_pin.tcl VIEW_LIB BAD_LIB PIN PICOSECONDS"
  exit 1
}
lassign $argv source_lib bad_lib pin_name added

set file [open $source_lib]
set lines [split [read -nonewline $file] \n]
close $file

# SETUP ARCS OF ONE PIN MADE SLOWER
set in_pin 0
set in_setup 0
set changed 0
set out {}
foreach text $lines {
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $text -> kind name]} {
    set in_pin [expr {$kind eq "pin" && $name eq $pin_name}]
    set in_setup 0
  } elseif {$in_pin && [regexp {^\s*timing\(\)} $text]} {
    set in_setup 0
  } elseif {$in_pin && [regexp {timing_type : setup_rising;} $text]} {
    set in_setup 1
  } elseif {$in_setup && [regexp {^(\s*values\(")(-?[0-9.]+)("\);.*)$} $text -> head value tail]} {
    set text [format "%s%.5f%s" $head [expr {$value + $added}] $tail]
    incr changed
  }
  lappend out $text
}
if {!$changed} {
  puts stderr "no setup arc of pin $pin_name found in $source_lib"
  exit 1
}

file mkdir [file dirname $bad_lib]
set file [open $bad_lib w]
puts $file [join $out \n]
close $file
puts "$pin_name: $changed setup values raised by $added ps in $bad_lib"
