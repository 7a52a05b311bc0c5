source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
read_sdc [file join [file dirname [info script]] unmatched_constraint.sdc]
