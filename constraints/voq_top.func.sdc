# Mission mode holds the scan enable off, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Mission mode takes the resets through their synchronizers
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] voq_top.sdc]
