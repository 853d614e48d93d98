# Top-level floorplan

set stage floorplan
set stage_input $::env(SYNTH_NETLIST)
source $::env(FLOW_COMMON)/open.tcl
source [file join [file dirname [info script]] helpers.tcl]
set tech [[ord::get_db] getTech]

# Remove the buffers that ABC left and give every tie load its own tie cell
prepare_netlist

# Take the outline fixed at RTL freeze, a 6:1 strip
# The height is the partition (780 um), the spine of memories and bus band (191.34 + 170 um)
# and two rows under the partitions, rounded up to 1,170 um; the width is six times that.
set die_height 1170.0
set die_width [expr {6 * $die_height}]

# Set the core on the row grid
set site [[[ord::get_db] findLib sg13g2_stdcell] findSite $::env(PLACE_SITE)]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_margin_y [expr {2 * $row_height}]
set core_margin_x [snap_up $core_margin_y $site_width]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [snap_down [expr {$die_width - $core_margin_x}] $site_width]
set core_top [snap_down [expr {$die_height - $core_margin_y}] $row_height $core_bottom]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(MAKE_TRACKS)

figure die_width $die_width
figure die_height $die_height
figure core_left $core_left
figure core_bottom $core_bottom
figure core_right $core_right
figure core_top $core_top

# Find the partitions and memories
set partitions [instances_of link_partition]
set memories [instances_of $memory_master]
if {[llength $partitions] != 4 || [llength $memories] != 2} {
  utl::error FLW 1 "expected four partitions and two memories, found [llength $partitions] and [llength $memories]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set memory_cell [[lindex $memories 0] getMaster]
set memory_width [microns [$memory_cell getWidth]]
set memory_height [microns [$memory_cell getHeight]]
figure partition_width $partition_width
figure partition_height $partition_height
figure memory_width $memory_width
figure memory_height $memory_height

# Face the memory pins south
set memory_pin_low 0
set memory_pin_high 0
foreach mterm [$memory_cell getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box yMin] == 0} {
    incr memory_pin_low
  } elseif {[$box yMax] == [$memory_cell getHeight]} {
    incr memory_pin_high
  }
}
if {$memory_pin_low > $memory_pin_high} {
  set memory_orient R0
} else {
  set memory_orient MX
}
puts "floorplan: memory signal pins on the bottom edge $memory_pin_low, top edge $memory_pin_high, so $memory_orient"

# Place the memories at the centre of the north edge
# The spine holds the memories and 170 um of bus tracks beneath them. Every east-west wire
# across the memories' span runs in that band or on Metal5 over them. With a band of 100 um
# the global route after the clock tree overflowed by 1,128 gcell edges along the whole span,
# with 140 um by 79 and with 170 um by 2, each after ten rounds.
set memory_halo 10.0
set bus_space 170.0
set memory_gap [expr {2 * $memory_halo}]
set memory_row_width [expr {2 * $memory_width + $memory_gap}]
set memory_left [snap_down [expr {($die_width - $memory_row_width) / 2}] $site_width]
set memory_bottom [expr {$core_top - $memory_height}]
set memory_x [list $memory_left [expr {$memory_left + $memory_width + $memory_gap}]]
foreach inst $memories x $memory_x {
  $inst setOrient $memory_orient
  $inst setLocation [dbu $x] [dbu $memory_bottom]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.2f, %.2f) %s" [$inst getName] $x $memory_bottom $memory_orient]
}
set memory_right [expr {[lindex $memory_x 1] + $memory_width}]

# Place the partitions in a row along the south edge, u_link0 at the west
set channel 20.0
set partition_pitch [snap_up [expr {$partition_width + $channel}] $site_width]
set channel [expr {$partition_pitch - $partition_width}]
set partition_row_width [expr {4 * $partition_width + 3 * $channel}]
set partition_left [snap_down [expr {($die_width - $partition_row_width) / 2}] $site_width]
set spine_bottom [expr {$memory_bottom - $bus_space}]
set partition_bottom [snap_down [expr {$spine_bottom - $partition_height}] $row_height $core_bottom]
set spine_bottom [expr {$partition_bottom + $partition_height}]
set index 0
foreach inst $partitions {
  set x [expr {$partition_left + $index * $partition_pitch}]
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $partition_bottom]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.2f, %.2f) R0" [$inst getName] $x $partition_bottom]
  incr index
}
set partition_right [expr {$partition_left + $partition_row_width}]

figure channel_width $channel
figure partition_pitch $partition_pitch
figure west_margin $partition_left
figure east_margin [expr {$die_width - $partition_right}]
figure south_gap $partition_bottom
figure spine_height [expr {$die_height - $spine_bottom}]
figure bus_space_below_memories [expr {$memory_bottom - $spine_bottom}]
figure memory_left $memory_left
figure memory_right $memory_right
if {$partition_left < $core_left} {
  utl::error FLW 2 "four partitions of $partition_width um need [format %.2f $partition_row_width] um, more than the outline holds"
}
if {$partition_bottom - $core_bottom < 2 * $row_height} {
  utl::error FLW 6 "the south gap of [format %.2f $partition_bottom] um holds no row for the port buffers"
}
if {$channel > 30.0} {
  utl::error FLW 3 "channel of $channel um is wider than 30 um"
}

# Cut the rows around the partitions
# The halo is one row at north and south, so that the port buffers fit under the partitions.
# Half a channel at each side leaves no row between two partitions, and the short rows left
# beside and at the corners of the end partitions are removed too, since nothing there needs a cell.
set partition_halo_x [expr {$channel / 2}]
cut_rows -halo_width_x $partition_halo_x -halo_width_y $row_height
set band_low [dbu [expr {$partition_bottom - $row_height}]]
set band_high [dbu [expr {$spine_bottom + $row_height}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set beside [expr {[$box yMin] >= [dbu $partition_bottom] && [$box yMax] <= [dbu $spine_bottom]}]
  set outside [expr {[$box xMax] <= [dbu $partition_left] || [$box xMin] >= [dbu $partition_right]}]
  if {[$box yMax] > $band_low && [$box yMin] < $band_high && ($beside || $outside)} {
    odb::dbRow_destroy $row
  }
}

# Keep cells out of the memory halo
foreach x $memory_x {
  create_blockage -region [list [expr {$x - $memory_halo}] [expr {$memory_bottom - $memory_halo}] \
    [expr {$x + $memory_width + $memory_halo}] $core_top]
}

# Set the block pins
set_pin_geometry

# Place scan inputs 0 to 7 at the west end, where the chains enter the top's segments
set fabric_scan_pins {scan_in[8] scan_out[8]}
set scan_pins [lsearch -all -inline -not -exact [bus_ports scan_in*] {scan_in[8]}]
set x [snap_up [expr {$core_left + $pin_pitch}] $track_pitch]
set scan_end [north_pins $scan_pins $x]

# Place the local port, ending beside the memories
set local_pins [bus_ports local_*]
set router_pins {clk_router rst_router_n test_mode scan_en}
set width [expr {([llength $local_pins] + [llength $router_pins] + 2) * $pin_pitch}]
set x [snap_down [expr {$memory_left - $memory_halo - $width}] $track_pitch]
set local_start $x
set x [north_pins $local_pins $x]

# Place the router clock, reset and test controls beside the memories
set x [expr {$x + $pin_pitch}]
north_pins $router_pins $x

# Place the fabric clock, reset and scan chain 8, then AHB, east of the memories
set x [snap_up [expr {$memory_right + $memory_halo + $pin_pitch}] $track_pitch]
set x [north_pins [concat clk_fabric rst_fabric_n $fabric_scan_pins] $x]
set x [expr {$x + $pin_pitch}]
set ahb_end [north_pins [bus_ports ahb_*] $x]
if {$scan_end >= $local_start || $ahb_end >= $core_right} {
  utl::error FLW 4 "north pins overlap"
}

# Place scan outputs 0 to 7 over the last partition's own scan outputs, where the chains end
set last_partition [lindex $partitions end]
set origin_x [microns [lindex [$last_partition getOrigin] 0]]
foreach name [lsearch -all -inline -not -exact [bus_ports scan_out*] {scan_out[8]}] {
  set box [[[$last_partition getMaster] findMTerm $name] getBBox]
  set center [expr {$origin_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  if {$center < $ahb_end} {
    utl::error FLW 7 "$name would overlap the AHB pins"
  }
  place_pin -pin_name $name -layer [$pin_layer getName] -location [list $center [expr {$die_height - $pin_depth / 2}]] \
    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
}

# Place the link pins under each partition's own link pins
set index 0
foreach inst $partitions {
  set origin_x [microns [lindex [$inst getOrigin] 0]]
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    if {![string match link_* $name]} {
      continue
    }
    set geometry [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$geometry getTechLayer] getName]
    set width [microns [expr {[$geometry xMax] - [$geometry xMin]}]]
    set center [expr {$origin_x + [microns [expr {([$geometry xMin] + [$geometry xMax]) / 2}]]}]
    set port [string map [list link_ link${index}_] $name]
    place_pin -pin_name $port -layer $layer -location [list $center [expr {$pin_depth / 2}]] \
      -pin_size [list $width $pin_depth] -force_to_die_boundary
  }
  incr index
}

# Check that every signal port is placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "floorplan: port [$bterm getName] is not placed"
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error FLW 5 "$unplaced ports are not placed"
}

# Report the utilization, every flop at its scan twin's area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_df(.*)$} [$master getName] -> suffix]} {
    set master [[ord::get_db] findMaster sg13g2_sdf$suffix]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set spine_area [expr {($core_right - $core_left) * ($core_top - $spine_bottom - $row_height)}]
figure core_area $core_area um2
figure cell_area $cell_area um2
figure macro_area $macro_area um2
figure utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}] %
figure spine_cell_utilization [expr {100.0 * $cell_area / ($spine_area - 2 * $memory_width * $memory_height)}] %

write_stage
