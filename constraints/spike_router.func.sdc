# Spike router, functional mode

source /opt/signoff/sdc.tcl

# Router clock
create_clock -name clk_router -period 8.474 [get_ports clk_router]
set_clock_uncertainty -setup 0.25 [get_clocks clk_router]
set_clock_uncertainty -hold 0.05 [get_clocks clk_router]

# Fabric clock, asynchronous to the router clock
create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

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
# The hand-off timing views are written without driving cells, because write_timing_model would
# add the clock port's driver to every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_router clk_fabric}]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_router_n rst_fabric_n scan_in* link*_rx_data*
    link*_rx_valid link*_tx_ready local_rx_data* local_rx_valid local_tx_ready ahb_h*}]
}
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

# Scan chains, timed while they carry no data
# Chains 0 to 7 run on the router clock and chain 8 on the fabric clock.
set_input_delay {*}$router -max 4.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$router -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7]}]
# The router chains end in the partitions' lockup latches, which launch at the falling edge.
set_output_delay {*}$router -max 1.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$router -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$fabric -max 4.0 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 4.0 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[8]}]

# Scan enable in the implementation flow
# With scan_en free, its tree to every scan flop, clock gate, memory and partition is timed at the
# functional periods, so that it is repaired for hold and kept well inside the shift mode's budget.
# It disables the memories, which are clocked about 0.9 ns ahead of the registers: in the
# partition's flow a 4.0 ns delay left 2.3 ns for its tree into the banks' enables, which missed by
# 0.37 ns once routed, so the top gives its 7 mm tree 1.0 ns. Sign-off never reads this block: its
# functional mode holds scan_en at 0, and its shift mode times the same paths at the 40 ns shift
# period with the tester's 10 ns.
if {[info exists ::scan_free]} {
  set_input_delay {*}$router -max 1.0 [get_ports scan_en]
  set_input_delay {*}$router -min 0.0 [get_ports scan_en]
  set_input_delay {*}$fabric -max 1.0 [get_ports scan_en] -add_delay
  set_input_delay {*}$fabric -min 0.0 [get_ports scan_en] -add_delay
  # The delay against each clock times the registers of that clock's domain alone: the two
  # clocks are asynchronous, and a fabric-launched scan_en caught by a router register would be
  # timed in a 19 ps window at their common multiple (-4.5 ns at placement, which held the repair on
  # the memories' enables while the local merge's paths stayed 1.3 ns short).
  set_false_path -from [get_clocks clk_fabric] -through [get_ports scan_en] -to [get_clocks clk_router]
  set_false_path -from [get_clocks clk_router] -through [get_ports scan_en] -to [get_clocks clk_fabric]
}

# Input hold margin in the implementation flow
# Flat timing (scripts/check_flat_timing.py) counts the ports' delays from the register whose
# clock comes nearest the mean of all registers, the partitions' with the top's; the top's own
# timing counts them from the nearest to the mean of the top's registers. On release 1.4's layout
# of 7d93a1a the two read 0.048 ns apart in hold at fast, and scan_in[0] into the local merge's
# first scan flop missed by 0.016 ns flat where the top's run read +0.032 ns. The flow therefore
# repairs every data input's hold 0.1 ns beyond its budget. Sign-off and the views never read this
# block.
if {[info exists ::scan_free]} {
  set_input_delay {*}$router -min -0.1 [get_ports {link*_rx_data* link*_rx_valid link*_tx_ready
    local_rx_data* local_rx_valid local_tx_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set_input_delay {*}$fabric -min -0.1 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite
    ahb_hsize* ahb_hwdata* ahb_hready scan_in[8]}]
}

# Scan hops into the partitions, timed in shift alone
# Each partition's scan inputs reach only the scan data pins (SCD) of its first scan flops, which
# take them only while scan_en is 1 (scripts/check_scan_inputs.py proves this on the partition's
# final netlist). This mode holds scan_en at 0, so a hop from one partition's lockup latch, or the
# top's, into the next partition's scan input carries no data here; the views' setup check at
# the scan input stands whatever scan_en is, as the cells' does at SCD. The shift mode times
# these hops for setup at its 40 ns period, and both modes keep their hold check.
set_false_path -setup -through [get_pins {u_link0/scan_in* u_link1/scan_in* u_link2/scan_in* u_link3/scan_in*}]

# Asynchronous resets
# The router reset is asserted asynchronously and released through its synchronizer, so the bound
# only has to carry the assertion to every synchronizer flop within one router period.
set_max_delay 8.474 -ignore_clock_latency -from [get_ports rst_router_n]
set_false_path -hold -from [get_ports rst_router_n]

# Bound the reset bypass at its shift-mode figure in the implementation flow
# With test_mode free, the port also reaches every router register and clock gate through the
# test-mode bypass, a path that exists only in test mode, where the shift constraints give it
# 40 ns. Held to one router period, spread across the spine registers, it missed by 0.53 ns at
# global route. The synchronizer keeps the functional bound.
if {[info exists ::scan_free]} {
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_router_n]
  set_max_delay 8.474 -ignore_clock_latency -from [get_ports rst_router_n] \
    -to [get_pins -of_objects [get_cells u_router_reset_sync.*] -filter "name == RESET_B"]
}

# The fabric reset enters the AHB slave's synchronizer as data, within one fabric period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports rst_fabric_n]

# Fabric to router crossing
# The address, write flag and data are held from before the request rises until the acknowledge
# has fallen, and the router side reads them two synchronizer stages after the request. A bound
# of one router period settles them before that, and held data needs no hold check.
set held [get_cells {u_ahb.address* u_ahb.write$* u_ahb.wdata*}]
set_max_delay 8.474 -ignore_clock_latency -from $held -to [get_clocks clk_router]
set_false_path -hold -from $held -to [get_clocks clk_router]

# The request enters its synchronizer within one router period, well ahead of the held data's use.
set_max_delay 8.474 -ignore_clock_latency -from [get_cells u_ahb.request*] \
  -to [get_cells u_crossing.u_request_sync.first_stage*]
set_false_path -hold -from [get_cells u_ahb.request*] -to [get_cells u_crossing.u_request_sync.first_stage*]

# Router to fabric crossing
# The read data is held from the acknowledge until the next request, and the fabric side takes it
# two synchronizer stages after the acknowledge, so one router period settles it in time.
set_max_delay 8.474 -ignore_clock_latency -from [get_cells u_crossing.rdata*] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_cells u_crossing.rdata*] -to [get_clocks clk_fabric]

# The acknowledge and the router's reset state enter their synchronizers within one router period.
set status [get_cells {u_crossing.acknowledge$* u_crossing.router_ready$*}]
set status_sync [get_cells {u_ahb.u_acknowledge_sync.first_stage* u_ahb.u_router_ready_sync.first_stage*}]
set_max_delay 8.474 -ignore_clock_latency -from $status -to $status_sync
set_false_path -hold -from $status -to $status_sync
