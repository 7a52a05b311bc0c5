current_design voq_top
set core_period 1000
create_clock -name clk -period $core_period [get_ports {clk}]
set_input_delay [expr {0.5 * $core_period}] -clock [get_clocks clk] -max [get_ports {d}]
set_input_delay 0 -clock [get_clocks clk] -min [get_ports {d}]
set_output_delay 400 -clock [get_clocks clk] -max [get_ports {q}]
set_output_delay 0 -clock [get_clocks clk] -min [get_ports {q}]
