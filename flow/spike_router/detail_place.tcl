# Top-level port buffers, repair and detailed placement

set stage place
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
source [file join [file dirname [info script]] helpers.tcl]
set_top_wire_rc
advance_memory_clocks
set_dont_use $::env(DONT_USE_CELLS)

# Put buffers between every signal port and its logic
# Ports that timing-driven placement has buffered already are skipped. The clock ports are left
# to the tree, whose root buffers serve them. A port that drives nothing, or an output held by
# a tie cell, never switches and needs none.
buffer_ports -inputs -outputs
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in {clk_router clk_fabric}} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] == 0 || [string match sg13g2_tie* [lindex $cells 0]]} {
    continue
  }
  if {[llength [lsearch -all -inline -not -glob $cells sg13g2_buf_*]] > 0} {
    lappend bare [$bterm getName]
  }
}
if {[llength $bare] > 0} {
  utl::error FLW 40 "ports without their own buffer: [lrange $bare 0 9]"
}
puts "place: every signal port meets only buffers"
source [file join [file dirname [info script]] fanout_tree.tcl]
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $::env(REPEATER_SPACING)
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
puts "place: worst setup slack [format %.3f [sta::worst_slack -max]] ns after repair"

# Join new cells to the supplies and legalize
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place: placement is legal"
estimate_parasitics -placement

write_stage
