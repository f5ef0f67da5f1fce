if {[llength $argv] != 3} {
  puts stderr "usage: tclsh tests/cases/lef_missing_pin.tcl VIEW_LEF BAD_LEF PIN"
  exit 1
}
lassign $argv source_lef bad_lef pin_name

set file [open $source_lef]
set lines [split [read -nonewline $file] \n]
close $file

# ABSTRACT WITHOUT ONE PIN
set skipping 0
set removed 0
set out {}
foreach text $lines {
  if {[regexp {^\s*PIN (\S+)\s*$} $text -> name] && $name eq $pin_name} {
    set skipping 1
    incr removed
  }
  if {!$skipping} {
    lappend out $text
  }
  if {$skipping && [regexp {^\s*END (\S+)\s*$} $text -> name] && $name eq $pin_name} {
    set skipping 0
  }
}
if {$removed != 1} {
  puts stderr "pin $pin_name found $removed times in $source_lef"
  exit 1
}

file mkdir [file dirname $bad_lef]
set file [open $bad_lef w]
puts $file [join $out \n]
close $file
puts "$pin_name left out of $bad_lef"
