# Global routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve more of the crowded lower layers, so that detailed routing spends less time there
set routing_layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
set first [lsearch $routing_layers $::env(MIN_ROUTING_LAYER)]
set last [lsearch $routing_layers $::env(MAX_ROUTING_LAYER)]
foreach layer [lrange $routing_layers $first $last] {
  switch $layer {
    Metal2 { set adjustment 0.65 }
    Metal3 { set adjustment 0.5 }
    Metal4 { set adjustment [expr {[info exists ::env(METAL4_ADJUSTMENT)] ? $::env(METAL4_ADJUSTMENT) : 0.15}] }
    default { set adjustment 0.15 }
  }
  set_global_routing_layer_adjustment $layer $adjustment
}
