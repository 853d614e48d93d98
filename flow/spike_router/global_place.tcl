# Top-level global placement

set stage place
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
source [file join [file dirname [info script]] helpers.tcl]
set_top_wire_rc
advance_memory_clocks
set_dont_use $::env(DONT_USE_CELLS)

# Find the partitions, memories and port groups
set partitions [instances_of link_partition]
set memories [instances_of $memory_master]
set site [lindex [$block getRows] 0]
set row_height [microns [[$site getSite] getHeight]]
set core [$block getCoreArea]
set core_top [microns [$core yMax]]
set memory_halo 10.0
set memory_left [microns [[[lindex $memories 0] getBBox] xMin]]
set memory_right [microns [[[lindex $memories end] getBBox] xMax]]
set memory_bottom [microns [[[lindex $memories 0] getBBox] yMin]]
set spine_bottom [microns [[[lindex $partitions 0] getBBox] yMax]]

# Group the top's logic by the blocks of the data flow
# Synthesis names only registers and gates, so each unnamed cell joins the group that most of its
# grouped neighbours belong to, six steps out from the registers.
set patterns {
  local  {u_local_merge.* u_local_lookup.u_skid.*}
  lookup {u_local_lookup.*}
  config {u_ahb.* u_crossing.* u_config_bus.*}
  spine0 {u_spine0.*}
  spine1 {u_spine1.*}
  spine2 {u_spine2.*}
  spine3 {u_spine3.*}
}
array set group_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach {group globs} $patterns {
    foreach glob $globs {
      if {[string match $glob $name]} {
        set group_of($name) $group
        break
      }
    }
    if {[info exists group_of($name)]} {
      break
    }
  }
}
puts "place: [array size group_of] named cells in [expr {[llength $patterns] / 2}] groups"

set neighbours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [info exists group_of([$inst getName])]} {
    continue
  }
  set near {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && ![[$other_inst getMaster] isBlock]} {
        lappend near [$other_inst getName]
      }
    }
  }
  lappend neighbours [$inst getName] [lsort -unique $near]
}
for {set step 0} {$step < 6} {incr step} {
  set joined {}
  foreach {name near} $neighbours {
    if {[info exists group_of($name)]} {
      continue
    }
    array unset votes
    foreach other $near {
      if {[info exists group_of($other)]} {
        incr votes($group_of($other))
      }
    }
    set best ""
    set best_count 0
    set tied 0
    foreach {group count} [array get votes] {
      if {$count > $best_count} {
        set best $group
        set best_count $count
        set tied 0
      } elseif {$count == $best_count} {
        set tied 1
      }
    }
    if {$best ne "" && !$tied} {
      lappend joined $name $best
    }
  }
  foreach {name group} $joined {
    set group_of($name) $group
  }
  puts "place: step [expr {$step + 1}], [expr {[llength $joined] / 2}] unnamed cells joined a group"
}

# Sum each group's cell area
array set group_area {}
foreach {group globs} $patterns {
  set group_area($group) 0.0
}
foreach name [array names group_of] {
  set master [[$block findInst $name] getMaster]
  set group $group_of($name)
  set group_area($group) [expr {$group_area($group) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Draw the regions
# Each spine stage lies in eight rows above its partition's bus, credit and configuration pins.
# The local merge with its arrival registers, the local skid and the local output stage lie west
# of the memories under the local port pins, the lookup along the memories' pins, and the AHB
# slave, crossing and configuration bus east of the memories under the AHB pins. Each region
# holds its group at half the placement density or less.
set fill 0.5
set spine_top [expr {$spine_bottom + 9 * $row_height}]
set upper_bottom [expr {$spine_top + $row_height}]
set lookup_height [expr {max(60.0, $group_area(lookup) / $fill / ($memory_right - $memory_left))}]
set lookup_bottom [expr {$memory_bottom - $memory_halo - $lookup_height}]
set local_width [expr {$group_area(local) / $fill / ($core_top - $upper_bottom)}]
set config_width [expr {max(200.0, $group_area(config) / $fill / ($core_top - $upper_bottom))}]
set boxes [list \
  local [list [expr {$memory_left - $memory_halo - $local_width}] $upper_bottom [expr {$memory_left - $memory_halo}] $core_top] \
  lookup [list $memory_left $lookup_bottom $memory_right [expr {$memory_bottom - $memory_halo}]] \
  config [list [expr {$memory_right + $memory_halo}] $upper_bottom [expr {$memory_right + $memory_halo + $config_width}] $core_top]]
set index 0
foreach partition $partitions {
  set box [$partition getBBox]
  lappend boxes spine$index [list [expr {[microns [$box xMin]] + 5.0}] [expr {$spine_bottom + $row_height}] \
    [expr {[microns [$box xMax]] - 5.0}] $spine_top]
  incr index
}

# Centre the local port pins over the local region
# Placed at the region's east end, beside the memories, they drew the output stage away from the
# merge choice, and one choice output ran 470 um from a single-strength gate (1.35 ns at global
# route). The pins keep their order and pitch on Metal4 along the north edge.
set_pin_geometry
set local_pins [bus_ports local_*]
lassign [lindex $boxes 1] local_x0 - local_x1
set x [snap_down [expr {($local_x0 + $local_x1 - [llength $local_pins] * $pin_pitch) / 2}] $track_pitch]
north_pins $local_pins $x
puts [format "place: %d local port pins centred over the local region, from %.2f um" [llength $local_pins] $x]

set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports
set report [open $reports/3_1_regions.txt w]
puts $report "region\tx0\ty0\tx1\ty1\tcells\tcell_area\tfill"
foreach {group box} $boxes {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block region_$group]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set cluster [odb::dbGroup_create $region $group]
  set members {}
  foreach name [array names group_of] {
    if {$group_of($name) eq $group} {
      lappend members $name
      $cluster addInst [$block findInst $name]
    }
  }
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set line [format "%s\t%.2f\t%.2f\t%.2f\t%.2f\t%d\t%.0f\t%.3f" $group $x0 $y0 $x1 $y1 [llength $members] \
    $group_area($group) [expr {$group_area($group) / $area}]]
  puts $report $line
  puts "place: region $line"
}
close $report

# Lift the memory halos while the regions stand
# The global placer counts every placement blockage as fixed area inside each region, however far
# away, and then finds the regions full (GPL-0301). The halos return before legalization.
set halos {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend halos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

# Place by wire length, packed to 75%
# The spine has four times the room its cells need. Spread at 60% or 45%, the top's logic
# straddled the memories, whose span overflowed in a trial global route, while at 75% it routed
# without overflow. Routability-driven placement spreads the cells the same way, so congestion
# is judged by the trial route instead. The timing-driven placer's buffers join no region, so it
# pushed them out of the regions that they serve; with its buffers discarded
# (-keep_resize_below_overflow 0) it stopped with RSZ-2008, and with the top's own wire table it
# stopped so in its rebuffering too. Repair buffers the nets at the next stage.
set density 0.75
global_placement -density $density -pad_left 1 -pad_right 1
global_connect
estimate_parasitics -placement
puts "place: worst setup slack [format %.3f [sta::worst_slack -max]] ns after global placement"

# Check each group inside its region, then release the regions
# Repair and clock buffers join no region, so legalization after this stage would keep them out
# of the regions and away from the cells that they serve. The groups stay where global placement
# put them, and later stages move them only locally.
foreach cluster [$block getGroups] {
  set region [$cluster getRegion]
  set box [lindex [$region getBoundaries] 0]
  set outside 0
  set insts [$cluster getInsts]
  foreach inst $insts {
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      incr outside
    }
    $cluster removeInst $inst
  }
  puts "place: region [$cluster getName], [llength $insts] cells, $outside outside"
  odb::dbGroup_destroy $cluster
  odb::dbRegion_destroy $region
}
foreach box $halos {
  odb::dbBlockage_create $block {*}$box
}

write_stage
