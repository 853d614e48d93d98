# Top-level placed timing

set stage timing
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
source [file join [file dirname [info script]] helpers.tcl]
set_top_wire_rc
advance_memory_clocks
estimate_parasitics -placement

# Check that the constraints carry the 5% derates
set stream [open $::env(FLOW_SDC)]
set constraints [read $stream]
close $stream
foreach {edge value} {early 0.95 late 1.05} {
  if {![regexp "set_timing_derate\[^\n\]*-$edge $value" $constraints]} {
    utl::error FLW 20 "$::env(FLOW_SDC) sets no -$edge $value derate"
  }
}

# Write the summary
set period [get_property [get_clocks clk_router] period]
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set to_registers [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -to [all_registers -data_pins]] 0] slack]
set to_outputs [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -to [all_outputs]] 0] slack]
set report $::env(STAGE_OUTPUT)
set stream [open $report w]
puts $stream "Placed timing of spike_router at the slow corner, wires estimated from placement"
puts $stream [format "clk_router period       %8.3f ns" $period]
puts $stream [format "worst setup slack       %8.3f ns (%.1f%% of the period)" $wns [expr {100.0 * $wns / $period}]]
puts $stream [format "total negative slack    %8.3f ns" $tns]
puts $stream [format "worst slack to registers %7.3f ns" $to_registers]
puts $stream [format "worst slack to outputs  %8.3f ns" $to_outputs]
puts $stream [format "worst hold slack        %8.3f ns (ideal clocks)" $hold]
puts $stream [format "memory clock advance    %8.3f ns" $memory_clock_advance]
puts $stream ""
close $stream
puts [format "timing: worst setup slack %.3f ns, %.1f%% of the %.3f ns period" $wns [expr {100.0 * $wns / $period}] $period]
puts [format "timing: total negative slack %.3f ns" $tns]
puts [format "timing: worst slack %.3f ns to registers, %.3f ns to output ports" $to_registers $to_outputs]

# Print the worst paths, one line each
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 5 -sort_by_slack] 0 4] {
  puts [format "timing: %8.3f ns from %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Report the worst endpoints, then the worst paths in full
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
utl::teeStringBegin
report_design_area
set area [utl::teeStringEnd]
set stream [open $report a]
puts $stream $area
close $stream
puts "timing: wrote $report"
