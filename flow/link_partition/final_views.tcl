# Routed partition abstract and timing view

# Read the constraints without driving cells, and one corner a session, so that each view keeps
# its own clock to output
set timing_view 1
set clock_tree_built 1
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
set corner $::env(CORNERS)
read_spef [file dirname $stage_input]/final_$corner.spef

# Write the timing view of this corner
write_timing_model -scene $corner -library_name link_partition_$corner -cell_name link_partition \
  $::env(STAGE_OUTPUT)
puts "views: wrote $::env(STAGE_OUTPUT)"

if {$corner eq "slow"} {
  # Write the abstract once, with the slow view
  set lef [file dirname $::env(STAGE_OUTPUT)]/link_partition.lef
  write_abstract_lef -bloat_occupied_layers $lef.partial
  set handle [open $lef.partial]
  set text [read $handle]
  close $handle

  # Drop the TopMetal1 obstruction, because the partition holds nothing there but its supply pins,
  # and the top joins those from TopMetal2
  set obstructions [string first "\n  OBS\n" $text]
  set tail [string range $text $obstructions end]
  regsub {\n +LAYER TopMetal1 ;\n( +RECT [^\n]*\n)+} $tail "\n" tail
  set text [string range $text 0 [expr {$obstructions - 1}]]$tail

  # Check that every port is a pin, the supplies sit on TopMetal1 and Metal1 to Metal5 are obstructed
  source $::env(FLOW_COMMON)/abstract_pins.tcl
  check_abstract_pins $text $block TopMetal1
  set obstruction_layers {}
  foreach {match layer} [regexp -all -inline {LAYER (\w+) ;} [string range $text [string first "\n  OBS\n" $text] end]] {
    lappend obstruction_layers $layer
  }
  set obstruction_layers [lsort -unique $obstruction_layers]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {[lsearch $obstruction_layers $layer] < 0} {
      error "views: the abstract has no $layer obstruction"
    }
  }
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
  file delete $lef.partial
  puts "views: wrote $lef, [llength [$block getBTerms]] pins, obstructions on $obstruction_layers"
}
