# Link partition, scan shift mode

source /opt/signoff/sdc.tcl

# Router clock at the shift rate
create_clock -name clk_router -period 40.0 [get_ports clk_router]
set_clock_uncertainty -setup 0.25 [get_clocks clk_router]
set_clock_uncertainty -hold 0.05 [get_clocks clk_router]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Hold test mode, with the reset bypass selected
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
# The timing views are written without driving cells, because write_timing_model would add
# the clock port's driver to every arc.
set inputs [get_ports {rst_router_n partition_index* port_enable* scan_en scan_in* link_rx_data* link_rx_valid
  link_tx_ready bus_in_* credit_in* cfg_req cfg_write cfg_addr* cfg_wdata*}]
set outputs [all_outputs]
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_router]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
}
set_load 0.005 $outputs

# Hold every transition to 0.75 ns, as in the functional mode
set_max_transition 0.75 [current_design]

set outside [at_mean_arrival clk_router]

# Scan chains
# The tester and the neighbouring chain segments take 10 ns of the 40 ns shift period each way.
set_input_delay {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Scan enable
# The tester switches scan_en within 10 ns of a shift edge, and the top's tree takes up to 6 ns
# more to the partition, so scan_en reaches every scan flop and clock gate within the rest of the
# period, before the capture edge and after the last shift edge alike.
set_input_delay {*}$outside -max 16.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# Link port, beside the PHY
set_input_delay {*}$outside -max 3.5 [get_ports {link_rx_data* link_rx_valid link_tx_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {link_rx_data* link_rx_valid link_tx_ready}]
set_output_delay {*}$outside -max 3.5 [get_ports {link_tx_data* link_tx_valid link_rx_ready}]
set_output_delay {*}$outside -min 0.0 [get_ports {link_tx_data* link_tx_valid link_rx_ready}]

# Event buses and credits, from and to the spine
set_input_delay {*}$outside -max 4.0 [get_ports {bus_in_* credit_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {bus_in_* credit_in*}]
set_output_delay {*}$outside -max 6.5 [get_ports {bus_out_* credit_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {bus_out_* credit_out*}]

# Configuration bus
set_input_delay {*}$outside -max 4.0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max 6.5 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_ack cfg_rdata*}]

# Reset, enables and straps
# With test_mode high the reset input drives the flops' reset pins directly, and the tester
# holds it high while the chains shift.
set_input_delay {*}$outside -max 4.0 [get_ports {rst_router_n port_enable* partition_index*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_router_n port_enable* partition_index*}]
