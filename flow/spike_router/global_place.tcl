# Top-level global placement

set stage place
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
source [file join [file dirname [info script]] helpers.tcl]
set_top_wire_rc
advance_memory_clocks
set_dont_use $::env(DONT_USE_CELLS)

# Place by timing, packed to 75%
# The spine has four times the room its cells need. Spread at 60% or 45%, the top's logic
# straddled the memories, whose span overflowed in a trial global route, while at 75% it routed
# without overflow. Routability-driven placement spreads the cells the same way, so congestion
# is judged by the trial route instead.
set density 0.75
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
global_connect
estimate_parasitics -placement
puts "place: worst setup slack [format %.3f [sta::worst_slack -max]] ns after global placement"

write_stage
