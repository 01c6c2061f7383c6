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

# Corner and cells
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# Synthesis; the spine modules are kept through mapping so that cells count by module
export SYNTH_SCRIPT = $(TOP_ROOT)/flow/synth/synth.tcl
export SYNTH_KEEP_MODULES = upp_cp_steer* upp_eg_merge* upp_bf_skid*
export SYNTH_CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export SYNTH_CLOCK_GATE_MIN_FLOPS = 4
export ABC_AREA = 0

# Floorplan
export DIE_AREA = 0 0 1060 280
export CORE_AREA = 0 0.27 1060 279.72
export TOP_CHANNEL_UM = 12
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
export TOP_M7_PAIRS_PER_COLUMN = 24
export TOP_UPPER_STRAP_WIDTH = 1.6
export TOP_BUMP_PITCH_UM = 50
export TOP_BUMP_SIZE_UM = 16
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl
export TOP_CENTER_DENSITY = 0.5

# Placement
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 1
# Timing-driven placement starts with remove_buffers, which would take the port buffers out
export GPL_TIMING_DRIVEN = 0
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/port_buffers.tcl

# The top's own chains 96 to 105, stitched once the flops have places; the 12 chains of
# each partition go straight to their ports in the RTL.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export TOP_PART_CHAINS = 12
export TOP_SCAN_CHAINS = 10
export TOP_SCAN_FIRST = 96
export TOP_SCAN_MAX_FLOPS = 800
export TOP_SCAN_BUFFER = BUFx4_ASAP7_75t_L
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/release_regions.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/check_channels.tcl

# Routing layers: signals on M2 to M7 (M1 inside the cells), M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
