# The top's own scan chains
source $::env(TOP_ROOT)/flow/common/scan.tcl
scan_stitch_chains -count $::env(TOP_SCAN_CHAINS) -first $::env(TOP_SCAN_FIRST) \
  -max_flops $::env(TOP_SCAN_MAX_FLOPS) -buffer $::env(TOP_SCAN_BUFFER)
