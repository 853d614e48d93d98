# Worst paths on record

# Open the final database as final_timing.tcl does
# Only a stage has STAGE_INPUT. The flat session (scripts/worst_paths.py) sources this file with
# its own design open.
if {[info exists ::env(STAGE_INPUT)]} {
  set clock_tree_built 1
  set stage_input $::env(STAGE_INPUT)
  source $::env(FLOW_COMMON)/open.tcl
  read_spef [file dirname $stage_input]/final_$::env(CORNERS).spef
}

# Write the five worst setup endpoints and the worst hold endpoint of each path group
# The input pin column tells a wire's delay, at the input pin that it feeds, from a cell's.
set output $::env(STAGE_OUTPUT)
close [open $output w]
foreach {check delay count} {setup max 5 hold min 1} {
  set worst [sta::format_time [sta::worst_slack_cmd $delay] 4]
  set handle [open $output a]
  puts $handle "worst paths: $check worst slack $worst"
  close $handle
  report_checks -path_delay $delay -sort_by_slack -group_path_count $count -endpoint_path_count 1 \
    -fields {input_pin} -digits 3 >> $output
  puts "timing worst paths: $check worst slack $worst ns"
}

# Mark the report complete, since a session that stops early leaves it without this line
set handle [open $output a]
puts $handle "worst paths: done"
close $handle
puts "timing worst paths: wrote $output"
