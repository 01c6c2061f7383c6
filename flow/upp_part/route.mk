# upp_part routing settings
# Signals route on M2 to M6 (the floorplan settings); M1 holds pins and rails.

# Global route
# Clock nets keep to M4 and above (the hook gives the reason).
export PRE_GLOBAL_ROUTE_TCL    = $(PART_FLOW)/pre_global_route.tcl
export MIN_CLOCK_ROUTING_LAYER = M4
# Global routing stops on any overflow, so detailed routing never starts from a
# congested database. Slack and the worst paths are reported on the routed
# parasitics before detailed routing.
export POST_GLOBAL_ROUTE_TCL = $(PART_FLOW)/post_global_route.tcl
