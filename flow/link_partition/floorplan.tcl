# Partition floorplan

set stage_input $::env(SYNTH_NETLIST)
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/edits.tcl

# Remove the buffers that ABC left and give every tie load its own tie cell
prepare_netlist

# Sum the starting area, every flop at its scan twin's area
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^sg13g2_df(.*)$} $name -> suffix]} {
    set twin [$db findMaster sg13g2_sdf$suffix]
    if {$twin eq "NULL"} {
      error "floorplan: flop $name has no scan twin"
    }
    set master $twin
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {$name eq $::env(BANK_MASTER)} {
      lappend banks $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d instances, %d flops, standard cells %.0f um2 with scan flops, macros %.0f um2" \
  [llength [$block getInsts]] $flops $cell_area $macro_area]

# Size the core to the outline frozen at RTL freeze
# The outline was sized from the starting utilization; a later netlist keeps it, and the check
# after placement holds the utilization within a point of that setting.
set site_width 0.48
set row_height 3.78
set margin_x 5.28
set margin_y [expr {2 * $row_height}]
set height $::env(PARTITION_HEIGHT)
set width $::env(PARTITION_WIDTH)
set rows [expr {int(($height - 2 * $margin_y) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$width - 2 * $margin_x}]
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set core_box [$block getCoreArea]
set core [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {
  expr {double($value) / $dbu}
}]
set core_width [expr {[lindex $core 2] - [lindex $core 0]}]
set core_height [expr {[lindex $core 3] - [lindex $core 1]}]
puts [format "floorplan: outline %.2f x %.2f um, core %.2f x %.2f um, starting utilization %.1f%%" \
  $width $height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Hold the outline to the one frozen at RTL freeze, which the locked limits give
set limits [open $::env(OUTLINE_LIMITS)]
set limits_text [read $limits]
close $limits
if {![regexp {figure = "die_area_um2"\s*\nmin = ([0-9.]+)\s*\nmax = ([0-9.]+)} $limits_text -> area_min area_max]} {
  error "floorplan: no die_area_um2 goal in $::env(OUTLINE_LIMITS)"
}
set die_area [expr {$width * $height}]
if {$die_area < $area_min || $die_area > $area_max} {
  error [format "floorplan: outline %.2f x %.2f um is %.1f um2, outside the frozen %s to %s um2" \
    $width $height $die_area $area_min $area_max]
}
puts [format "floorplan: outline within the frozen die area, %.1f um2" $die_area]

# Stack the banks at the south-west corner, pins facing the lookup channel
if {[llength $banks] != 2} {
  error "floorplan: expected two $::env(BANK_MASTER) instances, found [llength $banks]"
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set channel_rows [expr {int(ceil(($bank_height + $::env(LOOKUP_CHANNEL)) / $row_height))}]
set bank_y [list [lindex $core 1] [expr {[lindex $core 1] + $channel_rows * $row_height}]]
foreach inst $banks y $bank_y orientation $::env(BANK_ORIENTATIONS) {
  place_macro -macro_name [$inst getName] -location [list [lindex $core 0] $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: bank %s %s at (%.2f %.2f) to (%.2f %.2f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set channel [expr {[lindex $bank_y 1] - [lindex $bank_y 0] - $bank_height}]
puts [format "floorplan: lookup channel %.2f um" $channel]

# Keep cells off the banks' edges
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Set routing layers for the partition
source $::env(FASTROUTE_TCL)

# Place the pins on the sides that the settings give them
# Bus inputs sit above the merge slots they feed, bus outputs and credits above the launch
# stage at the mouth of the lookup channel, and the link port on the south edge east of the stack.
set east [expr {double([[[lindex $banks 0] getBBox] xMax]) / $dbu + $::env(MACRO_HALO)}]
set spans [dict create \
  config [list 10 [expr {0.30 * $east}]] \
  control [list [expr {0.30 * $east}] [expr {0.42 * $east}]] \
  slot0 [list [expr {0.42 * $east}] [expr {0.71 * $east}]] \
  slot1 [list [expr {0.71 * $east}] [expr {$east - 20}]] \
  launch [list [expr {$east - 20}] [expr {$east + 160}]] \
  slot2 [list [expr {$east + 160}] [expr {($east + 160 + $width - 10) / 2}]] \
  slot3 [list [expr {($east + 160 + $width - 10) / 2}] [expr {$width - 10}]] \
  receive [list [expr {$east + 20}] [expr {$east + 170}]] \
  transmit [list [expr {$east + 190}] [expr {$east + 340}]]]
proc pin_side {pin} {
  foreach {side patterns} [list top $::env(NORTH_PINS) bottom $::env(SOUTH_PINS)] {
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        return $side
      }
    }
  }
  error "floorplan: pin $pin has no side in the settings"
}
proc pin_group {span pins} {
  global spans
  set side [lsort -unique [lmap pin $pins {pin_side $pin}]]
  if {[llength $side] != 1} {
    error "floorplan: the $span pins are set on more than one side"
  }
  lassign [dict get $spans $span] from to
  set_io_pin_constraint -region [format "%s:%.2f-%.2f" $side $from $to] -group -order -pin_names $pins
}
proc bus_pins {name first last} {
  set pins {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}
pin_group config [concat cfg_req cfg_write [bus_pins cfg_addr 0 11] [bus_pins cfg_wdata 0 31] \
  cfg_ack [bus_pins cfg_rdata 0 31]]
pin_group control [concat rst_router_n test_mode scan_en [bus_pins partition_index 0 1] \
  [bus_pins port_enable 0 4] [bus_pins scan_in 0 7] [bus_pins scan_out 0 7]]
foreach slot {0 1 2 3} {
  pin_group slot$slot [concat [bus_pins bus_in_data [expr {32 * $slot}] [expr {32 * $slot + 31}]] \
    "bus_in_valid\[$slot\]" "credit_out\[$slot\]"]
}
pin_group launch [concat [bus_pins bus_out_data 0 31] [bus_pins bus_out_valid 0 4] \
  [bus_pins credit_in 0 4] clk_router]
pin_group receive [concat [bus_pins link_rx_data 0 31] link_rx_valid link_rx_ready]
pin_group transmit [concat [bus_pins link_tx_data 0 31] link_tx_valid link_tx_ready]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2

write_db $::env(STAGE_OUTPUT)
puts "floorplan: wrote $::env(STAGE_OUTPUT)"
