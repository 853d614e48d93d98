# Top-level routing layers
# Signals route from Metal2 to TopMetal1. The spine is the top's only east-west corridor, and
# across the memories only Metal5 runs over them, beside Metal3 and Metal5 in the 100 um below.
# With the kit's reserves (0.65, 0.5 and 0.15) the memories' span overflowed by 25,800 gcell
# edges in a trial route, so the top keeps a smaller reserve for detailed routing. Every stage
# that routes the top, the routed repair included, reads this file as its FASTROUTE_TCL.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} {Metal2 0.5 Metal3 0.15 Metal4 0.05 Metal5 0.05 TopMetal1 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Keep signals out of the partitions' row
# Below the spine the partitions fill the die's width, but for 20 um channels between them and
# strips at the die's ends. Their abstracts block Metal1 to Metal5 and their pins sit on their
# north and south edges, so no top net has a reason to run north-south through the row: the south
# ports step straight up into the partitions' south pins. Short of east-west room under the
# memories, the router took 39 nets of the local lookup and merge down one channel, along the
# die's south edge and up another (runs/spike_router/route_row_detours.rst), so the row's
# north-south layers get no routing capacity between 10 um inside its south and north edges.
set row_boxes [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "link_partition"} { continue }
  $inst getBBox
}]
if {[llength $row_boxes] > 0} {
  set die [[ord::get_db_block] getDieArea]
  set dbu_um [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set row_bottom [expr {[tcl::mathfunc::max {*}[lmap box $row_boxes {$box yMin}]] / double($dbu_um) + 10}]
  set row_top [expr {[tcl::mathfunc::min {*}[lmap box $row_boxes {$box yMax}]] / double($dbu_um) - 10}]
  foreach layer {Metal2 Metal4 TopMetal1} {
    set_global_routing_region_adjustment [list [expr {[$die xMin] / double($dbu_um)}] $row_bottom \
      [expr {[$die xMax] / double($dbu_um)}] $row_top] -layer $layer -adjustment 1.0
  }
}
