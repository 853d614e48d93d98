# Clock net splitting

# Mark the cell that now drives a pin as placed, and return its name
# insert_buffer may add a number to the name that it is given.
proc new_driver {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set name [get_full_name [get_cells -of_objects $driver]]
  [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
  return $name
}

# Give a group of load pins a buffer of their own, placed at the load nearest their centre
# A place over a bank stops insert_buffer (SIGFPE in the legalizer), and a load never lies there.
proc split_loads {pins cell name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach pin $pins {
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set nearest [lindex [lsort -integer -index 2 [lmap point $points {
    list {*}$point [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
  }]] 0]
  set location [list [expr {double([lindex $nearest 0]) / $dbu}] [expr {double([lindex $nearest 1]) / $dbu}]]
  insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
  return [new_driver [lindex $pins 0]]
}

# Group pins by height, starting a new group at every gap of more than the limit
# Registers on the two sides of a bank stand at least its height apart, and each side needs its
# own buffer.
proc row_groups {pins} {
  set block [ord::get_db_block]
  set gap [expr {int($::env(CLOCK_GROUP_GAP) * [$block getDbUnitsPerMicron])}]
  set keyed [lsort -integer -index 1 [lmap pin $pins {
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
    list $pin [lindex [$inst getLocation] 1]
  }]]
  set groups {}
  set group {}
  set last ""
  foreach item $keyed {
    lassign $item pin y
    if {$last ne "" && $y - $last > $gap} {
      lappend groups $group
      set group {}
    }
    lappend group $pin
    set last $y
  }
  lappend groups $group
  return $groups
}

# Split each clock net whose registers see more than the limit
# A leaf net that the tree builder clustered across a bank is routed around it, and its far
# registers see a slow edge. A buffer of the tree's kind among those registers takes them over.
proc split_slow_clock_nets {limit prefix} {
  set nets [dict create]
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    if {[get_property $pin slew_max] > $limit} {
      dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set buffers {}
  dict for {net pins} $nets {
    foreach group [row_groups $pins] {
      set name [split_loads $group [lindex $::env(CTS_BUF_LIST) 0] ${prefix}_[llength $buffers]]
      lappend buffers $name
      puts [format "clock: %s split, %d registers over %.3f ns moved to %s" $net [llength $group] $limit $name]
    }
  }
  return $buffers
}
