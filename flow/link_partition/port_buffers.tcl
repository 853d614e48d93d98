# Port buffers

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl

# Put a buffer between every signal port and its logic
# The clock port is left to the tree, whose root buffer serves it.
buffer_ports -inputs -outputs
global_connect

# Check that each port now meets exactly one buffer
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] eq "clk_router"} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] != 1 || ![string match sg13g2_buf_* [lindex $cells 0]]} {
    lappend bare [$bterm getName]
  }
}
if {[llength $bare] > 0} {
  error "place: ports without their own buffer: [lrange $bare 0 9]"
}
puts "place: every signal port has its own buffer"

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
puts "place: wrote $::env(STAGE_OUTPUT)"
