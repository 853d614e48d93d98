# Top-level global route

set stage route
set clock_tree_built 1
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
source [file join [file dirname [info script]] helpers.tcl]
set_propagated_clock [all_clocks]
set_top_wire_rc
set_dont_use $::env(DONT_USE_CELLS)
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports
set report [open $reports/5_1_global_route.rpt w]

# Print a line to the report and the terminal
proc route_line {text} {
  puts $::report $text
  puts "route: $text"
}

# Report slack and overflow
proc route_summary {label messages} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    route_line [format "%s: %s, setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
      $corner $label \
      [sta::format_time [sta::worst_slack_scene $scene max] 3] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3] \
      [sta::format_time [sta::worst_slack_scene $scene min] 3] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 3]]
  }
  foreach line [split $messages "\n"] {
    if {[regexp {^Total\s} $line] || [regexp {GRT-0018|GRT-0115|GRT-0116} $line]} {
      route_line "$label: $line"
    }
  }
}

# Print the load and slack of the nets that the trial route found long
proc long_nets {label} {
  foreach pin [get_pins $::env(LONG_NET_DRIVERS)] {
    set net [get_nets -of_objects $pin]
    set capacitance [sta::format_capacitance [$net capacitance [sta::cmd_scene] max] 3]
    set slack [get_property $pin slack_max]
    route_line [format "%s: %s drives %s, %s pF, slack %.3f ns" $label [get_full_name $pin] \
      [get_full_name $net] $capacitance $slack]
  }
}

# Protect the partitions' edges with diodes
# The partitions' abstracts carry no antenna areas, so a top wire into a partition's input or
# out of its output looks harmless to the antenna checker while the gate inside, or the top
# gate that the partition drives, sees the whole wire. A diode goes beside each partition input
# pin and beside each top gate that a partition output drives, before any wire is laid.
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set diodes 0
proc place_diode {net x y} {
  set name partition_diode_$::diodes
  set diode [odb::dbInst_create $::block $::diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diodes
}
foreach partition [instances_of link_partition] {
  set partition_box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "INPUT"} {
      # Just outside the partition's edge, beside the pin
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMin] >= [$partition_box yMax] - [dbu 1]} {
        set y [expr {[$partition_box yMax] + [dbu 1]}]
      } else {
        set y [expr {[$partition_box yMin] - [dbu 5]}]
      }
      place_diode $net $x $y
    } elseif {$direction eq "OUTPUT"} {
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock] || [[$sink getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        place_diode $net {*}[$inst getLocation]
      }
    }
  }
}
global_connect
detailed_placement
check_placement
route_line "all: $diodes diodes beside the partitions' pins and the gates that they drive"

# Route with the top's layer reserves
# Overflow is allowed, so that a congested route still reports its figures. The rounds are
# bounded, so that a route that does not converge stops with its overflow on record.
set_top_routing_layers
pin_access
utl::teeStringBegin
global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $reports/5_1_congestion.rpt {*}$::env(ROUTE_LAYER_ARGS)
set messages [utl::teeStringEnd]
estimate_parasitics -global_routing
route_summary "routed globally" $messages
long_nets "routed globally"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/5_1_before_repair.rpt

# Stop before repair while the route overflows
# Repair and the incremental route on an overflowing route take long and settle nothing.
set overflow 0
foreach line [split $messages "\n"] {
  regexp {^Total\s.*/\s*(\d+)\s*$} $line -> overflow
}
if {$overflow > 0} {
  route_line "all: overflow $overflow, repair skipped"
  close $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    >> $reports/5_1_global_route.rpt
  write_guides $reports/5_1_route.guide
  write_stage
  exit
}

# Repair what the routed wires broke, in two incremental sessions, then route every net again
# Both repairs in one session stopped on a wrapped edge usage (GRT-0228, usage 65535), and the
# incremental route that ends the timing session left congestion (GRT-0116) that its few rounds
# did not clear. The whole route takes 15 s and clears it, so the sessions may end congested.
proc end_incremental {} {
  global_connect
  detailed_placement
  check_placement
  if {[catch {global_route -end_incremental -allow_congestion} message]} {
    puts "route: incremental route ended with $message"
  }
}

# Buffer the long nets from the memory capture flops and the partitions' read data by their load
global_route -start_incremental
repair_design -cap_margin $::env(ROUTE_CAP_MARGIN) -slew_margin $::env(ROUTE_SLEW_MARGIN) -max_wire_length $::env(REPEATER_SPACING)
puts "route: design repaired"
end_incremental
estimate_parasitics -global_routing

# Repair setup, then hold
# The setup repair removes no buffer: on the top of c95031a its buffer removal stopped the session
# on a wrapped edge usage (GRT-0229, usage 65535 at one Metal edge), at four threads and at twelve.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp -skip_buffer_removal
puts "route: setup repaired"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(ROUTE_SETUP_MARGIN)
puts "route: hold repaired"
end_incremental

# Route every net again
utl::teeStringBegin
global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $reports/5_1_congestion_repaired.rpt {*}$::env(ROUTE_LAYER_ARGS)
set messages [utl::teeStringEnd]
estimate_parasitics -global_routing
route_summary "repaired" $messages
long_nets "repaired"

# Protect long wires into gates with diodes
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
check_placement
route_line "all: [check_antennas -report_file $reports/5_1_antennas.rpt] nets break antenna rules after repair"
# On the top of 55a777a the antenna round left the session without its global route (EST-0005
# at the estimate below), so the design is routed again when that happens
if {[catch {estimate_parasitics -global_routing} message]} {
  route_line "all: no global route after the antenna round ($message), routing again"
  global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -allow_congestion {*}$::env(ROUTE_LAYER_ARGS)
  estimate_parasitics -global_routing
}
route_summary "antennas repaired" ""

# Report the area
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
route_line [format "all: %d instances, area %.0f um2 with macros" [llength [$block getInsts]] $area]
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  >> $reports/5_1_global_route.rpt

write_guides $reports/5_1_route.guide

# Report the layers of the long nets
# A guide box runs along one layer; its length less one gcell is counted as wire on that layer.
set gcell [expr {[dbu 7.2]}]
set stream [open $reports/5_1_route.guide]
set totals [dict create]
set long_nets 0
while {[gets $stream name] >= 0} {
  gets $stream
  set lengths [dict create]
  while {[gets $stream line] >= 0 && $line ne ")"} {
    lassign $line x0 y0 x1 y1 layer
    dict incr lengths $layer [expr {max(0, max($x1 - $x0, $y1 - $y0) - $gcell)}]
  }
  set length [tcl::mathop::+ 0 {*}[dict values $lengths]]
  if {$length >= [dbu 1000]} {
    incr long_nets
    dict for {layer part} $lengths {
      dict incr totals $layer $part
    }
  }
}
close $stream
set all [tcl::mathop::+ 0 {*}[dict values $totals]]
set report [open $reports/5_1_global_route.rpt a]
route_line [format "all: %d nets of 1 mm or more, %.0f um of wire" $long_nets [microns $all]]
foreach layer [lsort [dict keys $totals]] {
  route_line [format "all: long nets on %-9s %9.0f um, %5.1f%%" $layer [microns [dict get $totals $layer]] \
    [expr {100.0 * [dict get $totals $layer] / max(1, $all)}]]
}
close $report
write_stage
