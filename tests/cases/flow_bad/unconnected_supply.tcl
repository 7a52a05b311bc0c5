source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# One flop's supply pin is moved onto a signal net, where global_connect
# leaves it.
set block [ord::get_db_block]
set flop [lindex [get_cells -filter "ref_name =~ SDFH*"] 0]
set inst [$block findInst [get_full_name $flop]]
set stray [odb::dbNet_create $block stray_supply]
[$inst findITerm VDD] disconnect
[$inst findITerm VDD] connect $stray

set ::env(REPORTS_DIR) $::env(BAD_CASE_DIR)
source $::env(FLOW_SCRIPTS)/check_power.tcl
