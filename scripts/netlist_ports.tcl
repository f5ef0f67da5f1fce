proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# PORTS
# As OpenROAD's write_verilog gives them: one declaration for each port, a
# bus as [msb:lsb], and every connection as .PIN(net). The result is the
# first module's name, its declarations {name direction msb lsb} (msb
# and lsb empty for a scalar) and its bits {name direction}
proc netlist_ports {path} {
  set text [read_text $path]
  if {![regexp {module\s+(\S+)\s*\(} $text -> module]} {
    error "$path has no module"
  }
  set declarations {}
  set ports {}
  foreach {line direction range msb lsb name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;} $text] {
    lappend declarations [list $name $direction $msb $lsb]
    if {$range eq ""} {
      lappend ports [list $name $direction]
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      lappend ports [list "$name\[$bit\]" $direction]
    }
  }
  if {![llength $ports]} {
    error "$path declares no port"
  }
  return [list $module $declarations $ports]
}

# Nets that some instance pin or assignment uses
proc netlist_connected {path} {
  set text [read_text $path]
  set connected [dict create]
  foreach {match net} [regexp -all -inline {\.[A-Za-z_][A-Za-z0-9_]*\s*\(\s*([^()\s]+)\s*\)} $text] {
    dict set connected $net 1
  }
  foreach {match left right} [regexp -all -inline -line {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} $text] {
    dict set connected $left 1
    dict set connected $right 1
  }
  return $connected
}
