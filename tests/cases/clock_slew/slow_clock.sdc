# Tree with a slow clock edge

create_clock -name clk -period 10.0 [get_ports clk]
set_propagated_clock [all_clocks]

# A weak driver gives the port a slow edge, against a tight limit on clock paths
set_input_transition 1.5 [get_ports clk]
set_max_transition 0.5 -clock_path [all_clocks]

set_input_delay -clock clk 1.0 [get_ports {enable d*}]
set_output_delay -clock clk 1.0 [get_ports q*]
