# upp_top touch-up ECO settings, read by top.mk (flow/upp_top/eco_touchup.tcl)

# 1: the final stage starts from the touch-up's database, 0: from the ECO's
TOP_TOUCHUP ?= 1
# Rounds, each on the routed result of the one before and its extraction: the
# nets that a round changes are timed on placement estimates, which read the long
# input nets' slew at 268 ps where their extraction reads 405 ps (seventh attempt),
# so a further round repairs what the route then shows. Each round's router makes
# full passes over the top whatever the change (about 30 minutes each on 8
# threads). The first round of the third form met setup and port skew, and its
# route read hold -26.8 ps at FF on nets that it had timed on estimates, so a
# second round repairs them on its extraction (runs/upp_top_touchup_3.rst). On
# the packer change's top, the second round's leaf feeds moved the clock under
# 547 hold endpoints and its route read hold -0.7 ps at SS and -5.5 ps at FF, so
# a third round repairs without feeds (runs/upp_top_touchup_4.rst).
TOP_TOUCHUP_ROUNDS ?= 3
# From the second round on, the repairs estimate signal nets on this layer's
# resistance and capacitance instead of the platform's mean. The 391 nets that the
# first round estimated ran 14,552 um once routed, 83% of it on nets over 80 um
# with 62% of those on M7, at a length-weighted 21.0 ohm/um (M4 20.3, the
# platform's estimate 32.3); the worst hold miss after its route is on
# bf_data[991]'s input net, 144 um on M7 (runs/upp_top_touchup_3.rst).
export TOP_TOUCHUP_LATER_SIGNAL_LAYER = M4

# A hold buffer on a path that misses setup at SS comes out when every hold path
# through it holds by this much at both corners; the margin covers the buffer's
# own delay (a BUFx2 hold buffer took 30 ps at SS on the seventh attempt) and
# leaves the hold margin below.
export TOP_TOUCHUP_UNPAD_MARGIN_PS = 60
# Setup repair aims this far above zero, for the few nets that the touch-up
# changes and times on placement estimates.
export TOP_TOUCHUP_SETUP_MARGIN_PS = 8
# Hold repair margin above the SDC's 8 ps hold uncertainty, for the repairs' own
# nets, which are estimated. With 8 ps a probe on the seventh attempt's database
# found 443 endpoints to repair, against 28 below zero.
export TOP_TOUCHUP_HOLD_MARGIN_PS = 3
# Hold repair leaves at least this much setup slack on every path that it pads,
# on the estimates: a padded net runs once routed, and on the fourth round of the
# packer change's top a hold buffer that the repair put on bf_valid[1]'s input
# path with no setup margin left the path 25 ps slower after the route than on
# its estimates, -20.9 ps at SS (runs/upp_top_touchup_5.rst).
export TOP_TOUCHUP_HOLD_SETUP_MARGIN_PS = 30
# Design repair aims this many percent under the slew and capacitance limits.
export TOP_TOUCHUP_SLEW_MARGIN = 10
# Repair passes: after each, the nets whose pins changed stay on estimates and
# every other net goes back to the extraction, since a repair re-estimates each net
# that it touches and the long nets then read slower or faster than routed.
export TOP_TOUCHUP_PASSES = 2

# Port skew (flow/upp_top/port_skew.tcl), 1 to size the clock leaves of port
# registers towards the mean arrival before the repairs, in the first round only:
# a later round repairs what the route of the first shows, with the clock as
# routed. On the first round's
# database a probe of these settings read 47.3 and -30.7 ps at SS for the latest
# and earliest port registers, from 63.7 and -51.7 ps, and 39.1 ps at FF.
export TOP_TOUCHUP_PORT_SKEW = 1
# A clock gate whose port registers stand later than the mean by more than
# TOP_TOUCHUP_GATE_LATE_PS on average at SS is fed again on its clock pin, for that
# average less TOP_TOUCHUP_GATE_AIM_PS earlier, through a line of the ECO's clock
# buffers from the nearest point of the clock path above it (TOP_ECO_CLOCK_* in
# eco.mk). On the ECO's database of the packer change, the 142 registers behind
# u_bf_skid3's output gate stood 89.5 to 94.0 ps late, and the 260 behind one gate
# of u_cp_steer 35.0 to 68.0 ps (runs/upp_top_touchup_4.rst). Where the fed gate's
# port registers then stand further than TOP_TOUCHUP_GATE_TOLERANCE_PS from that aim,
# it gets buffers at its clock pin (early) or its line loses some (late), as do
# the leaves fed below. Before the leaves below.
export TOP_TOUCHUP_GATE_LATE_PS = 30
export TOP_TOUCHUP_GATE_AIM_PS = 0
export TOP_TOUCHUP_GATE_TOLERANCE_PS = 15
# A port register still later than the mean by TOP_TOUCHUP_LEAF_LATE_PS at SS after
# the sizing below has its leaf fed again as the ECO does, for the mean plus
# TOP_TOUCHUP_GATE_AIM_PS; one still earlier by as much has its leaf tuned as the
# fed cells are. With the gate fed and the leaves sized, the first try
# read 28 port registers over 50 ps at SS, to 64.0 ps; with 45 ps here, leaves fed
# and tuned, three read 51.1 ps late (runs/upp_top_touchup_4.rst).
export TOP_TOUCHUP_LEAF_LATE_PS = 40
# Rounds after the first, up to this one, feed and tune leaves too (not gates), on
# the extraction of the round before: the first round's repairs left three port
# registers up to 52.0 ps late at SS on its own timing (runs/upp_top_touchup_4.rst).
# Later rounds only repair.
export TOP_TOUCHUP_LEAF_FEED_ROUNDS = 2
# Rounds of tuning of the fed gates and leaves, each timed on estimates
export TOP_TOUCHUP_FEED_TUNE_ROUNDS = 2
# A port register later than the mean by this much at SS has its leaf buffer
# replaced by TOP_TOUCHUP_LATE_LEAF, which loads the level-4 net less (on that
# probe BUFx6f read 53.4 ps alone, BUFx4f 55.7, BUFx8 64.0 and BUFx10 60.5), unless
# its registers' clock slew at SS would then pass TOP_TOUCHUP_CLOCK_SLEW_PS.
export TOP_TOUCHUP_LATE_PS = 40
export TOP_TOUCHUP_LATE_LEAF = BUFx6f_ASAP7_75t_L
export TOP_TOUCHUP_CLOCK_SLEW_PS = 50
# The buffer above such a leaf goes to TOP_TOUCHUP_LATE_DRIVER where the slew at
# the leaf's input passes TOP_TOUCHUP_DRIVER_SLEW_PS at SS (90 to 118 ps at 18 of
# the 27 late leaves, at the far ends of the level-4 nets). With 60 ps it also took
# a repeater whose leaf read 76 ps, and that leaf's registers came 1.4 ps later.
export TOP_TOUCHUP_LATE_DRIVER = BUFx16f_ASAP7_75t_L
export TOP_TOUCHUP_DRIVER_SLEW_PS = 80
# A port register earlier than the mean by this much at SS has its leaf, and up to
# TOP_TOUCHUP_EARLY_LEVELS buffers above it whose leaves are all early, swapped to
# the regular threshold voltage in place (leaves alone read -44.8 ps on that probe;
# with the gated trees' whole chains, -30.7 ps, and 7 hold endpoints under 3 ps at
# FF against 5).
export TOP_TOUCHUP_EARLY_PS = 40
export TOP_TOUCHUP_EARLY_LEVELS = 9
# TOP_TOUCHUP_REPAIR_ONLY, when set, stops the touch-up before routing and writes
# 5_5_touchup_repaired.odb, to judge the repairs.

# Threshold-voltage swaps after the last round (flow/upp_top/eco_swap.tcl): a
# register under TOP_SWAP_SETUP_PS of setup slack at SS gets the buffers of the
# single-load chain above its clock leaf, up to TOP_SWAP_CLOCK_LEVELS of them and
# the leaf, swapped from LVT to RVT one at a time, while its leaf's registers keep
# TOP_SWAP_HOLD_PS of hold and TOP_SWAP_SETUP_PS of setup and their clock slew
# stays under TOP_SWAP_CLOCK_SLEW_PS at SS. A swap of one such buffer (a BUFx12)
# read 6.1 ps later at SS in a probe (runs/upp_top_touchup_3.rst).
export TOP_SWAP_SETUP_PS = 3
export TOP_SWAP_HOLD_PS = 3
export TOP_SWAP_CLOCK_SLEW_PS = 50
export TOP_SWAP_CLOCK_LEVELS = 8
