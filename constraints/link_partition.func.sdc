# Link partition, functional mode

source /opt/signoff/sdc.tcl

# Router clock
create_clock -name clk_router -period 8.474 [get_ports clk_router]
set_clock_uncertainty -setup 0.25 [get_clocks clk_router]
set_clock_uncertainty -hold 0.05 [get_clocks clk_router]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Hold functional mode, so that no scan path or reset bypass is timed
# The implementation flow sets scan_free and leaves both inputs free instead, so that the scan
# enable gets buffered and the shift paths get repaired along with the functional ones.
if {![info exists ::scan_free]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
# The timing views are written without driving cells, because write_timing_model would add
# the clock port's driver to every arc.
set inputs [get_ports {rst_router_n partition_index* port_enable* scan_in* link_rx_data* link_rx_valid link_tx_ready
  bus_in_* credit_in* cfg_req cfg_write cfg_addr* cfg_wdata*}]
set outputs [all_outputs]
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_router]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
}
set_load 0.005 $outputs

# Hold every transition to 0.75 ns
# Liberty allows 2.5 ns, and at that limit single-strength gates drive the output merge's choice
# wiring slowly enough to cost setup that no repair sees as a slew fault.
set_max_transition 0.75 [current_design]

set outside [at_mean_arrival clk_router]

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

# Reset, enables and straps from the top's registers
set_input_delay {*}$outside -max 4.0 [get_ports {rst_router_n port_enable* partition_index*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_router_n port_enable* partition_index*}]

# Scan chains, timed like the spine while they carry no data
# Each scan output comes from a lockup latch that opens at the falling edge, so it gets the
# half cycle after that edge less 1.0 ns for the wire to the next partition's scan input.
set_input_delay {*}$outside -max 4.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 1.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Scan enable in the implementation flow
# With scan_en free, its tree to every scan flop and clock gate is timed at the functional period,
# so that it is repaired for hold and kept well inside the shift mode's budget.
if {[info exists ::scan_free]} {
  set_input_delay {*}$outside -max 4.0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}
