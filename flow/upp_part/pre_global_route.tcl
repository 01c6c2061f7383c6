# upp_part before global routing: clock nets on M4 to M6
# The tree is built and repaired on wire estimates at M5's resistance (about 19
# ohm/um). Routed on the whole stack, the first partition's clock nets ran 13,450
# of their 24,510 um on M2 and M3 (46 and 36 ohm/um): clock slew reached 77 ps at
# six register pins, one port register moved 26 ps off the mean, and hold lost up
# to 40 ps between global and detailed routing. Clock nets now route on M4 to M6,
# whose resistance the estimate stands for; signals keep M2 to M6.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Port budgets
# The tree step's SDC has no port delays. They are read again on the global
# routes, ahead of the repair there, and left out of this step's SDC in turn.
source $::env(PART_ROOT)/flow/common/port_budgets.tcl
write_sdc_without_port_budgets
rename ::repair_timing_helper ::part_stock_repair_timing_helper
proc ::repair_timing_helper {args} {
  if {![info exists ::part_budgets_read]} {
    read_port_budgets $::env(PART_TIMING_SDC)
    set ::part_budgets_read 1
  }
  ::part_stock_repair_timing_helper {*}$args
}
