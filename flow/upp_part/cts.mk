# upp_part clock tree settings

# Tree
# The hook sets the clock wire estimate to the upper layers and takes the SRAMs
# off the tree. BUFx12 drives every level.
export PRE_CTS_TCL      = $(PART_FLOW)/pre_cts.tcl
export CTS_WIRE_LAYER   = M5
export CTS_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUF_LIST     = $(CTS_CLOCK_BUFFER)

# After the tree
# Clock gates whose registers are on average more than GATE_SKEW_PS from the
# mean arrival are moved along the tree, and a gate whose output slew exceeds
# GATE_SLEW_PS at SS is sized up. Port registers are moved to within PORT_SKEW_PS of the mean arrival, and the
# SRAMs join the register tree. Port delays refer to the mean arrival, so the SDC
# is read again once the tree is built and the stock repair inside the tree step
# is skipped. The margins hold for the repair at global routing too; the setup
# margin covers clock gates, whose enables lost 30 ps to the tree's skew.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL       = $(PART_FLOW)/post_cts.tcl
export PART_TIMING_SDC    = $(PART_ROOT)/constraints/upp_part_flow.sdc
export PORT_SKEW_PS       = 25
export GATE_SKEW_PS       = 20
export GATE_ROUNDS        = 8
export GATE_SLEW_PS       = 45
export SRAM_CLOCK_LEAD_PS = 25
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 10

# Clock buffers stand within this distance of an M5 strap (flow/upp_part/straps.tcl),
# after the tree and again in the ECO.
export STRAP_LAYER       = M5
export STRAP_DISTANCE_UM = 3.0
