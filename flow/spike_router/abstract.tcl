# Abstract of the routed block

set stage views
set clock_tree_built 1
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
set name $::env(DESIGN_NAME)

# Write the abstract, whose supply pins are the TopMetal2 straps over obstructions on every layer below
set lef $::env(STAGE_OUTPUT)
write_abstract_lef -bloat_occupied_layers $lef
set handle [open $lef]
set text [read $handle]
close $handle
set missing {}
foreach bterm [$block getBTerms] {
  if {[string first "\n  PIN [$bterm getName]\n" $text] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "views: the abstract lacks pins [lrange $missing 0 9]"
}
foreach supply {VDD VSS} {
  set first [string first "\n  PIN $supply\n" $text]
  set last [string first "\n  END $supply\n" $text $first]
  if {$first < 0 || [string first "LAYER TopMetal2 ;" [string range $text $first $last]] < 0} {
    error "views: the abstract has no TopMetal2 shape for $supply"
  }
}
puts "views: wrote $lef, [llength [$block getBTerms]] pins"
