create_clock -name clk -period 8.475 [get_ports clk]
set_input_delay 3.0 -clock clk [get_ports data_in*]
set_output_delay 3.0 -clock clk [get_ports data_out]
