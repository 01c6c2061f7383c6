# upp_part ECO settings, read by part.mk

# Limits that the ECO works to on the routed database, at the slow corner and
# with extracted parasitics. Sign-off allows 60 ps of clock-pin slew at the
# typical corner and 50 ps between a port register and the mean arrival; routed
# clock wires read about as slow at SS as at TT.
export CLOCK_SLEW_PS = 50
export PORT_ECO_PS   = 40

# Clock repairs (slew buffers, port-register stage, buffer moves). Their rebuilt
# nets take the default routing rule (see eco.tcl).
export ECO_CLOCK_REPAIR = 1

# Hold margin on the routed database. Flat timing across both levels read hold
# inside a block 4 to 6 ps worse than the block alone.
export ECO_HOLD_MARGIN_PS = 6

# Free sites on each side of every added cell
export ECO_PADDING_SITES = 1
