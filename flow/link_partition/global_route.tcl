# Partition global route

set clock_tree_built 1
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_DIR)/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports

# Route with the platform's tracks and layer adjustments
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose
puts "route: global route done"

# Report the timing that global routing gives before any repair
source $::env(FLOW_DIR)/slack.tcl
estimate_parasitics -global_routing
slack_summary route "routed globally"

# Split the clock nets whose registers see a slow edge, and route again
# The legalizer runs once first, because insert_buffer calls it and stops (SIGFPE) while it has
# not yet read the rows.
source $::env(FLOW_DIR)/split_nets.tcl
detailed_placement
if {[llength [split_slow_clock_nets $::env(CLOCK_SLEW_LIMIT) clock_split]] > 0} {
  global_connect
  detailed_placement
  global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion_split.rpt
  estimate_parasitics -global_routing
  slack_summary route "clock nets split"
}

# Repair what the routed wires broke, then route the changed nets again
global_route -start_incremental
repair_design -cap_margin $::env(ROUTE_CAP_MARGIN) -slew_margin $::env(ROUTE_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(ROUTE_SETUP_MARGIN)
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing
slack_summary route "repaired"

# Protect long wires into gates with diodes
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
check_placement
check_antennas -report_file $reports/5_1_antennas.rpt
estimate_parasitics -global_routing
slack_summary route "antennas repaired"

write_guides $reports/5_1_route.guide
write_db $::env(STAGE_OUTPUT)
puts "route: wrote $::env(STAGE_OUTPUT)"
