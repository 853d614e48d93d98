# Partition clock tree

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/edits.tcl
set db [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Take the banks off the clock net, so that the tree builder leaves them to the early branch
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MASTER)} {
    lappend banks $inst
    [$inst findITerm A_CLK] disconnect
  }
}
puts "clock: [llength $banks] banks taken off the tree"

# Build the tree from the clock port
# Liberty's fanout limit of 8 holds for clock nets too, so leaf clusters take at most 8 sinks.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) {*}$::env(CTS_EXTRA_ARGS)
puts "clock: tree built"

# Feed the banks from an early branch off the clock port
# The branch runs down from the port and then west along the lookup channel to a buffer between
# the two clock pins, with a repeater at every spacing, so the banks see the clock ahead of the
# flops by about the delay of the tree.
set port [$block findBTerm clk_router]
set root_net [$port getNet]
set port_box [$port getBBox]
set branch_master [$db findMaster $::env(BANK_CLOCK_CELL)]
set pins [lmap bank $banks {[$bank findITerm A_CLK] getBBox}]
set pin_x [expr {([[lindex $pins 0] xMin] + [[lindex $pins 1] xMax]) / 2}]
set pin_y [expr {([[lindex $pins 0] yMin] + [[lindex $pins 1] yMax]) / 2}]
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y [expr {[$port_box yMin] - int(10 * $dbu)}]
set spacing [expr {int($::env(BANK_CLOCK_SPACING) * $dbu)}]
set stages [expr {max(1, ($start_y - $pin_y + abs($start_x - $pin_x)) / $spacing)}]
set points [clock_path_points $start_x $start_y $pin_x $pin_y $stages]
set previous [clock_chain $branch_master bank_clock $root_net $points]
foreach bank $banks {
  [$bank findITerm A_CLK] connect $previous
}
global_connect
puts "clock: early branch of [llength $points] buffers to the banks"

# Time the tree with the port budgets that follow it
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Size each buffer of the tree to the smallest cell that holds the flow's slew target at slow
if {$::env(CLOCK_SIZES) ne ""} {
  source $::env(FLOW_COMMON)/clock_sizing.tcl
  size_clock_buffers $::env(CLOCK_SIZES) $::env(CLOCK_SLEW_LIMIT) {bank_clock*}
  source $::env(FASTROUTE_TCL)
  step_up_on_routed_wires $::env(CLOCK_SIZES) $::env(CLOCK_SLEW_LIMIT) {bank_clock*}
}

# Report the tree at each corner
set report [open [file dirname $::env(STAGE_OUTPUT)]/reports/4_1_clock_tree.rpt w]
proc tree_line {handle text} {
  puts $handle $text
  puts "clock: $text"
}
set bank_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(BANK_MASTER)"] \
  -filter "name == A_CLK"]
set registers [get_cells [all_registers] -filter "ref_name != $::env(BANK_MASTER)"]
set register_pins [get_pins -of_objects $registers -filter "is_clock"]
# Late arrivals come from the slow corner and early ones from the fast corner.
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
  set arrivals [lsort -real [lmap pin $register_pins {get_property $pin $property}]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set bank_arrivals [lmap pin $bank_pins {format %.3f [get_property $pin $property]}]
  tree_line $report [format "%s: %d register clock pins, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $corner [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  tree_line $report [format "%s: banks clocked at %s ns, %.3f ns ahead of the mean" $corner \
    [join $bank_arrivals " and "] [expr {$mean - [tcl::mathfunc::max {*}$bank_arrivals]}]]
}

# Hold the banks' lead over the flops around them
source $::env(FLOW_COMMON)/bank_lead.tcl
set lead_misses [bank_lead_check $report]
close $report
if {$lead_misses > 0} {
  write_db [file rootname $::env(STAGE_OUTPUT)]_lead_failed.odb
  utl::error FLW 141 "clock: the banks' lead is below its floor at $lead_misses corners"
}
report_clock_skew -scenes slow
report_clock_skew -scenes fast

# Repair setup, then hold, at both corners, and legalize what repair added
repair_tree_timing
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "clock: %s corner setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [sta::format_time [sta::worst_slack_scene $scene max] 3] [sta::format_time [sta::worst_slack_scene $scene min] 3]]
}

write_db $::env(STAGE_OUTPUT)
puts "clock: wrote $::env(STAGE_OUTPUT)"
