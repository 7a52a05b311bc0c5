# TIMING REPAIR ON THE BUILT TREE
# Port delays follow the tree's mean arrival, so the constraints are read
# again now that the tree stands.
set ::clock_tree_built 1
source $::env(TOP_TREE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
