# TIMING REPAIR ON THE BUILT TREE
# Port delays follow the tree's mean arrival, so the constraints are read
# again now that the tree stands.
set ::clock_tree_built 1

source [file join [file dirname [info script]] port_references.tcl]
source $::env(TOP_TREE_SDC)
estimate_parasitics -placement
repair_timing_helper

# The repair rebuilds cones of logic and can take an input straight from
# its port again (ing1_bytes[8] in top-v13). Those inputs are buffered once
# more, and every input's net is held from here on, so that the repairs at
# global routing keep their logic off the ports.
set rebuffered [buffer_gated_inputs $::clock_ports]
foreach port [[ord::get_db_block] getBTerms] {
  if { [$port getSigType] eq "SIGNAL" && [$port getIoType] eq "INPUT" && [$port getName] ni $::clock_ports } {
    set_dont_touch [get_nets [[$port getNet] getName]]
  }
}
utl::info FLW 1019 "top_cts_finish.tcl: $rebuffered input ports buffered again after the repair, input nets held"
detailed_placement
check_placement -verbose
