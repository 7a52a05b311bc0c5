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

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
# Flat timing names the registers that the top's sign-off counted from, since there the slices' registers would move the mean
if {[info exists ::port_reference_pins]} {
    set core [list -clock clk -reference_pin [get_pins [dict get $::port_reference_pins clk]]]
    set ring [list -clock ring_clk -reference_pin [get_pins [dict get $::port_reference_pins ring_clk]]]
    set core_early $core
    set ring_early $ring
} elseif {[info exists ::port_references_late]} {
    # The layout's sessions hold both corners, where at_mean_arrival takes one register for both. The sign-off takes
    # each corner's own, so late delays count from the slow corner's register and early ones from the fast corner's.
    set core [list -clock clk -reference_pin [get_pins [dict get $::port_references_late clk]]]
    set ring [list -clock ring_clk -reference_pin [get_pins [dict get $::port_references_late ring_clk]]]
    set core_early [list -clock clk -reference_pin [get_pins [dict get $::port_references_early clk]]]
    set ring_early [list -clock ring_clk -reference_pin [get_pins [dict get $::port_references_early ring_clk]]]
} else {
    set core [at_mean_arrival clk]
    set ring [at_mean_arrival ring_clk]
    set core_early $core
    set ring_early $ring
}

# INGRESS
set ingress_inputs [get_ports ing* -filter "direction == input"]
set ingress_outputs [get_ports ing* -filter "direction == output"]
set_input_delay {*}$core -max 500 $ingress_inputs
set_input_delay {*}$core_early -min 0 $ingress_inputs
set_output_delay {*}$core -max 500 $ingress_outputs
set_output_delay {*}$core_early -min 0 $ingress_outputs

# EGRESS AND CREDITS
set egress_inputs [get_ports egr* -filter "direction == input"]
set egress_outputs [get_ports egr* -filter "direction == output"]
set_input_delay {*}$core -max 400 $egress_inputs
set_input_delay {*}$core_early -min 0 $egress_inputs
set_output_delay {*}$core -max 400 $egress_outputs
set_output_delay {*}$core_early -min 0 $egress_outputs

# RING
set_input_delay {*}$ring -max 1600 [get_ports ring_in_*]
set_input_delay {*}$ring_early -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 1600 [get_ports ring_out_*]
set_output_delay {*}$ring_early -min 0 [get_ports ring_out_*]

# SCAN CHAINS
set scan_share 0.2
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {$scan_share * $core_period}] $core_chain_inputs
set_input_delay {*}$core_early -min 0 $core_chain_inputs
set_output_delay {*}$core -max [expr {$scan_share * $core_period}] $core_chain_outputs
set_output_delay {*}$core_early -min 0 $core_chain_outputs
set_input_delay {*}$ring -max [expr {$scan_share * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_early -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max [expr {$scan_share * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_early -min 0 [get_ports {scan_out[8]}]

# RESETS
set crossing_delay 1000

# Both resets are asynchronous pins that feed only their synchronizers beside the pins, so one core period bounds them
set_max_delay -ignore_clock_latency $crossing_delay -from [get_ports {rst_n ring_rst_n}]
# No clock launches the reset pins, so they have no hold check
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# Ring thresholds reach the core as data qualified by a two-flop handshake, so one core period bounds their settling
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so hold means nothing on the thresholds and handshake
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Credit and ready snapshots and the handshake acknowledge reach the ring the same way, under the same bound
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks are asynchronous, so hold means nothing on the snapshots and acknowledge
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
