# upp_top touch-up ECO settings, read by top.mk (flow/upp_top/eco_touchup.tcl)

# 1: the final stage starts from the touch-up's database, 0: from the ECO's
TOP_TOUCHUP ?= 1
# Rounds, each on the routed result of the one before and its extraction: the
# nets that a round changes are timed on placement estimates, which read the long
# input nets' slew at 268 ps where their extraction reads 405 ps (seventh attempt),
# so a further round repairs what the route then shows. Each round's router makes
# full passes over the top whatever the change (about 30 minutes each on 8
# threads), so one round is the default (runs/upp_top_touchup_1.rst).
TOP_TOUCHUP_ROUNDS ?= 1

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
# Design repair aims this many percent under the slew and capacitance limits.
export TOP_TOUCHUP_SLEW_MARGIN = 10
# TOP_TOUCHUP_REPAIR_ONLY, when set, stops the touch-up before routing and writes
# 5_5_touchup_repaired.odb, to judge the repairs.
