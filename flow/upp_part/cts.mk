# upp_part clock tree settings

# Tree
# The hook sets the clock wire estimate to the upper layers and takes the SRAMs
# off the tree; BUFx12 drives every level.
export PRE_CTS_TCL      = $(PART_FLOW)/pre_cts.tcl
export CTS_WIRE_LAYER   = M5
export CTS_BUF_LIST     = BUFx12_ASAP7_75t_L

# Timing repair after the tree
# Port delays refer to the mean clock arrival, so the SDC is read again once
# the tree is built and the stock repair inside the tree step is skipped.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL       = $(PART_FLOW)/post_cts.tcl
export PART_TIMING_SDC    = $(PART_ROOT)/constraints/upp_part_flow.sdc
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10
