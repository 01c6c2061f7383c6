# ORFS design configuration of the upp_part partition
export DESIGN_NAME     = upp_part
export DESIGN_NICKNAME = upp_part
export PLATFORM        = asap7

export PART_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PART_FLOW = $(PART_ROOT)/flow/upp_part

# Sources
# UPP_PART_RTL replaces the RTL list for a flow run on another source set.
include $(PART_FLOW)/rtl.mk
export VERILOG_FILES      = $(if $(UPP_PART_RTL),$(UPP_PART_RTL),$(addprefix $(PART_ROOT)/,$(UPP_PART_SOURCES)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PART_ROOT)/constraints/upp_part_flow.sdc
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corners
# Every stage after synthesis times SS and FF together. The SRAM has one view,
# which goes into both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Settings by stage; each file is an input of its own stage only.
include $(PART_FLOW)/synth.mk
include $(PART_FLOW)/floorplan.mk
include $(PART_FLOW)/place.mk
include $(PART_FLOW)/cts.mk
include $(PART_FLOW)/route.mk
include $(PART_FLOW)/final.mk
