# upp_part ECO settings, read by part.mk

# Hold margin on the routed database. Flat timing across both levels read hold
# inside a block 4 to 6 ps worse than the block alone.
export ECO_HOLD_MARGIN_PS = 6
# Setup slack that the hold repair must leave
export ECO_SETUP_MARGIN_PS = 10

# Register clock-pin slew at SS over which a clock leaf is split (eco.tcl).
# Sign-off holds 60 ps at TT. On run 3 the leaf that missed it read 79.9 ps at SS
# (75.9 at TT), a writer leaf at 70.4 ps passed, and every other leaf read at most
# 58.6 ps.
export ECO_LEAF_SLEW_PS = 60

# Free sites on each side of every added cell; around a cell whose pin lost its
# access, the distance within which added cells move away and nets of up to
# ECO_CLEAR_PINS pins are routed again
export ECO_PADDING_SITES = 1
export ECO_CLEAR_UM      = 2.0
export ECO_CLEAR_PINS    = 16

# Threshold-voltage swaps (eco_swap.tcl): hold and setup that a swap must leave,
# and the register clock-pin slew at SS over which a clock driver is swapped.
# Sign-off allows 60 ps at TT, where routed clock pins read a little faster.
export ECO_SWAP_HOLD_PS        = 5
export ECO_SWAP_SETUP_PS       = 10
export ECO_SWAP_CLOCK_SLEW_PS  = 60
