# SCAN ENABLE TREE
# Mission mode holds scan_en at 0, so every repair passes over its buffer
# tree, whose slews must meet the libraries' limits in shift all the same.
# The tree is repaired once more after the repairs at global route, with
# the case analysis lifted and a fifth kept in hand for detailed routing.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20
detailed_placement
global_route -end_incremental
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)

# GLOBAL ROUTES AFRESH
# The incremental updates after the repairs leave a few gcell edges over
# their capacity, which a full route of the repaired netlist clears.
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
write_guides $::env(RESULTS_DIR)/route.guide
