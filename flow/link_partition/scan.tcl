# Scan replacement

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/scan_replace.tcl

write_db $::env(STAGE_OUTPUT)
puts "scan: wrote $::env(STAGE_OUTPUT)"
