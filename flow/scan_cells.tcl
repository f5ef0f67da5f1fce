# SCAN CELL RULES
# Synchronizer stages stay plain flops and out of the chains, because a scan
# mux in front of them would shorten the settling time of the first stage.
proc synchronizer_stage {instance_name} {
  return [regexp {(^|/)u_(rst_)?sync_[^/]*/} $instance_name]
}

# SDFH twin of a DFFHQN master of the same drive and threshold, or "" for
# any other master.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavor]} {
    return "SDFHx${drive}_$flavor"
  }
  return ""
}
