# Net splitting on routed wires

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
    set name [split_loads $pins [lindex $::env(CTS_BUF_LIST) 0] ${prefix}_[llength $buffers]]
    lappend buffers $name
    puts [format "clock: %s split, %d registers over %.3f ns moved to %s" $net [llength $pins] $limit $name]
  }
  return $buffers
}

# Split each signal net whose driver or loads break the capacitance or slew limit
# The loads move to a buffer among them, which halves the wire that the driver sees. Clock nets
# are left alone, since a buffer there moves the arrival of a whole branch.
proc split_heavy_nets {prefix} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set report [utl::teeStringEnd]
  set nets {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1} {
        lappend nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  set block [ord::get_db_block]
  set buffers {}
  foreach net [lsort -unique $nets] {
    if {[[$block findNet [string map {[ \\[ ] \\]} $net]] getSigType] eq "CLOCK"} {
      continue
    }
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    set name [split_loads $loads $::env(SPLIT_BUFFER) ${prefix}_[llength $buffers]]
    lappend buffers $name
    puts "eco: $net split, [llength $loads] loads moved to $name"
  }
  return $buffers
}
