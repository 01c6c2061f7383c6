# upp_part routing settings
# Signals route on M2 to M6 (the floorplan settings); M1 holds pins and rails.

# Global route
# Global routing stops on any overflow, so detailed routing never starts from a
# congested database. Slack and the worst paths are reported on the routed
# parasitics before detailed routing.
export POST_GLOBAL_ROUTE_TCL = $(PART_FLOW)/post_global_route.tcl
