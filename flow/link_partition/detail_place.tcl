# Partition repair and detailed placement

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_DIR)/bank_clock.tcl
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup
repair_design
puts "place: design repaired"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
puts "place: setup repaired"

# Join new buffers to the supplies and legalize
global_connect
detailed_placement
check_placement
puts "place: placement legal"

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
puts "place: wrote $::env(STAGE_OUTPUT)"
