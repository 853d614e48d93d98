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
