# Slack summaries

# Print setup and hold at each corner of the session
proc slack_summary {tag label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s, %s corner setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
      $tag $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 3] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3] \
      [sta::format_time [sta::worst_slack_scene $scene min] 3] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 3]]
  }
}

# List the endpoints whose setup or hold slack at any corner is below a margin
# A path that starts at a lockup latch launches on the falling edge and feeds only the next chain
# segment, which no repair can move, so it is left to the constraints.
proc slack_misses {{setup_margin 0} {hold_margin 0}} {
  set endpoints {}
  foreach {delay margin} [list max $setup_margin min $hold_margin] {
    foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 \
        -endpoint_path_count 1] {
      if {![string match scan_lockup_* [get_full_name [get_property $path startpoint]]]} {
        lappend endpoints [get_full_name [get_property $path endpoint]]
      }
    }
  }
  return [lsort -unique $endpoints]
}
