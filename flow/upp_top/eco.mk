# upp_top ECO settings, read by top.mk

# Port skew limit for the ECO's reports
export TOP_ECO_PORT_SKEW_PS = 50

# Clock re-feeds (eco_clock.tcl)
# A port register this far after the port registers' mean at SS, or a register
# clock pin over this slew at SS, is fed again. Sign-off holds 50 ps of port skew
# and 60 ps of clock slew at TT.
# One pass (eco.tcl). On v6 the registers that the re-feeds left read 12 ps later
# at sign-off than on the global routes that the ECO timed them on
# (u_cp_steer.cp_drop[4]: 50.4 and 62.5 ps). Two passes from 40 ps made it worse
# before routing, 74.4 ps with 247 port registers over 50: the second pass fed
# 11 leaves of the steering unit's gated tree from its level-0 and level-1 nets,
# and their taps slowed the rest of that tree. Aimed 10 ps before the mean, the
# first pass found no clock point early enough for the leaf of
# u_cp_steer.g_pin_copy[0].word_q[0], which stood 103.2 ps late
# (runs/upp_top_eco_3.rst).
export TOP_ECO_CLOCK_LATE_PS = 50
export TOP_ECO_CLOCK_SLEW_PS = 55
export TOP_ECO_CLOCK_AIM_PS = 0
export TOP_ECO_CLOCK_PASSES = 1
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
# top alone, and on v6 sign-off read the beamformer inputs' hold into the skid
# registers at least 14 ps worse than the ECO had left them (-7.7 ps at SS against
# +6.2 or more), on
# the same clock drift as above.
export TOP_ECO_HOLD_MARGIN_PS = 12
export TOP_ECO_SETUP_MARGIN_PS = 0
# Design repair aims this many percent under the slew limit. On v6 routing left 54
# pins at SS over 320 ps, up to 401 ps, after the ECO had estimated 37 with no
# margin. A margin of 20% found 832 nets where none found 233 and added 1,435
# buffers against 204, and that run's router stalled on 29 violations in the
# channel between the partition rows (runs/upp_top_eco_3.rst).
export TOP_ECO_SLEW_MARGIN = 0

# Free sites on each side of every added cell; pins that lose access (eco_route.tcl)
export TOP_ECO_PADDING_SITES = 1
export TOP_ECO_CLEAR_UM      = 2.0
export TOP_ECO_CLEAR_PINS    = 16
# TOP_ECO_REPAIR_ONLY, when set, stops the ECO before routing and writes
# 5_4_eco_repaired.odb, to judge the repairs.
# 1: the router starts from the guides with every wire dropped (eco_route.tcl).
# The router's pass over v6's kept wires took as long as a full pass, and its
# retry stalled (runs/upp_top_eco_1.rst).
export TOP_ECO_ROUTE_FRESH   = 1

# Repeaters on output port nets (eco_ports.tcl): a net into a port buffer whose
# input reads over the slew figure at SS gets a repeater every span. Sign-off
# holds 320 ps. A port whose setup slack at SS reads under the slack figure gets
# them too: on v6 the scan outputs that read under 300 ps got none, read up to 374
# ps once routed and missed output setup by up to 63 ps. With a figure of 200 ps in
# place of the slack, 433 nets took repeaters, 387 of them eg_data, which met setup
# (runs/upp_top_eco_3.rst).
export TOP_ECO_PORT_REPEATER_SLEW_PS = 300
export TOP_ECO_PORT_REPEATER_SLACK_PS = 20
export TOP_ECO_PORT_REPEATER_SPAN_UM = 90
