if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/view_sdc.tcl CONSTRAINTS_DIR OUT_DIR"
  exit 1
}
lassign $argv source_dir out_dir

set sources [lsort [glob -nocomplain -directory $source_dir *.sdc]]
if {![llength $sources]} {
  puts stderr "FAIL no SDC files in $source_dir"
  exit 1
}
file mkdir $out_dir

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model counts a port's driving cell into its arcs, the clock
# ports' too, so every set_driving_cell is left out of the copy and the
# top's own drivers stand in for it. Nothing else changes.
set removed 0
foreach source $sources {
  set file [open $source]
  set lines [split [read -nonewline $file] \n]
  close $file
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      lappend kept "# left out of the timing views: $line"
      incr removed
    } else {
      lappend kept $line
    }
  }
  set file [open [file join $out_dir [file tail $source]] w]
  puts $file [join $kept \n]
  close $file
}

# A driving cell set in any other way would reach the views unseen.
foreach copy [glob -directory $out_dir *.sdc] {
  set file [open $copy]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    if {[regexp {^\s*[^#].*set_driving_cell} $line]} {
      puts stderr "FAIL [file tail $copy] still sets a driving cell: $line"
      exit 1
    }
  }
}
if {!$removed} {
  puts stderr "FAIL no set_driving_cell found in $source_dir, so the copy would be the sign-off SDC unchanged"
  exit 1
}
puts "view SDC: [llength $sources] files copied to $out_dir, $removed set_driving_cell left out"
