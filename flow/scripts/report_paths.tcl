source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

# WORST PATHS
# One line a path, by endpoint, for the RTL owners.
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-9s %-60s %s" slack_ps startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count $::env(REPORT_PATHS) \
    -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "%-9.1f %-60s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_min_period
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
