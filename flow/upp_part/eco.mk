# upp_part ECO settings, read by part.mk

# Hold margin on the routed database. Flat timing across both levels read hold
# inside a block 4 to 6 ps worse than the block alone.
export ECO_HOLD_MARGIN_PS = 6

# Free sites on each side of every added cell, and the distance from a cell whose
# pin lost its access within which added cells move away
export ECO_PADDING_SITES = 1
export ECO_CLEAR_UM      = 2.0
