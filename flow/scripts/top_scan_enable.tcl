# SCAN ENABLE TREE
# The mission-mode constraints hold scan_en and test_mode at 0, so the timer
# gives their nets no slew and no repair looks at them. Sign-off holds the
# slew limit on them all the same, and about 70 scan enables came out over
# 320 ps at the slow corner. Their case analysis is lifted for one repair of
# slew and capacitance on the global routes, then set again.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental
