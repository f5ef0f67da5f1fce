foreach name {FINAL_ODB SPEF MODE_SDC CORNER FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "CORNER $corner is none of SS, TT and FF"
}

# LIBRARIES
# One corner alone, because with several loaded write_timing_model gives
# every view the slow corner's clock-to-output. The flow's cell lists in all
# three threshold flavours, and the macros' typical-only views, which
# derates.sdc derates.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_db $::env(FINAL_ODB)
foreach vt {L R SL} {
  foreach file [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
      SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
foreach name [lsort -unique $macro_masters] {
  read_liberty $lib_dir/$name.lib
}

# CONSTRAINTS AS READ
# As the sign-off reads them, after the parasitics, with every variable,
# query and reference pin resolved, so that the top can read them without
# the project's procedures.
set ::clock_tree_built 1
if {[info exists ::env(WRITTEN_SDC)] && $::env(WRITTEN_SDC) ne ""} {
  read_spef $::env(SPEF)
  read_sdc $::env(MODE_SDC)
  write_sdc -no_timestamp $::env(WRITTEN_SDC)
  puts "constraints of $::env(MODE_SDC) written to $::env(WRITTEN_SDC)"
  exit 0
}

# CONSTRAINTS AND PARASITICS
# The SPEF comes last, so that the loads that the SDC sets are timed with it.
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)

# MODEL
if {![info exists ::env(VIEW_LIB)] || $::env(VIEW_LIB) eq ""} {
  error "neither VIEW_LIB nor WRITTEN_SDC is set"
}
set library [file rootname [file tail $::env(VIEW_LIB)]]
write_timing_model -library_name $library -cell_name csi_engine $::env(VIEW_LIB)

# CLOCK ARRIVAL
# The port budgets count from the mean arrival at the registers, so the
# views come with that arrival for each clock at this corner.
set file [open [file rootname $::env(VIEW_LIB)].latency w]
foreach clock {core_clk hclk} {
  puts $file [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $file
puts "timing view $library written"
