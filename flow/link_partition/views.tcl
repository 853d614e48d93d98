# Partition abstract and timing view

# Read the constraints without driving cells, and one corner a session, so that each view keeps
# its own clock-to-output
set timing_view 1
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_DIR)/bank_clock.tcl
estimate_parasitics -placement

# Write the timing view of this corner
set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name link_partition_$corner -cell_name link_partition \
  $::env(STAGE_OUTPUT)
puts "views: wrote $::env(STAGE_OUTPUT)"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
  set lef [file dirname $::env(STAGE_OUTPUT)]/link_partition.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Drop the TopMetal1 obstruction, because the partition holds nothing there but its supply pins,
  # and the top joins those from TopMetal2
  set handle [open $lef]
  set text [read $handle]
  close $handle
  set obstructions [string first "\n  OBS\n" $text]
  set tail [string range $text $obstructions end]
  regsub {\n +LAYER TopMetal1 ;\n( +RECT [^\n]*\n)+} $tail "\n" tail
  set text [string range $text 0 [expr {$obstructions - 1}]]$tail
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
  puts "views: wrote $lef"
}
