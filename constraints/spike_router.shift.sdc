# Spike router, scan shift mode

source /opt/signoff/sdc.tcl

# Router clock at the shift rate
create_clock -name clk_router -period 40.0 [get_ports clk_router]
set_clock_uncertainty -setup 0.25 [get_clocks clk_router]
set_clock_uncertainty -hold 0.05 [get_clocks clk_router]

# Fabric clock at the shift rate, asynchronous to the router clock
create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Hold test mode, with the reset bypasses selected
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_router clk_fabric}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_router_n rst_fabric_n scan_en scan_in* link*_rx_data*
  link*_rx_valid link*_tx_ready local_rx_data* local_rx_valid local_tx_ready ahb_h*}]
set_load 0.005 [all_outputs]

# Hold every transition to 0.75 ns
# Liberty allows 2.5 ns, and at that limit single-strength gates drove 500 um of the local
# merge's choice wiring (0.11 pF, 1.2 to 1.35 ns) that no repair buffered.
set_max_transition 0.75 [current_design]

set router [at_mean_arrival clk_router]
set fabric [at_mean_arrival clk_fabric]

# Link ports, beside the PHYs
set_input_delay {*}$router -max 3.0 [get_ports {link*_rx_data* link*_rx_valid link*_tx_ready}]
set_input_delay {*}$router -min 0.0 [get_ports {link*_rx_data* link*_rx_valid link*_tx_ready}]
set_output_delay {*}$router -max 3.0 [get_ports {link*_tx_data* link*_tx_valid link*_rx_ready}]
set_output_delay {*}$router -min 0.0 [get_ports {link*_tx_data* link*_tx_valid link*_rx_ready}]

# Local port to the neuron arrays
set_input_delay {*}$router -max 3.8 [get_ports {local_rx_data* local_rx_valid local_tx_ready}]
set_input_delay {*}$router -min 0.0 [get_ports {local_rx_data* local_rx_valid local_tx_ready}]
set_output_delay {*}$router -max 3.8 [get_ports {local_tx_data* local_tx_valid local_rx_ready}]
set_output_delay {*}$router -min 0.0 [get_ports {local_tx_data* local_tx_valid local_rx_ready}]

# AHB-Lite port
set_input_delay {*}$fabric -max 10.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize*
  ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -min 0.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize*
  ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max 10.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric -min 0.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# Scan chains
# The tester takes 10 ns of the 40 ns shift period each way. Chains 0 to 7 run on the router
# clock and chain 8 on the fabric clock.
set_input_delay {*}$router -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$router -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$router -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$router -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
# Scan enable
# The tester switches scan_en at or after the router clock's shift edge and within 10 ns of it,
# so that it reaches every scan flop and clock gate within the rest of the period, before the
# capture edge and after the last shift edge alike. The partitions allow 6 ns more for the wire to
# their pins. The delay is set against the router clock alone: its registers take their edge about
# 4 ns after the fabric clock's, whose registers sit at the end of a short tree, so a change timed
# from the fabric clock's edge could pass a router register's last shift edge (-2.670 ns at slow
# on the top of dfcde8c, with the delay set against both clocks). Counted from the router
# clock's edge, the same window meets the fabric registers' hold at their earlier edge and their
# setup 40 ns later, so the fabric clock's registers are timed from it too.
set_input_delay {*}$router -max 10.0 [get_ports scan_en]
set_input_delay {*}$router -min 0.0 [get_ports scan_en]

set_input_delay {*}$fabric -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[8]}]

# Asynchronous resets
# With test_mode high the router reset drives its flops' reset pins directly, and the tester holds
# it high while the chains shift. The bound carries an assertion to every flop within one period.
# The fabric reset reaches only the AHB slave's synchronizer.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_router_n]
set_false_path -hold -from [get_ports rst_router_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports rst_fabric_n]

# Fabric to router crossing
# The address, write flag and data are held from before the request rises until the acknowledge
# has fallen, and the router side reads them two synchronizer stages after the request. A bound
# of one functional router period settles them before that, and held data needs no hold check.
set held [get_cells {u_ahb.address* u_ahb.write$* u_ahb.wdata*}]
set_max_delay 8.474 -ignore_clock_latency -from $held -to [get_clocks clk_router]
set_false_path -hold -from $held -to [get_clocks clk_router]

# The request enters its synchronizer within one functional router period, well ahead of the
# held data's use.
set_max_delay 8.474 -ignore_clock_latency -from [get_cells u_ahb.request*] \
  -to [get_cells u_crossing.u_request_sync.first_stage*]
set_false_path -hold -from [get_cells u_ahb.request*] -to [get_cells u_crossing.u_request_sync.first_stage*]

# Router to fabric crossing
# The read data is held from the acknowledge until the next request, and the fabric side takes
# it two synchronizer stages after the acknowledge, so one functional router period settles it
# in time.
set_max_delay 8.474 -ignore_clock_latency -from [get_cells u_crossing.rdata*] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_cells u_crossing.rdata*] -to [get_clocks clk_fabric]

# The acknowledge and the router's reset state enter their synchronizers within one functional
# router period.
set status [get_cells {u_crossing.acknowledge$* u_crossing.router_ready$*}]
set status_sync [get_cells {u_ahb.u_acknowledge_sync.first_stage* u_ahb.u_router_ready_sync.first_stage*}]
set_max_delay 8.474 -ignore_clock_latency -from $status -to $status_sync
set_false_path -hold -from $status -to $status_sync
