# The kit ships RVT models only, each file with its own copy of the UDPs.
# Every primitive is kept once, and every cell is written for each flavor.
#
# Each flop's output gets a 20 ps delay. The netlist's clock tree has no
# delay in simulation, so a flop near the root would otherwise change its
# output before a flop deeper in the tree has seen the same edge.
set clock_to_output 0.02
set flavors {R L SL}

lassign $argv output
set inputs [lrange $argv 1 end]
if {![llength $inputs]} {
  puts stderr "cell_models: no kit Verilog given"
  exit 1
}

set primitives [dict create]
set modules [dict create]
foreach input $inputs {
  set file [open $input]
  set block ""
  set name ""
  set kind ""
  while {[gets $file line] >= 0} {
    if {$kind eq "" && [regexp {^\s*(primitive|module)\s+([A-Za-z0-9_]+)} $line -> kind name]} {
      set block ""
    }
    if {$kind eq ""} continue
    append block $line "\n"
    if {[regexp "^\\s*end$kind\\M" $line]} {
      if {$kind eq "primitive"} {
        if {![dict exists $primitives $name]} {
          dict set primitives $name $block
        }
      } elseif {[string match *_ASAP7_75t_R $name]} {
        dict set modules $name $block
      }
      set kind ""
    }
  }
  close $file
}
if {![dict size $modules]} {
  puts stderr "cell_models: no cell found in $inputs"
  exit 1
}

# CELL LIBRARY
set out [open $output w]
puts $out "`timescale 1ns/1ps"
dict for {name block} $primitives {
  puts -nonewline $out $block
}
set flops 0
dict for {name block} $modules {
  if {[regexp {\maltos_dff} $block]} {
    set delayed [regsub -line {^(\s*)buf\s*\((Q|QN),} $block "\\1buf #($clock_to_output) (\\2,"]
    if {$delayed eq $block} {
      puts stderr "cell_models: flop $name has no output buffer"
      exit 1
    }
    set block $delayed
    incr flops
  }
  set base [string range $name 0 end-1]
  foreach flavor $flavors {
    puts -nonewline $out [string map [list $name $base$flavor] $block]
  }
}
close $out
puts "cell_models: [dict size $modules] cells in [llength $flavors] flavors, $flops flops, [dict size $primitives] primitives"
