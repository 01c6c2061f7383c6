# Worst slack, TNS and the worst endpoint of each check at each corner
proc report_corner_slack {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
  }
}
