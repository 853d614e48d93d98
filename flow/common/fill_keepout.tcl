# Fill keep-out

set clock_tree_built 1
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
read_spef [file dirname $stage_input]/final_slow.spef
set tech [[ord::get_db] getTech]
set design [$block getName]

# Derive the distance of each routing layer from its pitch
set distances {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set pitch [expr {max([$layer getPitchX], [$layer getPitchY])}]
    dict set distances [$layer getName] [expr {$::env(FILL_SIGNAL_PITCHES) * $pitch / double($dbu)}]
  }
}
puts "fill keep-out: [join [lmap {name distance} $distances {format "%s %.2f um" $name $distance}] {, }]"

# Metal rectangles of a via placed at a point
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# Rectangles of a net's wires, each segment grown by half its width
# A path starts at the first point after PATH, JUNCTION, SHORT or VWIRE, and a via adds its metal
# and moves the path to the layer that the decoder then names. Patches (RECT) are left out, since the Tcl interface cannot
# return their offsets, and each lies within a wire width of a point whose segments are kept.
proc wire_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
      set previous ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set half [expr {[$layer getWidth] / 2}]
        lassign $previous x1 y1
        lassign $point x2 y2
        lappend boxes [list [$layer getName] [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
          [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
      }
      set previous $point
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA] && $previous ne ""} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lappend boxes {*}[via_boxes $via {*}$previous]
    }
  }
  return $boxes
}

# Keep-out lines in um
set lines {}
proc add_box {box distance} {
  global lines dbu
  lassign $box layer x1 y1 x2 y2
  lappend lines [format "%s %.3f %.3f %.3f %.3f %.3f" $layer $distance [expr {double($x1) / $dbu}] \
    [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}

# Collect the nets of the setup paths at the slow corner that have less slack than fill can take
# With fill at the rule's spacing and tied to ground, an endpoint lost up to 0.45 ns, so every path
# under the limit keeps fill away, not only the worst path to each endpoint, since fill can make
# another one the worst.
set kept_nets {}
set paths [lrange [find_timing_paths -path_delay max -sort_by_slack -group_path_count $::env(FILL_WORST_PATHS) \
  -endpoint_path_count $::env(FILL_PATHS_PER_ENDPOINT) -unique_paths_to_endpoint \
  -slack_max $::env(FILL_SLACK_LIMIT)] 0 [expr {$::env(FILL_WORST_PATHS) - 1}]]
set worst ""
foreach path $paths {
  if {$worst eq ""} {
    set worst [get_property $path slack]
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set kept_nets [$net getName] $net
      }
    }
  }
}
puts [format "fill keep-out: %d nets on the %d setup paths under %.2f ns at slow, worst slack %.3f ns" \
  [dict size $kept_nets] [llength $paths] $::env(FILL_SLACK_LIMIT) $worst]

# Collect the clock nets
# Fill beside a long branch of the tree delays its registers against the rest, which shifts setup
# slack as much as fill on the data path does. Clock wires keep fill away on their own layer only,
# since the layers next to them would then fall under the kit's minimum density.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && ![dict exists $kept_nets [$net getName]]} {
    dict set clock_nets [$net getName] $net
  }
}
puts "fill keep-out: [dict size $clock_nets] clock nets"

# Collect the nets of the bus ports
if {[info exists ::env(FILL_BUS_PORTS)]} {
  set count 0
  foreach bterm [$block getBTerms] {
    foreach pattern $::env(FILL_BUS_PORTS) {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        dict set kept_nets [[$bterm getNet] getName] [$bterm getNet]
        incr count
        break
      }
    }
  }
  puts "fill keep-out: $count nets of the ports $::env(FILL_BUS_PORTS)"
}

# Write the clock nets' wires, then the kept nets' wires on their own layer and the routing layers
# next to it
# Fill over or under a wire adds more capacitance than fill beside it.
foreach {name net} $clock_nets {
  foreach box [wire_boxes $net] {
    add_box $box [dict get $distances [lindex $box 0]]
  }
}
set routing_layers [lmap layer [$tech getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
foreach {name net} $kept_nets {
  foreach box [wire_boxes $net] {
    set index [lsearch -exact $routing_layers [lindex $box 0]]
    foreach neighbour [lrange $routing_layers [expr {max(0, $index - 1)}] [expr {$index + 1}]] {
      add_box [lreplace $box 0 0 $neighbour] [dict get $distances [lindex $box 0]]
    }
  }
}

# Add every signal wire of the bus band
# The band spans the spine regions and reaches down to the top of the partitions below them,
# because the buses rise from the partitions' north pins into the spine.
if {[info exists ::env(FILL_BUS_REGIONS)]} {
  set band ""
  set regions [open $::env(FILL_BUS_REGIONS)]
  while {[gets $regions line] >= 0} {
    lassign [split $line "\t"] region x0 y0 x1 y1
    if {[string match $::env(FILL_BUS_REGION_NAMES) $region]} {
      set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      set band [expr {$band eq "" ? $box : [list [expr {min([lindex $band 0], [lindex $box 0])}] \
        [expr {min([lindex $band 1], [lindex $box 1])}] [expr {max([lindex $band 2], [lindex $box 2])}] \
        [expr {max([lindex $band 3], [lindex $box 3])}]]}]
    }
  }
  close $regions
  if {$band eq ""} {
    puts "fill keep-out: FAIL, no region $::env(FILL_BUS_REGION_NAMES) in $::env(FILL_BUS_REGIONS)"
    exit 1
  }
  foreach inst [$block getInsts] {
    set outline [$inst getBBox]
    if {[[$inst getMaster] getName] eq $::env(FILL_BUS_MASTER) && [$outline yMax] <= [lindex $band 1]} {
      lset band 1 [expr {min([lindex $band 1], [$outline yMax])}]
    }
  }
  lassign $band band_x0 band_y0 band_x1 band_y1
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $kept_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach box [wire_boxes $net] {
      lassign $box layer x1 y1 x2 y2
      if {$x2 > $band_x0 && $x1 < $band_x1 && $y2 > $band_y0 && $y1 < $band_y1} {
        add_box $box [dict get $distances $layer]
        incr count
      }
    }
  }
  puts [format "fill keep-out: %d wires in the bus band %.2f %.2f %.2f %.2f" $count \
    [expr {double($band_x0) / $dbu}] [expr {double($band_y0) / $dbu}] [expr {double($band_x1) / $dbu}] \
    [expr {double($band_y1) / $dbu}]]
}

# Add the next level's wires over this block
# The top runs TopMetal1 and TopMetal2 straps across the partitions, so their fill keeps the
# rule's spacing from them (distance 0), and 5 um from TopMetal2 wider than 5 um (TM2.bR).
if {[info exists ::env(FILL_PARENT_ODB)] && $::env(FILL_PARENT_ODB) ne ""} {
  set parent_db [odb::dbDatabase_create]
  odb::read_db $parent_db $::env(FILL_PARENT_ODB)
  set parent [[$parent_db getChip] getBlock]
  set parent_dbu [$parent getDbUnitsPerMicron]
  set shapes {}
  foreach net [$parent getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
            set boxes [via_boxes $via {*}[$sbox getViaXY]]
          } else {
            set boxes [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
          }
          foreach box $boxes {
            if {[lindex $box 0] in $::env(FILL_PARENT_LAYERS)} {
              lappend shapes $box
            }
          }
        }
      }
    } else {
      foreach box [wire_boxes $net] {
        if {[lindex $box 0] in $::env(FILL_PARENT_LAYERS)} {
          lappend shapes $box
        }
      }
    }
  }
  set scale [expr {double($dbu) / $parent_dbu}]
  set count 0
  set instances 0
  foreach inst [$parent getInsts] {
    if {[[$inst getMaster] getName] ne $design} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      puts "fill keep-out: FAIL, [$inst getName] is placed [$inst getOrient], and only R0 is read"
      exit 1
    }
    incr instances
    lassign [$inst getOrigin] origin_x origin_y
    set outline [$inst getBBox]
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      if {$x2 <= [$outline xMin] || $x1 >= [$outline xMax] || $y2 <= [$outline yMin] || $y1 >= [$outline yMax]} {
        continue
      }
      set distance [expr {$layer eq "TopMetal2" && min($x2 - $x1, $y2 - $y1) > 5.0 * $parent_dbu ? 5.0 : 0.0}]
      add_box [list $layer [expr {round(($x1 - $origin_x) * $scale)}] [expr {round(($y1 - $origin_y) * $scale)}] \
        [expr {round(($x2 - $origin_x) * $scale)}] [expr {round(($y2 - $origin_y) * $scale)}]] $distance
      incr count
    }
  }
  if {$instances == 0} {
    puts "fill keep-out: FAIL, $::env(FILL_PARENT_ODB) holds no instance of $design"
    exit 1
  }
  puts "fill keep-out: $count wires of $::env(FILL_PARENT_LAYERS) over $instances instances in $::env(FILL_PARENT_ODB)"
}

# Write the rectangles in a fixed order
set lines [lsort -unique $lines]
set output [open $::env(STAGE_OUTPUT).partial w]
puts $output [join $lines "\n"]
close $output
file rename -force $::env(STAGE_OUTPUT).partial $::env(STAGE_OUTPUT)
puts "fill keep-out: wrote [llength $lines] rectangles to $::env(STAGE_OUTPUT)"
