set core_period 10000
set ring_period 10000

# Shift mode holds the scan enable on, so every clock gate is open and the chains shift
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] voq_slice.sdc]
