# upp_part ECO settings, read by part.mk

# Limits that the ECO works to on the routed database, at the slow corner and
# with extracted parasitics. Sign-off allows 60 ps of clock-pin slew at the
# typical corner and 50 ps between a port register and the mean arrival; routed
# clock wires read about as slow at SS as at TT.
export CLOCK_SLEW_PS = 50
export PORT_ECO_PS   = 40

# Clock buffers stand within this distance of an M5 strap.
export STRAP_LAYER        = M5
export STRAP_DISTANCE_UM  = 3.0

# The clock repairs (slew buffers, port-register stage, buffer moves) are off: in
# the first ECO their rebuilt clock nets did not route (see eco.tcl).
export ECO_CLOCK_REPAIR = 0
