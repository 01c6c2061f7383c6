# upp_part placement settings

export PLACE_DENSITY = 0.60

# Scan chains, stitched after global placement
export POST_GLOBAL_PLACE_TCL = $(PART_FLOW)/post_global_place.tcl
export SCAN_CHAINS       = 12
export SCAN_MAX_FLOPS    = 800
export SCAN_SYNC_PATTERN = *sync*
export SCAN_PORT_BUFFER  = BUFx4_ASAP7_75t_L
# The scan ports sit at the east end of the south edge. Chains cut into vertical
# stripes ended at the stripe's north end, chain 0 at the SRAM channel mouth 275 ps
# from scan_out[0], which failed the top's output setup; horizontal bands end each
# chain at the east end of its band's southern row.
export SCAN_LAYOUT       = bands

# Supplies of cells added during placement
export POST_DETAIL_PLACE_TCL = $(PART_FLOW)/post_detail_place.tcl
