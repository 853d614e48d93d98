# Top-level clock tree

set stage clock
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
source [file join [file dirname [info script]] helpers.tcl]
set_top_wire_rc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Take the memories off the clock net
# The tree builder would put them on one macro tree with the partitions and balance them to the
# flops. They get an early branch of their own once the tree stands.
set memories [instances_of $memory_master]
foreach memory $memories {
  [$memory findITerm A_CLK] disconnect
}
puts "clock: [llength $memories] memories taken off the tree"

# Build both clocks' trees
# The partitions' clk_router pins stay on as macro sinks, so the builder counts the insertion
# delay that their views give (max_clock_tree_path) against the top's flops. The tree's nets
# take no non-default rule: with double width and spacing on its 661 nets, global routing
# overflowed and took the rule off one net per ten rounds, and had not converged after 24 minutes.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) {*}$::env(CTS_EXTRA_ARGS)
puts "clock: tree built"

# Split every clock buffer that drives more than eight sinks
# Liberty allows a fanout of 8, and the builder's root buffers drove up to 16 (the fabric clock's
# root and a bank capture gate's root). A twin of the same cell beside the original takes every
# sink beyond the first eight, nearest first, so both halves keep the original's delay.
set max_fanout 8
for {set round 0} {$round < 4} {incr round} {
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set sinks [lsearch -all -inline -not -exact [$net getITerms] $driver]
    if {[llength $sinks] <= $max_fanout} {
      continue
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      puts "clock: [$net getName] has [llength $sinks] sinks behind [$inst getName], which is not a buffer"
      continue
    }
    lassign [$inst getLocation] x y
    set ordered [lsort -integer -index 1 [lmap sink $sinks {
      lassign [[$sink getInst] getLocation] sx sy
      list $sink [expr {abs($sx - $x) + abs($sy - $y)}]
    }]]
    set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
    set twin_net [odb::dbNet_create $block "[$net getName]_split"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [$input getNet]
    [$twin findITerm X] connect $twin_net
    foreach entry [lrange $ordered $max_fanout end] {
      set sink [lindex $entry 0]
      $sink disconnect
      $sink connect $twin_net
    }
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    incr split
  }
  puts "clock: round [expr {$round + 1}], $split clock buffers split to a fanout of $max_fanout"
  if {$split == 0} {
    break
  }
}

# Drive each partition's clock pin from a buffer of its own beside the pin
# The builder takes a partition's clock pin as one more sink of a leaf, so two pins hung on
# leaf buffers 0.16 and 0.28 ns of wire away and got 0.42 and 0.60 ns edges at slow. The
# partition's views assume a sharp edge at the pin, and its registers came up to 0.21 ns later
# than the views say (review row P29, runs/spike_router/clock_edge.rst). The buffer stands just
# outside the partition's edge, in front of the pin, and the legaliser takes it to a free site.
set db [ord::get_db]
set pin_master [$db findMaster $::env(PARTITION_CLOCK_CELL)]
foreach partition [instances_of link_partition] {
  set pin [$partition findITerm clk_router]
  set name "[$partition getName]_clock_pin"
  set buffer [clock_buffer_ahead $pin $pin_master $name]
  set box [$pin getBBox]
  set outline [$partition getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gap [dbu 2]
  set edges [list \
    [expr {$x - [$outline xMin]}] [list [expr {[$outline xMin] - $gap - [$pin_master getWidth]}] $y] \
    [expr {[$outline xMax] - $x}] [list [expr {[$outline xMax] + $gap}] $y] \
    [expr {$y - [$outline yMin]}] [list $x [expr {[$outline yMin] - $gap - [$pin_master getHeight]}]] \
    [expr {[$outline yMax] - $y}] [list $x [expr {[$outline yMax] + $gap}]]]
  set nearest [lindex [lsort -integer -index 0 [lmap {distance point} $edges {list $distance $point}]] 0 1]
  $buffer setLocation {*}$nearest
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s drives %s/clk_router from (%.1f, %.1f) um" $name [$partition getName] \
    [microns [lindex $nearest 0]] [microns [lindex $nearest 1]]]
}
detailed_placement

# Find where the memories' branch leaves the tree
# The top's flops are balanced to the partitions' inner insertion and sit far down the tree, so
# the branch starts from the register tree's buffer near the memories whose slow arrival lies
# closest below the flops' mean less the advance. Without such a buffer it starts at the port.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Size each buffer of the tree to the smallest cell that holds the flow's slew target at slow
# This comes before the memories' branch and the gates' balance, which then count from the
# sized tree. The partitions' pin drivers keep the cell whose edge the views are written with.
if {$::env(CLOCK_SIZES) ne ""} {
  source $::env(FLOW_COMMON)/clock_sizing.tcl
  size_clock_buffers $::env(CLOCK_SIZES) $::env(CLOCK_SLEW_LIMIT) {*_clock_pin}
  set_top_routing_layers
  step_up_on_routed_wires $::env(CLOCK_SIZES) $::env(CLOCK_SLEW_LIMIT) {*_clock_pin}
}
set pins [lmap memory $memories {[$memory findITerm A_CLK] getBBox}]
set pin_x [expr {([[lindex $pins 0] xMin] + [[lindex $pins end] xMax]) / 2}]
set pin_y [expr {[[lindex $pins 0] yMin] - [dbu 10]}]
set register_pins [get_pins -of_objects [get_cells [all_registers -clock clk_router] \
  -filter "ref_name != $memory_master && ref_name != link_partition"] -filter "is_clock"]
set arrivals [lmap pin $register_pins {get_property $pin arrival_max_rise}]
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $memory_clock_advance \
  - $::env(MEMORY_CLOCK_LEAF_DELAY)}]
set tap ""
set tap_arrival 0.0
foreach net [$block getNets] {
  if {![regexp {^clknet_.*_clk_router(_regs)?$} [$net getName]]} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) > [dbu $::env(MEMORY_TAP_RANGE)]} {
    continue
  }
  set arrival [get_property [get_pins [$driver getName]/X] arrival_max_rise]
  if {$arrival <= $target && $arrival > $tap_arrival} {
    set tap $driver
    set tap_arrival $arrival
  }
}
if {$tap eq ""} {
  set port [$block findBTerm clk_router]
  set box [$port getBBox]
  set start_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set start_y [expr {[$box yMin] - [dbu 10]}]
  set previous [$port getNet]
  puts "clock: memory branch starts at the port"
} else {
  lassign [$tap getLocation] start_x start_y
  set previous [[$tap findITerm X] getNet]
  puts [format "clock: memory branch starts at %s, slow arrival %.3f ns for a target of %.3f ns" \
    [$tap getName] $tap_arrival $target]
}

# Run the branch to a buffer between the two clock pins, with a repeater at every spacing
set stages [expr {max(0, (abs($start_y - $pin_y) + abs($start_x - $pin_x)) / [dbu $::env(MEMORY_CLOCK_SPACING)])}]
set branch_master [$db findMaster $::env(MEMORY_CLOCK_CELL)]
set points [clock_path_points $start_x $start_y $pin_x $pin_y $stages]
set previous [clock_chain $branch_master memory_clock $previous $points]
foreach memory $memories {
  [$memory findITerm A_CLK] connect $previous
}

# Delay the branch until the memories lead the flops by the advance
# The tree has no buffer near the memories that is late enough, so delay cells go in ahead of
# the branch's leaf, one at a time, until the next would pass the target.
set leaf [$block findInst memory_clock_leaf]
set delay_master [$db findMaster $::env(MEMORY_CLOCK_DELAY_CELL)]
set memory_pin [get_pins [[lindex $memories 0] getName]/A_CLK]
set target [expr {$target + $::env(MEMORY_CLOCK_LEAF_DELAY)}]
estimate_parasitics -placement
set arrival [get_property $memory_pin arrival_max_rise]
set step 0.0
set count 0
while {$target - $arrival > $step / 2 && $count < 40} {
  set delay [clock_buffer_ahead [$leaf findITerm A] $delay_master memory_clock_delay_$count]
  $delay setLocation {*}[$leaf getLocation]
  $delay setPlacementStatus PLACED
  estimate_parasitics -placement
  set previous_arrival $arrival
  set arrival [get_property $memory_pin arrival_max_rise]
  set step [expr {$arrival - $previous_arrival}]
  incr count
}
puts [format "clock: %d delay cells in the memory branch, slow arrival %.3f ns for a target of %.3f ns" \
  $count $arrival $target]
global_connect
puts "clock: early branch of [expr {$stages + 1}] buffers to the memories"

# Balance the registers behind each clock gate to the top's mean
# The builder balances a gate's clock pin like a register's, so the registers behind the 31 gates
# came out 0.29 ns early to 0.24 ns late against the others, which set the local merge's slot
# heads (late) against its output stage (on time). Each gate takes buffers ahead of its clock pin
# when its registers are early, and an earlier tap of its own branch when they are late.
set gate_master sg13g2_slgcp_1
proc gated_sinks {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$output eq "NULL" || $depth >= 10} {
      lappend found $iterm
    } elseif {[$output getNet] ne "NULL"} {
      lappend found {*}[gated_sinks [$output getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}
proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
proc gate_excess {gate target} {
  set sinks [gated_sinks [[$gate findITerm GCLK] getNet]]
  return [expr {[mean [lmap sink $sinks {pin_arrival $sink}]] - $target}]
}
set router_flops [get_cells [all_registers -clock clk_router] \
  -filter "ref_name != $memory_master && ref_name != link_partition && ref_name != $gate_master"]
set router_names [dict create]
foreach cell $router_flops {
  dict set router_names [[sta::sta_to_db_inst $cell] getName] 1
}
set gate_target [mean [lmap pin [get_pins -of_objects $router_flops -filter "is_clock"] {get_property $pin arrival_max_rise}]]
set gates {}
foreach inst [instances_of $gate_master] {
  set sinks [gated_sinks [[$inst findITerm GCLK] getNet]]
  if {[llength $sinks] > 0 && [dict exists $router_names [[[lindex $sinks 0] getInst] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  utl::error FLW 70 "no clock gate on clk_router found"
}
set step_master [$db findMaster $::env(GATE_BALANCE_CELL)]
set step $::env(GATE_BALANCE_STEP)
for {set pass 1} {$pass <= 2} {incr pass} {
  set moved 0
  set delayed 0
  foreach gate $gates {
    set excess [gate_excess $gate $gate_target]
    set clock_pin [$gate findITerm CLK]
    if {$excess > $step / 2} {
      # Tap the branch higher up, where it arrives earlier by the excess
      set want [expr {[pin_arrival $clock_pin] - $excess}]
      set net [$clock_pin getNet]
      set tap ""
      for {set level 0} {$level < 20} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        set upstream [$net getFirstOutput]
        if {$upstream eq "NULL"} {
          break
        }
        if {[pin_arrival $upstream] < $want} {
          break
        }
        set tap $net
      }
      if {$tap ne ""} {
        $clock_pin disconnect
        $clock_pin connect $tap
        incr moved
      }
    } elseif {$excess < -$step / 2} {
      # Put buffers ahead of the clock pin, one for each step of delay
      set count [expr {int(round(-$excess / $step))}]
      for {set index 0} {$index < $count} {incr index} {
        set buffer [clock_buffer_ahead $clock_pin $step_master "gate_balance_${delayed}_[$gate getId]_$index"]
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
      }
      incr delayed
    }
  }
  # Remove the tree buffers that a move left without load
  set removed 1
  while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set net [$output getNet]
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  global_connect
  estimate_parasitics -placement
  set residuals [lmap gate $gates {gate_excess $gate $gate_target}]
  puts [format "clock: gate balance pass %d, %d gates tapped earlier, %d delayed, registers behind gates %.3f to %.3f ns from the mean" \
    $pass $moved $delayed [tcl::mathfunc::min {*}$residuals] [tcl::mathfunc::max {*}$residuals]]
}
detailed_placement

# Balance each partition's registers to the top's mean again
# Sizing slows the top's deep register branches more than the short branches to the partitions'
# pins, so each pin driver takes delay cells ahead of it until the partition's registers, at the
# pin's arrival plus the view's insertion, come within half a cell's delay of the top's mean.
if {$::env(CLOCK_SIZES) ne ""} {
  set stream [open [lindex $::env(SLOW_LIB_FILES) end]]
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $stream] -> inside
  close $stream
  set balance_master [$db findMaster $::env(PARTITION_BALANCE_CELL)]
  estimate_parasitics -placement
  set top_mean [mean [lmap pin [get_pins -of_objects $router_flops -filter "is_clock"] {get_property $pin arrival_max_rise}]]
  foreach partition [instances_of link_partition] {
    set name [$partition getName]
    set driver [$block findInst ${name}_clock_pin]
    set pin [get_pins $name/clk_router]
    set gap [expr {$top_mean - [get_property $pin arrival_max_rise] - $inside}]
    set step $::env(PARTITION_BALANCE_STEP)
    set count 0
    while {$gap > $step / 2 && $count < 30} {
      set cell [clock_buffer_ahead [$driver findITerm A] $balance_master ${name}_clock_delay_$count]
      $cell setLocation {*}[$driver getLocation]
      $cell setPlacementStatus PLACED
      estimate_parasitics -placement
      set previous $gap
      set gap [expr {$top_mean - [get_property $pin arrival_max_rise] - $inside}]
      set step [expr {$previous - $gap}]
      incr count
    }
    puts [format "clock: %s takes %d delay cells, its registers %.3f ns from the top's mean at slow" \
      $name $count [expr {-$gap}]]
  }
  global_connect
  detailed_placement
}

# Time the tree with the port budgets that follow it
# The memories' placement latency of -1.0 ns is not set again: the branch now builds the lead.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement


# Read the partitions' insertion delay from their views
proc view_insertion {library} {
  set stream [open $library]
  set text [read $stream]
  close $stream
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value
  return $value
}

# Report the tree at each corner
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports
set report [open $reports/4_1_clock_tree.rpt w]
proc tree_line {handle text} {
  puts $handle $text
  puts "clock: $text"
}
set memory_pins [get_pins -of_objects [get_cells -filter "ref_name == $memory_master"] -filter "name == A_CLK"]
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == link_partition"] -filter "name == clk_router"]
set registers [get_cells [all_registers -clock clk_router] -filter "ref_name != $memory_master && ref_name != link_partition"]
set register_pins [get_pins -of_objects $registers -filter "is_clock"]
set fabric_registers [get_cells [all_registers -clock clk_fabric]]
set fabric_pins [get_pins -of_objects $fabric_registers -filter "is_clock"]
# Late arrivals come from the slow corner and early ones from the fast corner.
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
  set library [lindex $::env([string toupper $corner]_LIB_FILES) end]
  set inside [view_insertion $library]
  set arrivals [lsort -real [lmap pin $register_pins {get_property $pin $property}]]
  set register_mean [mean $arrivals]
  tree_line $report [format "%s: clk_router, %d register clock pins, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $corner [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $register_mean \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  set memory_arrivals [lmap pin $memory_pins {format %.3f [get_property $pin $property]}]
  tree_line $report [format "%s: memories clocked at %s ns, %.3f ns ahead of the mean" $corner \
    [join $memory_arrivals " and "] [expr {$register_mean - [tcl::mathfunc::max {*}$memory_arrivals]}]]
  set partition_arrivals [lmap pin $partition_pins {format %.3f [get_property $pin $property]}]
  set partition_mean [expr {[mean $partition_arrivals] + $inside}]
  tree_line $report [format "%s: partition clock pins at %s ns, flops inside at %.3f ns mean (view %.3f ns), %.3f ns from the top's mean" \
    $corner [join $partition_arrivals " "] $partition_mean $inside [expr {$partition_mean - $register_mean}]]
  set arrivals [lsort -real [lmap pin $fabric_pins {get_property $pin $property}]]
  tree_line $report [format "%s: clk_fabric, %d register clock pins, insertion %.3f to %.3f ns, skew %.3f ns" \
    $corner [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# Hold the memories' lead over the flops around them
source $::env(FLOW_COMMON)/bank_lead.tcl
set lead_misses [bank_lead_check $report]
if {$lead_misses > 0} {
  close $report
  write_db [file rootname $::env(STAGE_OUTPUT)]_lead_failed.odb
  utl::error FLW 141 "clock: the memories' lead is below its floor at $lead_misses corners"
}
report_clock_skew -scenes slow
report_clock_skew -scenes fast

# Report slack before repair
proc slack_lines {handle label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    tree_line $handle [format "%s: %s, setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
      $corner $label \
      [sta::format_time [sta::worst_slack_scene $scene max] 3] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3] \
      [sta::format_time [sta::worst_slack_scene $scene min] 3] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 3]]
  }
}
slack_lines $report "tree built"

# Repair setup, then hold, at both corners, and legalize what repair added
repair_tree_timing -skip_last_gasp
estimate_parasitics -placement
slack_lines $report "repaired and legalized"

# List the worst setup paths
# A path from a scan lockup latch launches on the falling edge and is a shift path, which the
# shift mode times at its own period.
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] 0 9] {
  tree_line $report [format "slow: %8.3f ns from %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
tree_line $report [format "all: %d instances, area %.0f um2 with macros" [llength [$block getInsts]] $area]
close $report

write_stage
