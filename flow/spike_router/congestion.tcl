# Top-level trial global route

set stage place
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
source [file join [file dirname [info script]] helpers.tcl]
set_top_wire_rc
advance_memory_clocks
set_top_routing_layers

# Route globally, keeping what overflows, to judge the placement
set report $::env(STAGE_OUTPUT)
file mkdir [file dirname $report]
utl::teeStringBegin
global_route -verbose -allow_congestion -congestion_report_file [file rootname $report].overflow.rpt
set route_messages [utl::teeStringEnd]
estimate_parasitics -global_routing
puts "place: worst setup slack [format %.3f [sta::worst_slack -max]] ns on global routes"
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 5 -sort_by_slack] 0 4] {
  puts [format "place: %8.3f ns from %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Report resources and use by layer, as the global router sees them
set stream [open $report w]
puts $stream "Trial global route of spike_router after placement"
puts $stream [format "worst setup slack on global routes %8.3f ns" [sta::worst_slack -max]]
puts $stream [format "total negative slack              %8.3f ns" [sta::total_negative_slack -max]]
puts $stream ""
foreach line [split $route_messages "\n"] {
  if {[regexp {^(Layer|-{5}|Metal|TopMetal|Total|\[INFO GRT-00(18|96|97|98)\])} $line]} {
    puts $stream $line
  }
}
close $stream
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
puts "place: wrote $report"
