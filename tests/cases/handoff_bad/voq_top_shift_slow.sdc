current_design voq_top
create_clock -name clk -period 10000 [get_ports {clk}]
set_input_delay 2000 -clock [get_clocks clk] -max [get_ports {d}]
set_input_delay 0 -clock [get_clocks clk] -min [get_ports {d}]
set_output_delay 2000 -clock [get_clocks clk] -max [get_ports {q}]
set_output_delay 0 -clock [get_clocks clk] -min [get_ports {q}]
