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
