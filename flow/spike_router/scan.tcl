# Top-level scan replacement

set stage scan
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
source [file join [file dirname [info script]] helpers.tcl]
source $::env(FLOW_COMMON)/scan_replace.tcl

write_stage
