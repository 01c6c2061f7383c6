# Before global routing: layer adjustments and the partitions as plain obstructions

# Routing adjustments by layer. M2 and M3 carry the rails and pin access in the spine,
# M7 the long buses over the lower partitions.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.2
set_global_routing_layer_adjustment M7 0.15

# The global router blocks the layer above a hardened block's top obstruction as well,
# so it saw no M7 over the partitions, which obstruct M1 to M6 only. Every bus between
# the south pins and the spine then found zero capacity over the lower row (447,894
# overflow on M3). The partitions are therefore read as plain cells, which are blocked
# on their obstruction layers alone, while the router builds its grid, and are blocks
# again for everything after it.
rename ::global_route ::top_stock_global_route
proc ::global_route {args} {
  if {"-start_incremental" in $args || "-end_incremental" in $args} {
    return [::top_stock_global_route {*}$args]
  }
  set master [[ord::get_db] findMaster upp_part]
  $master setType CORE
  set status [catch {::top_stock_global_route {*}$args} result options]
  $master setType BLOCK
  return -options $options $result
}

# Clock nets on M5 to M7
# The tree and the partitions' feeds are built and balanced on wire estimates at
# M5's resistance. Routed on the whole stack, the first feeds ran most of their
# length on M2 to M4 and reached the partitions 25 to 50 ps later on the global
# routes than the tree step planned. Clock nets now route on M5 to M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(TOP_MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock nets stay as built
# The repairs after global routing must not buffer the partitions' own feeds, whose
# arrivals the tree step balanced.
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr clock_nets
  }
}
utl::info FLW 196 "$clock_nets clock nets held from repair"

# Setup alone is repaired on the global routes
# The partitions' inputs ask for up to 233 ps of hold after their clock pins at FF
# (their insertion delay less a short path to the input registers). On the global
# routes 4,516 endpoints then missed hold, worst -110.6 ps, and the repair placed
# 1,560 buffers in its first 11 minutes for a sixth of the total miss. Those misses
# belong in the partitions' input budgets, so only setup is repaired here.
rename ::repair_timing_helper ::top_stock_repair_timing_helper
proc ::repair_timing_helper {args} {
  ::top_stock_repair_timing_helper -setup {*}$args
}
