# Finishing round of the top's routed repair (ECO_REPAIR = finish)
# Sourced by eco.tcl inside its incremental global route, after the partition outputs' pin
# buffers; eco.tcl then repairs hold, legalizes, routes the changed nets and extracts them.
#
# It mends what the sizing and drive rounds leave, in this order, each on the timing that the
# changes before it left:
# 1. A register clock pin over ECO_CLOCK_PIN_SLEW at typical gets a clock buffer of its own.
#    On the top of dfcde8c the drive round stepped the branch buffer clkbuf_3_6_3 up to
#    sg13g2_buf_16 for one register on its 1.1 mm branch net, which still saw 244 ps at typical,
#    while the step took 0.48 ns of setup from the registers that the branch clocks through its
#    leaf buffers. A buffer beside the register takes only that register's pin off the branch.
# 2. A net whose slew passes ECO_MAX_SLEW at a pin (ECO_MEMORY_PIN_SLEW at a memory pin, whose
#    view allows 0.595 ns) is split: a buffer halfway between the driver and the far pins drives
#    those pins. The drive round's buffer beside the driver left 640 to 900 um nets at 1.06 to
#    1.69 ns, since the wire, not the driver, set the slew.
# 3. On every path that misses setup, each hold cell that global route's repair inserted takes
#    the fastest cell of ECO_HOLD_CELLS (a plain buffer first) that leaves at least
#    ECO_UNHOLD_MARGIN of hold slack through it at every corner, as timed after the swap. Global
#    route's hold repair put four such cells (3.09 ns) on the top's worst path, captured[76] to
#    result_target[2], whose capture register now takes its edge 0.49 ns before the launch
#    register's, and the route left up to 1.19 ns of hold slack through them. The cells are
#    swapped, not removed: a removal joins two nets, and inside the incremental global route the
#    joined net's old route then misses the pin (GRT-0703), which stopped the first run of this
#    round.
# 4. Cells on the paths that still miss setup are resized, as in the sizing round.

set finish_typical [list [sta::find_scene typ]]

# 1. Clock buffers for register clock pins over the limit
# The pins are all found before the first buffer goes in, since a vertex's slew is not timed
# again after an insertion until a query asks for the design's timing.
set over_limit {}
foreach pin [get_pins [all_registers -clock_pins]] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in [list $memory_master link_partition]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set slew [tcl::mathfunc::max {*}[lmap edge {rise fall} {$vertex slew_scenes_string $edge $finish_typical max 0 4}]]
  if {$slew > $::env(ECO_CLOCK_PIN_SLEW)} {
    lappend over_limit [list $pin $cell $slew]
  }
}
set clock_buffers 0
foreach entry $over_limit {
  lassign $entry pin cell slew
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  set net [get_nets -of_objects $pin]
  puts [format "eco: %s at %.3f ns at typical on %s, buffered beside it" [get_full_name $pin] $slew \
    [get_full_name $net]]
  insert_buffer -buffer_cell $::env(ECO_CLOCK_PIN_BUFFER) -net $net -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_pin_buffer_$clock_buffers -net_name clock_pin_buffer_${clock_buffers}_net
  incr clock_buffers
}
slack_summary eco "$clock_buffers register clock pins buffered, changed nets estimated"

# 2. Split nets whose slew passes the limit
proc finish_slew_limit {iterm} {
  if {[[[$iterm getInst] getMaster] getName] eq $::memory_master} {
    return $::env(ECO_MEMORY_PIN_SLEW)
  }
  return $::env(ECO_MAX_SLEW)
}
proc finish_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc finish_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set splits {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set far {}
  set over [expr {[get_property [finish_pin $driver] slew_max] > [finish_slew_limit $driver]}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [get_property [finish_pin $iterm] slew_max] > [finish_slew_limit $iterm]} {
      lappend far $iterm
    }
  }
  if {[llength $far] > 0 || $over} {
    lappend splits [list $net $driver $far]
  }
}
set split_count 0
foreach split $splits {
  lassign $split net driver far
  if {[llength $far] == 0} {
    # Only the driver's pin is over the limit: the buffer takes the farther half of the loads
    lassign [finish_centre $driver] dx dy
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [finish_centre $iterm] x y
        lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
      }
    }
    set loads [lsort -integer -decreasing -index 0 $loads]
    set far [lmap pair [lrange $loads 0 [expr {max(0, [llength $loads] / 2 - 1)}]] {lindex $pair 1}]
  }
  set xs [lmap iterm $far {lindex [finish_centre $iterm] 0}]
  set ys [lmap iterm $far {lindex [finish_centre $iterm] 1}]
  lassign [finish_centre $driver] dx dy
  set x [expr {($dx + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2}]
  set y [expr {($dy + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2}]
  set worst [tcl::mathfunc::max {*}[lmap iterm [concat [list $driver] $far] {get_property [finish_pin $iterm] slew_max}]]
  insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_nets [$net getName]] \
    -load_pins [lmap iterm $far {finish_pin $iterm}] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name slew_split_$split_count -net_name slew_split_${split_count}_net
  puts [format "eco: %s reaches %.3f ns, %d of its pins split off at (%.1f, %.1f)" [$net getName] \
    $worst [llength $far] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr split_count
}
slack_summary eco "$split_count nets split, changed nets estimated"

# 3. Hold cells on the paths that miss setup
# The worst path to an endpoint is taken over every path group, since the first group that
# find_timing_paths returns for a pin need not hold it.
proc finish_worst_path {pin} {
  set worst ""
  foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}
set margin $::env(ECO_UNHOLD_MARGIN)
set endpoints {}
foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) \
    -group_path_count 100000 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
set swapped 0
set visited {}
foreach endpoint [lsort -unique $endpoints] {
  set pin [get_pins $endpoint]
  set path [finish_worst_path $pin]
  if {$path eq "" || [get_property $path slack] >= $::env(ECO_SETUP_MARGIN)} {
    continue
  }
  # Take the path's hold cells before any change, which ends the path object
  set holds {}
  foreach point [get_property $path points] {
    set driver [get_property $point pin]
    if {[get_property $driver direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {[string match sg13g2_dlygate* [get_property $cell ref_name]] && [get_full_name $cell] ni $visited} {
      lappend holds [get_full_name $cell]
    }
  }
  foreach name $holds {
    lappend visited $name
    set hold_slack [get_property [get_pins $name/X] slack_min]
    set master [get_property [get_cells $name] ref_name]
    # The fastest cell of the list that keeps the margin
    foreach smaller $::env(ECO_HOLD_CELLS) {
      if {$smaller eq $master} {
        break
      }
      replace_cell $name $smaller
      set trial [get_property [get_pins $name/X] slack_min]
      if {$trial >= $margin} {
        puts [format "eco: %s from %s to %s on the path to %s, hold slack %.3f to %.3f ns through it" \
          $name $master $smaller $endpoint $hold_slack $trial]
        incr swapped
        break
      }
      replace_cell $name $master
    }
  }
}
slack_summary eco "$swapped hold cells made faster, changed nets estimated"

# 4. Resize what still misses setup
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -sequence "sizeup,swap" \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
slack_summary eco "resized, changed nets estimated"
