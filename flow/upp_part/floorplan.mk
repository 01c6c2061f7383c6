# upp_part floorplan settings

# Outline, 2:1
# The first repaired placement held 7,291 um2 of cells and taps beside 11,236 um2
# of SRAM. With the 16% of cell growth expected from the tree, hold and repair
# (8% to 24% in the plan), 53% needs about 36,700 um2 of core. The core top lies on
# a row and leaves the SRAMs' bottom edge on the M4 pitch, so their pins meet the tracks.
export DIE_AREA  = 0 0 274.32 137.16
export CORE_AREA = 1.08 1.08 273.24 136.08

# Pins, then scan flops
export FOOTPRINT_TCL      = $(PART_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PART_FLOW)/post_floorplan.tcl

# SRAMs, taps and power grid
export MACRO_PLACEMENT_TCL = $(PART_FLOW)/macros.tcl
export SRAM_CHANNEL_UM     = 16
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(PART_FLOW)/pdn.tcl

# Routing layers, read from the floorplan on
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
