# upp_top: ORFS settings, by stage
export TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/upp_top

export PLATFORM = asap7
export DESIGN_NAME = upp_top
export DESIGN_NICKNAME = upp_top

# Design
# The partition is a black box here, taken from its Liberty view.
TOP_SOURCES = upp_pkg upp_clock_gate upp_reset_stage upp_bf_skid upp_cp_steer upp_eg_merge upp_top
TOP_RTL ?= $(foreach name,$(TOP_SOURCES),$(TOP_ROOT)/rtl/$(name).sv)
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TOP_ROOT)/constraints/upp_top_flow.sdc

# The hardened partition, from its own build
PART_VIEWS ?= $(TOP_ROOT)/build/upp_part
export ADDITIONAL_LEFS = $(PART_VIEWS)/upp_part.lef
export ADDITIONAL_LIBS = $(PART_VIEWS)/upp_part_slow.lib
export ADDITIONAL_GDS = $(wildcard $(PART_VIEWS)/upp_part.gds)
# The kit's SRAMs have no layout, inside the partition's GDS as in the partition's
# own merge; a stand-in partition has none either, and the GDS then keeps an
# empty cell for each.
export GDS_ALLOW_EMPTY = fakeram.*$(if $(ADDITIONAL_GDS),,|upp_part)

# Corners and cells
# Synthesis maps at SS. Every stage after it times SS and FF together, each with the
# partition's view of that corner.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_VIEWS)/upp_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_VIEWS)/upp_part_fast.lib
export ASAP7_USE_VT = LVT RVT

# Synthesis; the spine modules are kept through mapping so that cells count by module
export SYNTH_SCRIPT = $(TOP_ROOT)/flow/synth/synth.tcl
export SYNTH_KEEP_MODULES = upp_cp_steer* upp_eg_merge* upp_bf_skid*
export SYNTH_CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export SYNTH_CLOCK_GATE_MIN_FLOPS = 4
export ABC_AREA = 0

# Floorplan
# The die follows from the partition abstract: four columns and two rows at the partition's
# size, channels of at most 12 um, and the margins below (flow/upp_top/outline.tcl).
export TOP_CHANNEL_UM = 12
export TOP_SIDE_MARGIN_UM = 8.64
export TOP_SOUTH_MARGIN_UM = 9.45
export TOP_NORTH_MARGIN_UM = 9.45
TOP_OUTLINE := $(shell tclsh $(TOP_FLOW)/outline.tcl $(PART_VIEWS)/upp_part.lef $(TOP_CHANNEL_UM) \
  $(TOP_SIDE_MARGIN_UM) $(TOP_SOUTH_MARGIN_UM) $(TOP_NORTH_MARGIN_UM))
ifneq ($(words $(TOP_OUTLINE)),8)
  $(error no outline for the top from $(PART_VIEWS)/upp_part.lef)
endif
export DIE_AREA = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))
export TOP_PIN_PITCH_UM = 0.192
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export TOP_ROW_HALO_UM = 1.08
export MACRO_ROWS_HALO_X = $(TOP_ROW_HALO_UM)
export MACRO_ROWS_HALO_Y = $(TOP_ROW_HALO_UM)
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl

# Power grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export TOP_M7_STRAP_WIDTH = 0.544
export TOP_M7_STRAP_SPACING = 1.0
# An estimate of the drop on the second top's global routes (runs/upp_top_ir_2.rst)
# read 1.92% with 24 M7 pairs a column and 1.8 um upper straps, 1.80% with either
# 48 pairs or 2.0 um straps, and 1.71% with both.
export TOP_M7_PAIRS_PER_COLUMN = 48
export TOP_UPPER_STRAP_WIDTH = 2.0
export TOP_UPPER_STRAPS_PER_BUMP = 8
export TOP_BUMP_PITCH_UM = 50
export TOP_BUMP_SIZE_UM = 16
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl
export TOP_CENTER_DENSITY = 0.5

# Placement
export PLACE_DENSITY = 0.55
# The placer's congestion estimate spreads every net over its bounding box, so the buses
# that cross the lower row on M7 put horizontal demand over partitions that have no
# horizontal layer free. It read 42% of its tiles overflowed whatever it did, while the
# global router finds none, so routability is judged at global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven placement starts with remove_buffers, which would take the port buffers out
export GPL_TIMING_DRIVEN = 0
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/port_buffers.tcl

# The top's own chains 96 to 105, stitched once the flops have places; the 12 chains of
# each partition go straight to their ports in the RTL.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
# Buffer beside each partition pin that drives a top output (pin_buffers.tcl)
export TOP_PIN_BUFFER = BUFx6f_ASAP7_75t_L
export TOP_PART_CHAINS = 12
export TOP_SCAN_CHAINS = 10
export TOP_SCAN_FIRST = 96
export TOP_SCAN_MAX_FLOPS = 800
export TOP_SCAN_BUFFER = BUFx4_ASAP7_75t_L
export TOP_SCAN_ENABLE_LEAF_FANOUT = 24
export TOP_SCAN_ENABLE_BRANCH_FANOUT = 8
export TOP_SCAN_ENABLE_LEAF_BUFFER = BUFx4f_ASAP7_75t_L
export TOP_SCAN_ENABLE_BRANCH_BUFFER = BUFx8_ASAP7_75t_L
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/release_regions.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/check_channels.tcl

# Routing layers: signals on M2 to M7 (M1 inside the cells), M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# The tree reaches each partition's clock pin earlier by the partition's insertion
# delay from its Liberty view (no -no_insertion_delay here).
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export CTS_WIRE_LAYER = M5
# Own clock feeds to the partitions: repeater spacing, and how far ahead of its
# target a feed may arrive
export TOP_CLOCK_FEED_SPACING_UM = 60
export TOP_CLOCK_FEED_TOLERANCE_PS = 10
export CTS_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
# Own trims after the tree: clock gates and ungated registers further than this
# from the mean move along the tree, a gate over this output slew at SS is sized up,
# and leaf nets over this slew at SS on placement estimates are split into groups
# of this many loads within this span.
export TOP_GATE_SKEW_PS = 20
export TOP_GATE_ROUNDS = 8
export TOP_GATE_SLEW_PS = 45
export TOP_LEAF_SLEW_PS = 45
export TOP_LEAF_SINKS = 8
export TOP_LEAF_SPAN_UM = 20
# Sink clusters of at most 10 registers within 20 um. With the builder's own sizes,
# the ready and valid registers of the egress merges and skid banks came 35 to 56
# ps after the spine's mean before any trim, and 69 port registers missed the port
# skew limit after the tree; with these, the worst of them stood 22 to 42 ps after
# it and four missed (runs/upp_top_grt_8.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_CLOCK_BUFFER) \
  -sink_clustering_size 10 -sink_clustering_max_diameter 20

# Timing repair after the tree
# Port delays refer to the mean clock arrival, so the SDC is read again once the tree
# is built and the stock repair inside the tree step is skipped.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export TOP_TIMING_SDC = $(TOP_ROOT)/constraints/upp_top_flow.sdc
# Margins for the change from estimated to routed wires. Hold is repaired after the
# tree without margin: a margin of 10 ps there took 5,549 hold buffers (2,919
# without), and global routing then overflowed at a partition's pins.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 0

# Routing
# Global routing stops on any overflow, so detailed routing never starts from a
# congested database. Slew, capacitance, setup and hold are repaired again on the
# global routes: repaired on placement estimates alone, the routed top had 527 slew
# misses and 184 ps of setup to find on the port wires.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
export TOP_MIN_CLOCK_ROUTING_LAYER = M5
export TOP_GRT_HOLD_MARGIN_PS = 10
export TOP_GRT_REPAIR_ITERATIONS = 1500
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 0

# Final
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/post_final_report.tcl
