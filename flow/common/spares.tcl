# Spare cell groups

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
set db [ord::get_db]
set prefix spare_
set group_masters {sg13g2_inv_2 sg13g2_inv_4 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21o_2 sg13g2_a21oi_2
  sg13g2_o21ai_1 sg13g2_mux2_2 sg13g2_xor2_1 sg13g2_buf_4 sg13g2_dfrbp_1}
set flop_master sg13g2_dfrbp_1
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
set tie_master [$db findMaster $tie_cell]
set tie_fanout 8

# Name each area's box in microns
# The core serves the partition. The top's regions come from its global placement, which
# released them after placing each group of logic inside its own.
proc area_box {name} {
  global block dbu
  if {$name eq "core"} {
    set core [$block getCoreArea]
    return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
  }
  set regions [open [file dirname $::env(STAGE_OUTPUT)]/reports/3_1_regions.txt]
  foreach line [split [read $regions] \n] {
    if {[lindex $line 0] eq $name} {
      close $regions
      return [lrange $line 1 4]
    }
  }
  close $regions
  utl::error FLW 90 "spares: no region $name"
}

# Collect the logic cells inside a box, with their centres
proc logic_points {box} {
  global block dbu prefix
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match $prefix* [$inst getName]]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend points [list $x $y $inst]
    }
  }
  return $points
}

# Spread the group centres over the logic by k-means
# Centres start at equal steps through the cells in x order and move to the mean of their
# nearest cells, so the groups follow the logic's density.
proc group_centres {points count} {
  set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]
  set total [llength $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lrange [lindex $points [expr {int(($index + 0.5) * $total / $count)}]] 0 1]
  }
  for {set round 0} {$round < 30} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $best] sx sy sn
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$sn + 1}]]
    }
    set moved {}
    foreach sum $sums centre $centres {
      lassign $sum sx sy sn
      lappend moved [expr {$sn ? [list [expr {$sx / $sn}] [expr {$sy / $sn}]] : $centre}]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }

  # Move each centre onto its nearest logic cell, off any memory between two clusters
  return [lmap centre $centres {
    lassign $centre cx cy
    set best {}
    set best_distance -1
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best [lrange $point 0 1]
        set best_distance $distance
      }
    }
    set best
  }]
}

# Trace a register's clock pin back through buffers and clock gates to its port's net
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return NULL
}

# Find the clock of the register nearest a centre
proc nearest_clock {points centre} {
  lassign $centre cx cy
  set best NULL
  set best_distance -1
  foreach point $points {
    lassign $point x y inst
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $clock
      set best_distance $distance
    }
  }
  if {$best eq "NULL" || [set root [clock_root $best]] eq "NULL"} {
    utl::error FLW 91 "spares: no register clock traced to a port near [lmap value $centre {expr {$value / $::dbu}}]"
  }
  return $root
}

# Lay one group out in two rows from its centre
# The cells go side by side on the row nearest the centre and the one above it, and detailed
# placement later moves them to free sites nearby.
proc place_group {insts centre} {
  global block
  lassign $centre cx cy
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $cx && [$box xMax] >= $cx} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set nearest 0
  for {set index 1} {$index < [llength $rows]} {incr index} {
    if {abs([lindex $rows $index 0] - $cy) < abs([lindex $rows $nearest 0] - $cy)} {
      set nearest $index
    }
  }
  set pair [lmap entry [lrange $rows [expr {min($nearest, [llength $rows] - 2)}] end] {lindex $entry 1}]
  set widths {0 0}
  set members {{} {}}
  foreach inst $insts {
    set side [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset members $side [concat [lindex $members $side] [list $inst]]
    lset widths $side [expr {[lindex $widths $side] + [[$inst getMaster] getWidth]}]
  }
  foreach side {0 1} {
    set row [lindex $pair $side]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {$cx - [lindex $widths $side] / 2}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    foreach inst [lindex $members $side] {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
  }
}

# Build the groups of every area
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports
set report [open $reports/spares.txt w]
puts $report "group\tarea\tx_um\ty_um\treach_um\tclock\tcells"
set group 0
set total 0
set gates {}
set flop_short [string map {sg13g2_ {}} $flop_master]
foreach {area count} $::env(SPARE_AREAS) {
  set points [logic_points [area_box $area]]
  set centres [group_centres $points $count]

  # Measure each group's reach, to the farthest logic cell that lies nearest to it
  set reach [lrepeat $count 0]
  foreach point $points {
    lassign $point x y
    set distances [lmap centre $centres {expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}}]
    set nearest [lindex [lsort -integer -indices $distances] 0]
    lset reach $nearest [expr {max([lindex $reach $nearest], [lindex $distances $nearest])}]
  }
  foreach centre $centres group_reach $reach {
    set name [format "%sg%02d" $prefix $group]
    set clock_net [nearest_clock $points $centre]

    # Create the group's cells
    set insts {}
    set inputs {}
    foreach master_name $group_masters {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_[string map {sg13g2_ {}} $master_name]]
      lappend insts $inst
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$master_name eq $flop_master && [$mterm getName] eq "CLK"} {
          [$inst findITerm CLK] connect $clock_net
        } else {
          lappend inputs [$inst findITerm [$mterm getName]]
        }
      }
    }

    # Tie every input low, at most eight loads a tie cell
    set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
    for {set tie_index 0} {$tie_index < $ties} {incr tie_index} {
      set tie [odb::dbInst_create $block $tie_master ${name}_tie$tie_index]
      set net [odb::dbNet_create $block ${name}_low$tie_index]
      [$tie findITerm $tie_port] connect $net
      foreach iterm [lrange $inputs [expr {$tie_index * $tie_fanout}] [expr {($tie_index + 1) * $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend insts $tie
    }
    place_group $insts $centre
    lappend gates {*}[lsearch -all -inline -not -glob [lmap inst $insts {$inst getName}] *_$flop_short]
    lassign $centre cx cy
    set line [format "%s\t%s\t%.1f\t%.1f\t%.0f\t%s\t%d" $name $area [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] \
      [expr {double($group_reach) / $dbu}] [$clock_net getName] [llength $insts]]
    puts $report $line
    puts "spares: $line"
    incr group
    incr total [llength $insts]
  }
}
close $report

# Join the spares to the grid, then keep the gates and ties from repair
# A dont_touch cell takes no new connection, so its supplies are joined first.
global_connect
foreach name $gates {
  [$block findInst $name] setDoNotTouch 1
}
puts "spares: $group groups, $total cells, [llength $gates] of them dont_touch"

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
puts "spares: wrote $::env(STAGE_OUTPUT)"
