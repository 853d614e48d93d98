###############################################################################
# Created by write_sdc
###############################################################################
current_design small_block
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 8.4750 [get_ports {clk}]
set_clock_uncertainty -setup 0.2500 clk
set_clock_uncertainty -hold 0.0500 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {_2_/CLK}] [get_ports {data_in[0]}]
set_input_delay 3.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {_2_/CLK}] [get_ports {data_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {_2_/CLK}] [get_ports {data_in[1]}]
set_input_delay 3.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {_2_/CLK}] [get_ports {data_in[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {_2_/CLK}] [get_ports {data_out}]
set_output_delay 3.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {_2_/CLK}] [get_ports {data_out}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0050 [get_ports {data_out}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {data_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {data_in[0]}]
###############################################################################
# Design Rules
###############################################################################
