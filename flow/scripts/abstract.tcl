source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_STAGE).odb $::env(ABSTRACT_SDC)

# TIMING VIEW
# One corner a session, and constraints without driving cells: the top
# supplies the real drivers, and a second corner loaded here would hand
# its clock-to-output to this view.
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 980 "abstract.tcl: views are written one corner a session, not $::env(CORNERS)"
}
# Extracted parasitics of a routed stage, estimates before that.
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $::env(CORNERS) \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib

# PHYSICAL VIEW
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
