# Scan chain stitching

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/edits.tcl
set db [ord::get_db]

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set chains $::env(SCAN_CHAINS)
set total [llength $flops]
puts "scan: $total scan flops into $chains chains"

# Cut the core into one strip a chain, west to east, with equal flop counts
set flops [lsort -integer -index 1 $flops]
set strips {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  lappend strips [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
}

# Order one half strip in bands of rows, alternating direction in each band
# The west half runs south and the east half back north, so that both ends of a chain lie near
# the scan ports on the north edge.
set band [expr {int($::env(SCAN_BAND) * $dbu)}]
proc band_order {members direction} {
  global band
  set keyed {}
  foreach member $members {
    set row [expr {[lindex $member 2] / $band}]
    if {$direction eq "south"} {
      set row [expr {-$row}]
    }
    set x [lindex $member 1]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x {*}$member]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap member $keyed {lindex $member 2}]
}

# End each chain on a flop that a reset clears, and never on a synchronizer's first stage
source $::env(FLOW_COMMON)/scan_end.tcl

# Stitch every chain and end it in a lockup latch
# The latch is open while the clock is low, so the next segment of the chain sees the last flop's
# data half a cycle late and clock skew between partitions cannot break its hold.
set clock_net [[$block findBTerm clk_router] getNet]
set latch_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
lassign $::env(TIEHI_CELL_AND_PORT) tie_cell tie_port
set tie_master [$db findMaster $tie_cell]
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports
set report [open $reports/scan_chains.rpt w]
puts $report "chain\tflops\tfirst\tlast\tlength_um"
set order_file [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lindex $strips $chain]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [band_order [lrange $strip 0 [expr {$half - 1}]] south] \
    [band_order [lrange $strip $half end] north]]
  set order [chain_end $order $::env(SCAN_NO_END)]

  # Join the scan input port to the first flop, and each flop's output to the next scan input
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set wire 0
  set last_point {}
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    set point [$inst getLocation]
    if {$last_point ne ""} {
      incr wire [expr {abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    }
    set last_point $point
    puts $order_file "$chain\t[$inst getName]"
  }

  # Replace the scan output's tie cell by the lockup latch
  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$output_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set last [lindex $order end]
  lassign [$last getLocation] x y
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
  [$latch findITerm D] connect $previous
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm Q] connect $output_net
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED

  # Tie the latch's reset high with a tie cell of its own
  set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
  set tie_net [odb::dbNet_create $block "scan_lockup_reset_$chain"]
  [$tie findITerm $tie_port] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED

  set length [llength $order]
  puts $report [format "%d\t%d\t%s\t%s\t%.0f" $chain $length [[lindex $order 0] getName] [$last getName] \
    [expr {double($wire) / $dbu}]]
  puts [format "scan: chain %d, %d flops and a lockup latch, %.0f um between flops" $chain $length \
    [expr {double($wire) / $dbu}]]
}
close $report
close $order_file

# Check every scan input is driven and every chain holds its share
check_scan_inputs
puts "scan: every scan input driven, chains of [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}] flops"

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
puts "scan: wrote $::env(STAGE_OUTPUT)"
