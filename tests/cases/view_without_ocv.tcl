# VIEW AS WRITE_TIMING_MODEL GIVES IT
set ::env(VIEW_OCV) off
source [file join [file dirname [info script]] .. .. flow timing_view.tcl]
