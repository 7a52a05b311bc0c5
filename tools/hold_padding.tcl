# laypnr's hold repair goes on padding ends that already meet the hold
# margin. On the top's global routes that padding took 2,750 of 2,990 hold
# cells, so the flow's repair call gets -hold_missed_only in this stage.
if { [info commands ::flow_repair_timing_helper] eq "" } {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper { args } {
    ::flow_repair_timing_helper -hold_missed_only {*}$args
  }
}

source [file join [file dirname [info script]] .. flow scripts top_ring_spacing.tcl]
