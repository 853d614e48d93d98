# Routed timing of one mode at one corner

set clock_tree_built 1
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
set corner $::env(CORNERS)
# The mode is named by its constraints, read directly or through extracted_sdc.tcl
set mode [lindex [split [file tail [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : $::env(FLOW_SDC)}]] .] end-1]
read_spef [file dirname $stage_input]/final_$corner.spef

# Sum setup and hold, and count the endpoints that miss
set scene [sta::find_scene $corner]
set summary {}
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  lappend summary [format "timing: %s %s %s WNS %.3f ns, TNS %.3f ns, %d endpoints missed" $mode $corner $check \
    [sta::format_time [sta::worst_slack_scene $scene $delay] 3] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene $delay] 3] [llength $paths]]
}

# Report the clock tree's spread at the registers
set registers [get_cells [all_registers] -filter "ref_name != $::env(BANK_MASTER)"]
set property [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
set arrivals [lsort -real [lmap pin [get_pins -of_objects $registers -filter "is_clock"] {get_property $pin $property}]]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set bank_arrivals [lmap pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(BANK_MASTER)"] \
  -filter "name == A_CLK"] {get_property $pin $property}]
set slews [lsort -real [lmap pin [get_pins -of_objects $registers -filter "is_clock"] {get_property $pin slew_max}]]
lappend summary [format "timing: %s %s clock insertion %.3f to %.3f ns, mean %.3f ns, banks %.3f ns ahead" \
  $mode $corner [lindex $arrivals 0] [lindex $arrivals end] $mean [expr {$mean - [tcl::mathfunc::max {*}$bank_arrivals]}]]
lappend summary [format "timing: %s %s register clock pin slew at most %.3f ns" $mode $corner [lindex $slews end]]

# Write the summary, the worst paths and the electrical violators
set report [open $::env(STAGE_OUTPUT) w]
puts $report [join $summary "\n"]
close $report
foreach delay {max min} {
  report_checks -path_delay $delay -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $::env(STAGE_OUTPUT)
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(STAGE_OUTPUT)
puts [join $summary "\n"]
puts "timing: wrote $::env(STAGE_OUTPUT)"
