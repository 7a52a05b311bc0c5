# The flow's copy of the constraints, read as with the tree built. The
# stage's own written constraints name the slow library's driving cell.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(REPORT_STAGE).odb 1_2_yosys.sdc
source [file join [file dirname [info script]] clocks.tcl]

# One corner a session, as the views are written.
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 1020 "clock_report.tcl: one corner a session, not $corner"
}
set spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
if { [file exists $spef] } {
  read_spef $spef
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

proc summary { values } {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / $count }]
  return [list $count $low $high $mean]
}

set report [open $::env(REPORT_FILE) w]
puts $report "stage $::env(REPORT_STAGE), corner $corner, latencies in ps, midway between early and late"
puts $report ""

# REGISTER LATENCY BY CLOCK
puts $report [format "%-10s %9s %9s %9s %9s %9s" clock registers min max mean spread]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [string map {\\ {}} [$inst getName]]
  }
}
set means [dict create]
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if { [get_full_name [get_cells -of_objects $pin]] in $macros } {
      continue
    }
    lappend arrivals [clock_arrival $pin $corner]
  }
  lassign [summary $arrivals] count low high mean
  dict set means [get_name $clock] $mean
  puts $report [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f" [get_name $clock] $count $low $high \
    $mean [expr { $high - $low }]]
}

# MEMORY CLOCK PINS
puts $report ""
puts $report [format "%-50s %-6s %9s %9s" memory pin latency early]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if { ![get_property $pin is_clock] } {
      continue
    }
    set arrival [clock_arrival $pin $corner]
    puts $report [format "%-50s %-6s %9.1f %9.1f" [$inst getName] [get_property $pin lib_pin_name] \
      $arrival [expr { [dict get $means clk] - $arrival }]]
  }
}
close $report

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -group_path_count 5 -format end
