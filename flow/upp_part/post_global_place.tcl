# upp_part after global placement: scan chains
source $::env(PART_ROOT)/flow/common/scan.tcl
scan_stitch_chains -count $::env(SCAN_CHAINS) -max_flops $::env(SCAN_MAX_FLOPS) \
  -sync_pattern $::env(SCAN_SYNC_PATTERN) -buffer $::env(SCAN_PORT_BUFFER) \
  -layout $::env(SCAN_LAYOUT)
