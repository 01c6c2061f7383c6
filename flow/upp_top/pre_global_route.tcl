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

# Hold margin on the global routes
# The repair after the tree runs without hold margin (a margin there took 5,549
# hold buffers against 2,919 and global routing then overflowed at a partition's
# pins). The repair on the global routes takes TOP_GRT_HOLD_MARGIN_PS for the step
# to routed wires. With the first feeds, 4,516 endpoints missed hold there, most
# of them at the partitions' inputs, and hold was left out of that repair; with
# the feeds up the channel and the clock nets on M5 to M7, 1,928 endpoints missed
# at FF on the global routes and 2 of them at partition pins (runs/upp_top_cts_5.rst).
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_GRT_HOLD_MARGIN_PS)

# The repair on the global routes stops after TOP_GRT_REPAIR_ITERATIONS. In the
# first run with this repair it took the hold TNS from -20.7 to -4.5 ns in 1,570
# iterations, and then went on inserting buffers for 700 more iterations with the
# TNS at -4.3 ns and the worst endpoint at -26.7 ps, unchanged.
# The port budgets are read again on the global routes ahead of that repair
# (flow/common/port_budgets.tcl).
source $::env(TOP_ROOT)/flow/common/port_budgets.tcl
write_sdc_without_port_budgets
rename ::repair_timing_helper ::top_stock_repair_timing_helper
proc ::repair_timing_helper {args} {
  if {![info exists ::top_budgets_read]} {
    read_port_budgets $::env(TOP_TIMING_SDC)
    set ::top_budgets_read 1
  }
  ::top_stock_repair_timing_helper -max_iterations $::env(TOP_GRT_REPAIR_ITERATIONS) {*}$args
}
