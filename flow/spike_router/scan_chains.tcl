# Top-level scan chain stitching

set stage scan
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
source [file join [file dirname [info script]] helpers.tcl]
source $::env(FLOW_COMMON)/scan_end.tcl
set db [ord::get_db]

# Trace a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Collect the scan flops of each clock with their centres
set router_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set member [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch [clock_port [$inst findITerm CLK]] {
    clk_router { lappend router_flops $member }
    clk_fabric { lappend fabric_flops $member }
    default { utl::error FLW 60 "scan flop [$inst getName] has no clock port" }
  }
}
puts "scan: [llength $router_flops] router flops in chains 0 to 7, [llength $fabric_flops] fabric flops in chain 8"

# Order a segment east along its north half and back west along its south half
# Every segment then starts and ends at its west side, nearest the scan inputs and u_link0.
proc loop_order {members} {
  set heights [lsort -integer [lmap member $members {lindex $member 2}]]
  set middle [expr {([lindex $heights 0] + [lindex $heights end]) / 2}]
  set north {}
  set south {}
  foreach member $members {
    if {[lindex $member 2] >= $middle} {
      lappend north $member
    } else {
      lappend south $member
    }
  }
  set order [concat [lsort -integer -index 1 $north] [lsort -integer -decreasing -index 1 $south]]
  return [lmap member $order {lindex $member 0}]
}

# Find the net on a pin, or make one
proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $::block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Join the scan input of every flop to the output of the one before
proc stitch {order source} {
  foreach inst $order {
    [$inst findITerm SCD] connect $source
    set source [pin_net [$inst findITerm Q]]
  }
  return $source
}

# Split the router flops west to east into eight segments of equal length
set router_flops [lsort -integer -index 1 $router_flops]
set total [llength $router_flops]
set first 0
set segments {}
for {set chain 0} {$chain < 8} {incr chain} {
  set length [expr {$total / 8 + ($chain < $total % 8 ? 1 : 0)}]
  lappend segments [chain_end [loop_order [lrange $router_flops $first [expr {$first + $length - 1}]]] *first_stage*]
  incr first $length
}

# Stitch chains 0 to 7 between the scan inputs and u_link0, each through a lockup latch
# The latch is open while the clock is low, so u_link0 sees the segment's last bit half a
# cycle late, and skew between the top's tree and the partition's cannot break its hold.
# The latch stands beside u_link0's scan input, so that the long wire from the segment runs
# ahead of it, where the path has a whole cycle. Placed at the segment's end, a latch drove
# that wire itself in the half cycle and missed setup by 0.53 ns after the clock tree.
set first_partition [lindex [instances_of link_partition] 0]
set clock_net [[$block findBTerm clk_router] getNet]
set latch_master [$db findMaster sg13g2_dllrq_1]
lassign $::env(TIEHI_CELL_AND_PORT) tie_cell tie_port
set tie_master [$db findMaster $tie_cell]
set report_dir [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $report_dir
set report [open $report_dir/scan_chains.rpt w]
puts $report "chain\tclock\ttop_flops\tfirst\tlast"
set chain 0
foreach order $segments {
  set partition_input [$first_partition findITerm "scan_in\[$chain\]"]
  set source [$partition_input getNet]
  $partition_input disconnect
  set last_q [stitch $order $source]

  set last [lindex $order end]
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
  set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
  set pin_box [$partition_input getBBox]
  set partition_top [[$first_partition getBBox] yMax]
  foreach inst [list $latch $tie] {
    $inst setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {$partition_top + [dbu 2]}]
    $inst setPlacementStatus PLACED
  }
  set tie_net [odb::dbNet_create $block "scan_lockup_high_$chain"]
  [$tie findITerm $tie_port] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $last_q
  [$latch findITerm GATE_N] connect $clock_net
  set latch_net [odb::dbNet_create $block "scan_segment_$chain"]
  [$latch findITerm Q] connect $latch_net
  $partition_input connect $latch_net
  puts $report "$chain\tclk_router\t[llength $order]\t[[lindex $order 0] getName]\t[$last getName]"
  incr chain
}

# Stitch chain 8 from scan_in[8] to scan_out[8], replacing the tie that held the output low
# The fabric flops have no reset pin, because the AHB slave resets at clock edges, so the chain
# ends on the slave's count of reset cycles, which holds ones after any reset of two cycles.
set order [loop_order $fabric_flops]
set ends [lsearch -all [lmap inst $order {string match {u_ahb.reset_age*} [$inst getName]}] 1]
if {[llength $ends] == 0} {
  error "scan: no flop of the AHB slave's reset count in chain 8"
}
set moved [lindex $order [lindex $ends end]]
set order [concat [lreplace $order [lindex $ends end] [lindex $ends end]] [list $moved]]
set input [$block findBTerm "scan_in\[8\]"]
set source [$input getNet]
if {$source eq "NULL"} {
  set source [odb::dbNet_create $block "scan_in_8"]
  $input connect $source
}
set last_q [stitch $order $source]
set output [$block findBTerm "scan_out\[8\]"]
set held [$output getNet]
foreach iterm [$held getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
$output disconnect
$output connect $last_q
if {[llength [$held getITerms]] == 0 && [llength [$held getBTerms]] == 0} {
  odb::dbNet_destroy $held
}
puts $report "8\tclk_fabric\t[llength $order]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
close $report

# Check that every scan input is driven
check_scan_inputs
puts "scan: nine chains stitched, see $report_dir/scan_chains.rpt"

write_stage
