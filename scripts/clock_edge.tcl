# Clock edge at each partition's clock pin, flat against the partition's view
#
# The partition's timing views are written with the input transition at clk_router that
# PORT_TCL's clock_pin_transition gives for the corner (review row P29). This session times the
# partition alone that way, then the top with its partitions flat, and lists for each instance
# the top's driver of the clock net, the slew at the partition's first clock loads, and how much
# later its registers' clocks come, counted from those loads, than the view's timing says. Run
# by 'make clock-edge' with:
#   CORNER LIBRARIES TOP_NAME TOP_NETLIST TOP_SPEF TOP_SDC BLOCK_NAME BLOCK_NETLIST BLOCK_SPEF BLOCK_SDC PORT
#   PORT_TCL PORT_CELL EDGE_TOLERANCE_NS
# An empty figure stops the session, so that a report never shows a missing value as a number.

set corner $::env(CORNER)
set port $::env(PORT)
source $::env(PORT_TCL)

proc figure {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value]} {
    puts stderr "clock edge: no $property at [get_full_name $object]"
    exit 1
  }
  return $value
}

# Earliest, mean and latest clock arrival at the register clock pins below a prefix
proc register_arrivals {prefix} {
  set pins [get_pins -quiet ${prefix}*/CLK]
  if {[llength $pins] == 0} {
    puts stderr "clock edge: no register clock pins under '$prefix'"
    exit 1
  }
  set low 1e9
  set high -1e9
  set sum 0.0
  foreach pin $pins {
    set arrival [figure $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set sum [expr {$sum + $arrival}]
  }
  return [list [llength $pins] $low [expr {$sum / [llength $pins]}] $high]
}

# Latest arrival and worst slew at the first loads of a clock net
proc first_loads {net} {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set arrival -1e9
  set slew -1e9
  foreach load $loads {
    set arrival [expr {max($arrival, [figure $load arrival_max_rise])}]
    set slew [expr {max($slew, [figure $load slew_max_rise])}]
  }
  return [list $arrival $slew]
}

foreach library $::env(LIBRARIES) {
  read_liberty $library
}

# The partition alone, as its view is written (constraints without driving cells), in a session
# of its own that this script runs as a second step
set block_name $::env(BLOCK_NAME)
if {[info exists ::env(CLOCK_EDGE_ALONE)]} {
  read_verilog $::env(BLOCK_NETLIST)
  link_design $block_name
  read_spef $::env(BLOCK_SPEF)
  set ::clock_tree_built 1
  set ::timing_view 1
  read_sdc $::env(BLOCK_SDC)
  set_input_transition [clock_pin_transition $corner] [get_ports $port]
  set_propagated_clock [all_clocks]
  lassign [first_loads [get_nets $port]] loads slew
  lassign [register_arrivals ""] count low mean high
  puts [format "alone %d %.6f %.6f %.6f %.6f %.6f" $count $loads $slew $low $mean $high]
  exit 0
}
set ::env(CLOCK_EDGE_ALONE) 1
set alone [exec sta -no_init -no_splash -exit [info script] 2>@1]
if {![regexp -line {^alone (\d+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $alone -> count alone_loads alone_slew alone_low alone_mean alone_high]} {
  puts stderr "clock edge: the partition's session gave no figures:\n$alone"
  exit 1
}
unset ::env(CLOCK_EDGE_ALONE)
puts [format "clock edge: %s corner, %s alone: %d register clock pins, edge %.3f ns at %s, first loads at %.3f ns, slew %.3f ns, registers %.3f to %.3f ns (mean %.3f)" \
  $corner $block_name $count [clock_pin_transition $corner] $port $alone_loads $alone_slew $alone_low $alone_high $alone_mean]
set alone_latency [expr {$alone_mean - $alone_loads}]

# The top with its partitions, flat
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BLOCK_NETLIST)
link_design $::env(TOP_NAME)
read_spef $::env(TOP_SPEF)
set instances [get_cells -filter "ref_name == $block_name" *]
foreach instance $instances {
  read_spef -path [get_full_name $instance] $::env(BLOCK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

puts [format "%-10s %-28s %-14s %8s %8s %9s %8s %9s %9s" instance "top driver" cell "drv slew" "pin slew" "wire" "latency" "vs view" "worst"]
set driver_slews {}
set other_cells {}
foreach instance [lsort [lmap cell $instances {get_full_name $cell}]] {
  set net [get_nets -of_objects [get_pins $instance/$port]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts stderr "clock edge: $instance/$port has [llength $driver] drivers"
    exit 1
  }
  set cell [get_property [get_cells -of_objects $driver] ref_name]
  set driver_slew [figure $driver slew_max_rise]
  lappend driver_slews $driver_slew
  if {$cell ne $::env(PORT_CELL)} {
    lappend other_cells "$instance ($cell)"
  }
  set driver_arrival [figure $driver arrival_max_rise]
  lassign [first_loads [get_nets $instance/$port]] loads slew
  lassign [register_arrivals $instance/] count low mean high
  set latency [expr {$mean - $loads}]
  puts [format "%-10s %-28s %-14s %8.3f %8.3f %9.3f %8.3f %+9.3f %+9.3f" $instance [get_full_name $driver] $cell \
    $driver_slew $slew [expr {$loads - $driver_arrival}] $latency [expr {$latency - $alone_latency}] \
    [expr {($high - $loads) - ($alone_high - $alone_loads)}]]
}
puts "clock edge: drv slew and pin slew are the top driver's and the partition's first clock loads' slews;"
puts "clock edge: wire is the delay from the driver to those loads; latency is the mean register clock arrival"
puts "clock edge: after them; vs view is how much later that is than with the view's edge, worst the same"
puts "clock edge: for the latest register"

# Check the views' edge against the top's drivers
# The views take clock_pin_transition as the pin's input slew, a figure measured on a layout, so
# the check fails when a partition's driver is another cell than PORT_CELL, or when the drivers'
# mean slew is more than EDGE_TOLERANCE_NS from the views' figure.
set mean_slew [expr {[tcl::mathop::+ {*}$driver_slews] / [llength $driver_slews]}]
set error [expr {$mean_slew - [clock_pin_transition $corner]}]
if {[llength $other_cells] > 0} {
  puts "clock edge: FAIL $corner: driven by another cell than $::env(PORT_CELL): $other_cells"
  exit 1
}
if {abs($error) > $::env(EDGE_TOLERANCE_NS)} {
  puts [format "clock edge: FAIL %s: drivers' mean slew %.3f ns, the views' edge %.3f ns, %+.4f ns off, over %.4f ns" \
    $corner $mean_slew [clock_pin_transition $corner] $error $::env(EDGE_TOLERANCE_NS)]
  exit 1
}
puts [format "clock edge: pass %s: every partition driven by %s, mean slew %.3f ns against the views' %.3f ns (%+.3f ns, within %.3f ns)" \
  $corner $::env(PORT_CELL) $mean_slew [clock_pin_transition $corner] $error $::env(EDGE_TOLERANCE_NS)]
