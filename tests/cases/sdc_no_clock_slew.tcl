lassign $argv source_dir copy_dir
file mkdir $copy_dir

# CONSTRAINTS WITHOUT THE CLOCK-PATH SLEW LIMIT
set removed 0
foreach sdc [glob $source_dir/*.sdc] {
  set input [open $sdc]
  set kept {}
  foreach text [split [read $input] \n] {
    if {[regexp {^\s*set_max_transition\s.*-clock_path} $text]} {
      incr removed
      continue
    }
    lappend kept $text
  }
  close $input
  set output [open $copy_dir/[file tail $sdc] w]
  puts -nonewline $output [join $kept \n]
  close $output
}
puts "$removed clock-path slew limits removed"
if {!$removed} {
  error "no set_max_transition -clock_path in $source_dir"
}
