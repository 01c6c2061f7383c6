# upp_top ECO settings, read by top.mk

# Port skew limit for the ECO's reports
export TOP_ECO_PORT_SKEW_PS = 50

# Clock re-feeds (eco_clock.tcl)
# A port register this far after the port registers' mean at SS, or a register
# clock pin over this slew at SS, is fed again. Sign-off holds 50 ps of port skew
# and 60 ps of clock slew at TT.
export TOP_ECO_CLOCK_LATE_PS = 50
export TOP_ECO_CLOCK_SLEW_PS = 55
export TOP_ECO_CLOCK_AIM_PS = 0
export TOP_ECO_CLOCK_GAP_UM = 20
# The line's buffers stand at most this far apart. On v6 the builder's own chain
# of BUFx12 took 24.6 ps a stage at SS 7 um apart and 37 to 41 ps 45 um apart.
export TOP_ECO_CLOCK_SPAN_UM = 25
export TOP_ECO_CLOCK_STAGE_PS = 25
export TOP_ECO_CLOCK_WIRE_PS = 0.35
export TOP_ECO_CLOCK_STAGES = 8
# Port skew reads each clock pin between its early and late arrival; the flow SDC
# derates late delays by 5%.
export TOP_ECO_CLOCK_LATE_DERATE = 1.05

# Margins: flat timing reads hold at the partitions' pins a few ps worse than the
# top alone.
export TOP_ECO_HOLD_MARGIN_PS = 6
# Setup repair aims this far above zero: on the sixth attempt cp_data[0] into the
# far pin register copy read met in the ECO and -17.5 ps at sign-off after the
# route (runs/upp_top_eco_4.rst).
export TOP_ECO_SETUP_REPAIR_MARGIN_PS = 15
# Hold repair leaves the same setup slack on every path that it pads, since its
# buffers' nets are estimated too: with none left, a touch-up hold buffer on
# bf_valid[1]'s input path read 25 ps slower once routed (runs/upp_top_touchup_5.rst).
export TOP_ECO_SETUP_MARGIN_PS = $(TOP_ECO_SETUP_REPAIR_MARGIN_PS)
# Design repair after hold repair aims this many percent under the slew and
# capacitance limits: the sixth attempt's route left 68 pins at SS up to 25% over
# the 320 ps limit, many of them on the hold buffers' nets, which the repair had
# timed on placement estimates.
export TOP_ECO_SLEW_MARGIN = 20
# 1: design, setup and hold repair again with the changed nets on their global
# routes (eco.tcl). Off: its one run, on the seventh attempt, read hold -27.5 ps
# on the global routes where the estimates read +6.0 ps, and its router then ran
# out of memory (runs/upp_top_eco_5.rst).
export TOP_ECO_GROUTE_REPAIR ?= 0

# Free sites on each side of every added cell; pins that lose access (eco_route.tcl)
export TOP_ECO_PADDING_SITES = 1
export TOP_ECO_CLEAR_UM      = 2.0
export TOP_ECO_CLEAR_PINS    = 16
# TOP_ECO_REPAIR_ONLY, when set, stops the ECO before routing and writes
# 5_4_eco_repaired.odb, to judge the repairs.
# 1: the router starts from the guides with every wire dropped (eco_route.tcl).
# The router's pass over v6's kept wires took as long as a full pass, and its
# retry stalled (runs/upp_top_eco_1.rst).
# 2: the same, but the clock nets that the ECO did not change keep their wires, so
# that the route keeps the clock delays that the repairs timed on the extraction.
export TOP_ECO_ROUTE_FRESH   = 2

# Repeaters on output port nets (eco_ports.tcl): a net into a port buffer whose
# input reads over the slew figure at SS gets a repeater every span. Sign-off
# holds 320 ps.
export TOP_ECO_PORT_REPEATER_SLEW_PS = 300
export TOP_ECO_PORT_REPEATER_SPAN_UM = 90
# and so does every net from a partition's pin buffer that is longer than this, the
# scan outputs, of which the fourth attempt's route left 12 short of setup
export TOP_ECO_PORT_REPEATER_LENGTH_UM = 120
export TOP_ECO_PORT_REPEATER_DRIVERS = pin_buffer_*

# Partition clock feeds balanced in the ECO (eco_feeds.tcl): a stacked BUFx12
# stage moved the slacks at a pair's pins by 23.2 ps at SS and 13.2 ps at FF on a
# probe of the fourth attempt's final database (runs/upp_top_eco_4.rst).
export TOP_FEED_STAGE_SS_PS = 23.2
export TOP_FEED_STAGE_FF_PS = 13.2
export TOP_FEED_MAX_STAGES = 8
