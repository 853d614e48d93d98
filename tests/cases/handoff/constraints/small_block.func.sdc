# Small block, functional mode

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 8.475 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk data_in*}]
set_load 0.005 [all_outputs]

set outside [at_mean_arrival clk]

# Data ports
set_input_delay {*}$outside -max 3.0 [get_ports data_in*]
set_input_delay {*}$outside -min 0.0 [get_ports data_in*]
set_output_delay {*}$outside -max 3.0 [get_ports data_out]
set_output_delay {*}$outside -min 0.0 [get_ports data_out]
