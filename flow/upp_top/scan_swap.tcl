# Scan flops in place of the plain ones, SE on scan_en
source $::env(TOP_ROOT)/flow/common/scan.tcl
scan_swap_flops scan_en
