# Partition abstract and timing view
# From the final database once the partition is routed, with its extracted wires; from the placed
# one until then, with estimated wires and the banks' early clock

# Read the constraints without driving cells, and one corner a session, so that each view keeps
# its own clock to output. The clock pin takes the edge of the top's buffer that drives it
# (flow/link_partition/clock_pin.tcl), where an ideal edge placed the registers 0.06 ns early (P29).
set timing_view 1
set stage_input $::env(STAGE_INPUT)
set routed [expr {[file tail $stage_input] eq "final.odb"}]
if {$routed} {
  set clock_tree_built 1
}
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_DIR)/clock_pin.tcl
set corner $::env(CORNERS)
set_input_transition [clock_pin_transition $corner] [get_ports clk_router]
if {$routed} {
  read_spef [file dirname $stage_input]/final_$corner.spef
} else {
  source $::env(FLOW_DIR)/bank_clock.tcl
  estimate_parasitics -placement
}

# Write the timing view of this corner
write_timing_model -scene $corner -library_name link_partition_$corner -cell_name link_partition \
  $::env(STAGE_OUTPUT)
puts "views: wrote $::env(STAGE_OUTPUT)"

if {$corner eq "slow"} {
  # Write the abstract once, with the slow view
  # Drop the TopMetal1 obstruction, because the partition holds nothing there but its supply pins,
  # and the top joins those from TopMetal2
  source $::env(FLOW_COMMON)/abstract_pins.tcl
  set lef [file dirname $::env(STAGE_OUTPUT)]/link_partition.lef
  set text [partition_abstract $lef TopMetal1]

  # Check that every port is a pin, the supplies sit on TopMetal1 and, once routed, Metal1 to
  # Metal5 are obstructed
  check_abstract_pins $text $block TopMetal1
  set obstruction_layers {}
  foreach {match layer} [regexp -all -inline {LAYER (\w+) ;} [string range $text [string first "\n  OBS\n" $text] end]] {
    lappend obstruction_layers $layer
  }
  set obstruction_layers [lsort -unique $obstruction_layers]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$routed && [lsearch $obstruction_layers $layer] < 0} {
      error "views: the abstract has no $layer obstruction"
    }
  }
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
  puts "views: wrote $lef, [llength [$block getBTerms]] pins, obstructions on $obstruction_layers"

  # Add each signal pin's antenna areas from the database
  # Delete the views if that fails, so that make never takes an abstract without them as built.
  if {[catch {exec openroad -python -no_init -no_splash -exit $::env(FLOW_COMMON)/antenna_areas.py $stage_input \
      $lef 2>@1} result]} {
    file delete $lef $::env(STAGE_OUTPUT)
    error "views: antenna areas not written: $result"
  }
  puts $result
}
