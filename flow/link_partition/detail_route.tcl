# Partition detailed route

set clock_tree_built 1
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports

# Fill the rows before routing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "route: rows filled"

# Route every signal net within the layers of the global route, Metal5 at the top
source $::env(FASTROUTE_TCL)
proc route_count {} {
  global reports
  set handle [open $reports/5_2_route_drc.rpt]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}
set route_args [list -output_drc $reports/5_2_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
puts "route: detailed route done, [route_count] violations"

# Repair the antennas that the detailed wires made
set antenna_report $reports/5_2_antennas.rpt
source $::env(FLOW_DIR)/antennas.tcl
puts "route: [route_count] routing violations"

# Write the routed database, then time it on extracted wires and list the endpoints that miss
# Extraction drops the router's patches from the session, so the database is written first.
write_db $::env(STAGE_OUTPUT).partial
set spef_prefix $reports/5_2_route_
source $::env(FLOW_DIR)/extract.tcl
source $::env(FLOW_DIR)/slack.tcl
slack_summary route "extracted"
set misses [slack_misses]
set handle [open $reports/5_2_misses.txt w]
puts -nonewline $handle [join $misses "\n"]
close $handle
puts "route: [llength $misses] endpoints miss setup or hold"

file rename -force $::env(STAGE_OUTPUT).partial $::env(STAGE_OUTPUT)
puts "route: wrote $::env(STAGE_OUTPUT)"
