# CLOCKS
# Shift mode sets its own periods first; read alone, as the flow does, this file gives the mission clocks
if {![info exists core_period]} {
    set core_period 1000
    set ring_period 4000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they take twice the derate of the cells
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# Every port is registered at the slice edge, and the top gets the larger share of each flop-to-flop path
source /opt/signoff/sdc.tcl
set top_share 0.7

# CORE PORTS
set core [at_mean_arrival clk]
set core_inputs [get_ports {rst_n in_* send scan_in[0]} -filter "direction == input"]
set core_outputs [get_ports {in_* ret_* ready req_* out_*} -filter "direction == output"]
set_input_delay {*}$core -max [expr {$top_share * $core_period}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max [expr {$top_share * $core_period}] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RING PORTS
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_* scan_in[1]}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$ring -max [expr {$top_share * $ring_period}] $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max [expr {$top_share * $ring_period}] $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# SCAN OUTPUTS
# Each chain ends on a lockup latch that opens at the falling edge, and the
# next element of the chain at the top sits beside the slice edge, so the top
# takes only a fifth of the period here.
set scan_share 0.2
set_output_delay {*}$core -max [expr {$scan_share * $core_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$ring -max [expr {$scan_share * $ring_period}] [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[1]}]

# CLOCK CROSSINGS
set crossing_delay 1000

# Thresholds reach the core as data qualified by a two-flop handshake, so one core period bounds their settling
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so hold means nothing on the thresholds and handshake
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Counter snapshots and the handshake acknowledge reach the ring the same way, under the same bound
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks are asynchronous, so hold means nothing on the snapshots and acknowledge
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
