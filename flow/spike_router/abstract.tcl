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
source $::env(FLOW_COMMON)/abstract_pins.tcl
check_abstract_pins $text $block TopMetal2
puts "views: wrote $lef, [llength [$block getBTerms]] pins"
