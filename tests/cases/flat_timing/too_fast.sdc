# Small hierarchy with a clock too fast for its paths

create_clock -name clk -period 0.2 [get_ports clk]
set_input_delay -clock clk 0.05 [get_ports data_in]
set_output_delay -clock clk 0.05 [get_ports data_out]
