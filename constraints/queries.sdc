# STRICT QUERIES
# Every pattern must match, so a renamed port or register stops the run
# instead of leaving a path unconstrained.
proc matching_ports {patterns} {
  foreach pattern $patterns {
    if {![llength [get_ports -quiet $pattern]]} {
      error "no port matches $pattern"
    }
  }
  return [get_ports $patterns]
}

proc matching_pins {patterns} {
  foreach pattern $patterns {
    if {![llength [get_pins -quiet $pattern]]} {
      error "no pin matches $pattern"
    }
  }
  return [get_pins $patterns]
}

proc matching_lib_cells {patterns} {
  foreach pattern $patterns {
    if {![llength [get_lib_cells -quiet $pattern]]} {
      error "no library cell matches $pattern"
    }
  }
  return [get_lib_cells $patterns]
}
