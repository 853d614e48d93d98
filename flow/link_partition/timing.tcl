# Placed timing report

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_DIR)/bank_clock.tcl
estimate_parasitics -placement

# Report setup at the slow corner, with ideal clocks until the tree is built
set report $::env(STAGE_OUTPUT)
set scene [sta::find_scene slow]
set wns [sta::format_time [sta::worst_slack_scene $scene max] 3]
set tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3]
set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0]
set startpoint [get_full_name [get_property $path startpoint]]
set endpoint [get_full_name [get_property $path endpoint]]
set goal [expr {-0.05 * [get_property [get_clocks clk_router] period]}]
set verdict [expr {$wns >= $goal ? "met" : "missed"}]
set summary [list \
  [format "timing: slow corner WNS %.3f ns, TNS %.3f ns, ideal clocks, banks 1 ns early" $wns $tns] \
  "timing: worst path $startpoint -> $endpoint" \
  [format "timing: placed setup goal of %.2f ns %s" $goal $verdict]]

# Write the summary, the worst paths and the electrical violators
set handle [open $report w]
puts $handle [join $summary "\n"]
close $handle
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators >> $report
puts [join $summary "\n"]
puts "timing: wrote $report"
