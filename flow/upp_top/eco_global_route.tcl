# Global routing of an ECO on the top's routed database as in the route stage
# (flow/upp_top/pre_global_route.tcl): its layer adjustments and layers, clock nets
# on M5 to M7, and the partitions read as plain cells while the router builds its
# grid, which otherwise has no M7 over them. The settings are copied here so that
# the route stage's inputs stay as v6 was built from them.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.2
set_global_routing_layer_adjustment M7 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(TOP_MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
proc ::eco_start_global_route {} {
  set master [[ord::get_db] findMaster upp_part]
  $master setType CORE
  set status [catch {global_route -start_incremental} result options]
  $master setType BLOCK
  return -options $options $result
}
