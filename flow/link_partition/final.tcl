# Final partition database

set clock_tree_built 1
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
set final [file dirname $::env(STAGE_OUTPUT)]
set reports [file dirname $final]/reports
file mkdir $final $reports

# Join every cell to the supplies and write the database, DEF and netlist
# Extraction drops the router's patches from the session, so these are written first.
global_connect
write_db $::env(STAGE_OUTPUT).partial
write_def $final/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $final/final.v
puts "final: wrote the database, DEF and netlist"

# Count cells, area and antennas of the final layout
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch $::env(FILL_CELLS) [$master getName]] >= 0} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set antennas [check_antennas -report_file $reports/6_1_antennas.rpt]
set summary [list \
  [format "final: %d cells without fill, %.0f um2 with macros, utilization %.1f%%" $cells $area \
    [expr {100.0 * $area / $core_area}]] \
  "final: $antennas nets break antenna rules"]

# Extract the wires for each corner and time the flow's constraints
set spef_prefix $final/final_
source $::env(FLOW_DIR)/extract.tcl
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  lappend summary [format "final: %s corner setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
    $corner \
    [sta::format_time [sta::worst_slack_scene $scene max] 3] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3] \
    [sta::format_time [sta::worst_slack_scene $scene min] 3] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 3]]
}
set handle [open $reports/6_1_final.rpt w]
puts $handle [join $summary "\n"]
close $handle
puts [join $summary "\n"]

file rename -force $::env(STAGE_OUTPUT).partial $::env(STAGE_OUTPUT)
puts "final: wrote $::env(STAGE_OUTPUT)"
