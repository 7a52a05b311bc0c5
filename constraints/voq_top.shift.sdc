set core_period 10000
set ring_period 10000

# Shift mode holds the scan enable on, so every clock gate is open and the chains shift
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the reset pins past their synchronizers, so the tester controls them
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] voq_top.sdc]
