source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# One memory is moved half onto its neighbour and off the manufacturing grid.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set box [[lindex $macros 1] getBBox]
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setLocation [expr { [$box xMin] + 1001 }] [expr { [$box yMin] + 3 }]

set ::env(RESULTS_DIR) $::env(BAD_CASE_DIR)
set ::env(REPORTS_DIR) $::env(BAD_CASE_DIR)
source $::env(FLOW_SCRIPTS)/placed.tcl
