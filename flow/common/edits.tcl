# Database edits that both levels make
# Sourced after open.tcl, whose $block every procedure here edits.

# Remove the buffers that ABC left, so that placement buffers by distance instead, and give every
# tie load its own tie cell
proc prepare_netlist {} {
  if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
  }
  foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
  }
}

# Join the cells' and the memories' supply pins to the two nets of the one domain
proc join_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Stop the stage when a scan flop's scan input is left open, then join the supplies of the
# chains' new cells
proc check_scan_inputs {} {
  set open 0
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] eq "NULL"} {
      incr open
    }
  }
  if {$open > 0} {
    utl::error FLW 61 "$open scan flops have no scan input"
  }
  global_connect
}

# Repair setup, then hold, at every corner loaded, and legalize what the repair added; extra
# arguments go to the setup repair
proc repair_tree_timing {args} {
  repair_timing -setup -setup_margin $::env(TREE_SETUP_MARGIN) -repair_tns 100 {*}$args
  puts "clock: setup repaired"
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(TREE_SETUP_MARGIN)
  puts "clock: hold repaired"
  global_connect
  detailed_placement
  check_placement
}

# Legalize only the named cells (database names), holding every other placed cell in place
proc legalize_changed {changed} {
  set changed [lsort $changed]
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $changed [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Points along an L from a start to an end, first upright and then across, that cut its length
# into equal stages; with no stage, the end alone
proc clock_path_points {start_x start_y end_x end_y stages} {
  if {$stages == 0} {
    return [list [list $end_x $end_y]]
  }
  set upright [expr {abs($start_y - $end_y)}]
  set across [expr {abs($start_x - $end_x)}]
  set points {}
  for {set index 0} {$index <= $stages} {incr index} {
    set distance [expr {($upright + $across) * $index / $stages}]
    if {$distance <= $upright} {
      lappend points [list $start_x [expr {$start_y + ($end_y > $start_y ? $distance : -$distance)}]]
    } else {
      set step [expr {$distance - $upright}]
      lappend points [list [expr {$start_x + ($end_x > $start_x ? $step : -$step)}] $end_y]
    }
  }
  return $points
}

# Place a chain of clock buffers at the points, fed from a net, and return the net that the last
# drives; the buffers are PREFIX_0, PREFIX_1 and so on, the last PREFIX_leaf, each driving a net
# of its own name with _net added
proc clock_chain {master prefix previous points} {
  set last [expr {[llength $points] - 1}]
  set index 0
  foreach point $points {
    set name [expr {$index == $last ? "${prefix}_leaf" : "${prefix}_$index"}]
    set buffer [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    set previous $net
    incr index
  }
  return $previous
}

# Put a clock buffer ahead of a sink pin, on the sink's old net, and return it unplaced; it
# drives a net of its own name with _net added
proc clock_buffer_ahead {sink master name} {
  set input [$sink getNet]
  set buffer [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block "${name}_net"]
  $net setSigType CLOCK
  $sink disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $sink connect $net
  return $buffer
}
