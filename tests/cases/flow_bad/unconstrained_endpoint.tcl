source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Without its output delays the egress bus ends unconstrained.
unset_output_delay -clock clk [get_ports out_data*]
source $::env(FLOW_SCRIPTS)/check_endpoints.tcl
