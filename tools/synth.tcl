set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count 4

# LIBRARIES
foreach liberty $::env(SYNTH_LIBERTY) {
    read_liberty $liberty
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef {*}$::env(SYNTH_LEF)

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_RTL)
foreach block $::env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $block
}
# Page staging and the tracker table are flop arrays by design, and staging alone passes the default limit of 4096 bits
set_memory_limit 65536

# Registers stay as written, with their stored value equal to the source, so that the equivalence checker and
# sign-off can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top
set clock_gates [get_cells -hierarchical *.u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -effort high -stages $out/stages
write_netlist $out/$top.v

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -digits 1 > $out/paths.txt
report_check_types -violators > $out/electrical.txt

set logic 0
set total 0
foreach cell [get_cells *] {
    incr total
    if {![get_property $cell is_buffer] && ![string match TIE* [get_property $cell ref_name]]} {
        incr logic
    }
}
set counts [open $out/counts.txt w]
puts $counts "synth_cells $total"
puts $counts "logic_cells $logic"
puts $counts "clock_gates [llength $clock_gates]"
close $counts
