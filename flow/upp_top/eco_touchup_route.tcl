# upp_top touch-up ECO: the detailed route of a round, in a session of its own
# (flow/upp_top/eco_touchup.tcl writes its input). A pin that loses its access
# points stops the session (DRT-1231); its name goes into 5_5_touchup_stuck.txt,
# and the next session clears it before routing (flow/common/eco_route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_touchup_preroute.odb 5_route.sdc
source $::env(TOP_ROOT)/flow/common/clock_gates.tcl
source $::env(TOP_ROOT)/flow/common/eco_nets.tcl
source $::env(TOP_ROOT)/flow/upp_top/eco_global_route.tcl
set block [ord::get_db_block]
set kept {}
foreach net [eco_clock_and_scan_nets $block clk scan_en] { dict set kept [get_full_name $net] 1 }
set file [open $::env(RESULTS_DIR)/5_5_touchup_added.txt]
set added [split [string trim [read $file]] "\n"]
close $file
utl::info FLW 9701 "[llength $added] cells added by the touch-up, [dict size $kept] clock and scan enable nets kept."
source $::env(TOP_ROOT)/flow/common/eco_route.tcl
route_eco $added $kept $::env(REPORTS_DIR)/5_5_touchup_$::env(TOP_TOUCHUP_ROUND)_drc.rpt $::env(TOP_ECO_CLEAR_UM) \
  $::env(TOP_ECO_CLEAR_PINS) 0 $::env(RESULTS_DIR)/5_5_touchup_stuck.txt
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_5_touchup.odb
