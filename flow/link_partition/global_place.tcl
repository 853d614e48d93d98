# Partition global placement

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_DIR)/bank_clock.tcl

# Spread the cells, timing-driven where the kit allows
set placement_options [list -density $::env(PLACE_DENSITY) -routability_driven]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options
puts "place: done with $placement_options"

# Join the supplies of the buffers that timing-driven placement kept
global_connect

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
puts "place: wrote $::env(STAGE_OUTPUT)"
