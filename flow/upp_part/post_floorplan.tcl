# upp_part after the floorplan: scan flops
source $::env(PART_ROOT)/flow/common/scan.tcl
scan_swap_flops scan_en
