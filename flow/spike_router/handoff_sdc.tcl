# Hand-off constraints of one mode

# Read the routed layout with the mode's constraints at the slow corner, as its routed timing does
# The partitions and memories are read by their views, as signoff reads them. A session on the
# netlists of both levels would count the partitions' registers into the mean clock arrival, and
# write_sdc would turn an exception through a partition pin into the cell pins behind it.
set clock_tree_built 1
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
set_propagated_clock [all_clocks]

# Write the constraints as plain SDC
write_sdc -no_timestamp $::env(STAGE_OUTPUT)

# Count the port delays and the register clock pins that they count from
set handle [open $::env(STAGE_OUTPUT)]
set text [read $handle]
close $handle
set delays [regexp -all -line {^set_(input|output)_delay } $text]
set pins {}
foreach {match pin} [regexp -all -inline -line {^set_(?:input|output)_delay .*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  lappend pins $pin
}
puts "views: wrote $::env(STAGE_OUTPUT), $delays port delays, [llength $pins] of them counted from\
  [join [lsort -unique $pins] {, }]"
