# A copy of the RTL in which query_ready keeps its power-up value through
# reset, so that the four-state simulation must find it unknown.
lassign $argv source_dir output_dir
file mkdir $output_dir
foreach path [glob -directory $source_dir *.sv] {
  file copy -force $path $output_dir
}

set path [file join $output_dir query_front_end.sv]
set file [open $path]
set text [read $file]
close $file

set reset_branch "    if (rst_port) begin\n      query_ready <= 1'b0;\n"
set held_branch "    if (rst_port) begin\n      query_ready <= query_ready;\n"
if {[string first $reset_branch $text] < 0 || [string first $reset_branch $text] != [string last $reset_branch $text]} {
  puts stderr "reset_x_lost_reset: the reset of query_ready is not found exactly once in $path"
  exit 1
}
set file [open $path w]
puts -nonewline $file [string map [list $reset_branch $held_branch] $text]
close $file
puts "query_ready loses its reset in $path"
