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

# Add each signal pin's antenna areas, counting a partition pin as its abstract states it
# Delete the views if that fails, so that make never takes an abstract without them as built.
set partition_lef [lsearch -inline $::env(ADDITIONAL_LEFS) */link_partition.lef]
if {[catch {exec openroad -python -no_init -no_splash -exit $::env(FLOW_COMMON)/antenna_areas.py $stage_input \
    $lef $partition_lef 2>@1} result]} {
  file delete $lef $::env(STAGE_OUTPUT)
  error "views: antenna areas not written: $result"
}
puts $result
