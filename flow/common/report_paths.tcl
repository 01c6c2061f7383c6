# Worst setup paths of a placed block, for the RTL owners
#
# Environment: REPORT_ODB, REPORT_SDC, LIB_FILES, REPORT_OUT (text file),
# REPORT_COUNT (paths, default 20). Parasitics are estimated from placement.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set count [expr {[info exists ::env(REPORT_COUNT)] ? $::env(REPORT_COUNT) : 20}]
set out [open $::env(REPORT_OUT) w]
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set scale [sta::unit_scale time]
set violating 0
foreach vertex_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  incr violating
}
puts $out [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  [expr {$wns / $scale}] [expr {$tns / $scale}] $violating]
puts $out ""
puts $out [format "%-8s %-6s %-60s %s" "slack" "stages" "startpoint" "endpoint"]

foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set points [get_property $path_end points]
  set stages 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr stages }
  }
  # The launching register's own output is no stage.
  set startpoint [get_property $path_end startpoint]
  if {![get_property $startpoint is_port]} { incr stages -1 }
  set start [get_full_name $startpoint]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $out [format "%-8.1f %-6d %-60s %s" [get_property $path_end slack] $stages $start $end]
}
close $out
