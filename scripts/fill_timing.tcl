# Endpoint slack on one extraction

# Open the final database as the final timing stage does
set clock_tree_built 1
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
read_spef $::env(FILL_SPEF)
puts "check fill timing: read $::env(FILL_SPEF) at $::env(CORNERS)"

# Write the worst setup and hold slack of every endpoint
set handle [open $::env(STAGE_OUTPUT).partial w]
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    puts $handle "$check [get_full_name [$path pin]] [sta::format_time [$path slack] 6]"
  }
  puts [format "check fill timing: %s %d endpoints, worst %s ns" $check [llength $paths] \
    [sta::format_time [sta::worst_slack_cmd $delay] 3]]
}
close $handle
file rename -force $::env(STAGE_OUTPUT).partial $::env(STAGE_OUTPUT)
puts "check fill timing: wrote $::env(STAGE_OUTPUT)"
