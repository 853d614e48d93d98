# Global route estimate against extraction

set clock_tree_built 1
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
source [file join [file dirname [info script]] helpers.tcl]
set_propagated_clock [all_clocks]
set worst_list [file dirname $::env(STAGE_OUTPUT)]/5_1_worst_paths.txt

# Print each endpoint's worst setup path at slow
proc path_line {path} {
  return [format "%-72s %-72s %8.3f" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

# Route the globally routed database again and list its ten worst setup endpoints
# The routing stage keeps no routes in its database; the same route rebuilds them in 15 s.
if {$::env(ESTIMATE_SOURCE) eq "groute"} {
  set_top_wire_rc
  set_top_routing_layers
  pin_access
  global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -allow_congestion
  estimate_parasitics -global_routing
  set stream [open $::env(STAGE_OUTPUT) w]
  set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -corner slow]
  set paths [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $paths]
  foreach path [lrange $paths 0 9] {
    puts $stream [path_line $path]
  }
  close $stream
  puts "timing: wrote the ten worst endpoints at global route to $::env(STAGE_OUTPUT)"
  exit
}

# Time the same endpoints on the routed layout's extracted wires
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ESTIMATE_SPEF)$corner.spef
}
set stream [open $worst_list]
set lines [split [string trim [read $stream]] "\n"]
close $stream
if {[llength $lines] != 10} {
  utl::error FLW 80 "$worst_list holds [llength $lines] endpoints, not 10"
}
set report [open $::env(STAGE_OUTPUT) w]
puts $report [format "%-72s %9s %9s %7s" endpoint groute extracted gap]
set gaps 0
foreach line $lines {
  lassign $line start end estimate
  set target [get_pins -quiet $end]
  if {[llength $target] == 0} {
    set target [get_ports $end]
  }
  # One path comes back for each path group that ends there: on dfcde8c's layout the local
  # lookup's queue count[2] ended one of -2.077 ns and one of +36.842 ns. The worst one counts.
  set paths [find_timing_paths -path_delay max -to $target -corner slow]
  if {[llength $paths] == 0} {
    utl::error FLW 81 "no setup path to $end on the routed layout"
  }
  set extracted [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  set gap [expr {$extracted - $estimate}]
  if {abs($gap) > 0.2} {
    incr gaps
  }
  puts $report [format "%-72s %9.3f %9.3f %7.3f" $end $estimate $extracted $gap]
}
puts $report "$gaps of 10 endpoints differ by more than 0.2 ns"
close $report
puts "timing: $gaps of 10 endpoints differ by more than 0.2 ns between global route and extraction"
