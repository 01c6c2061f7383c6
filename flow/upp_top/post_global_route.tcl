# After global routing: slack by corner and the worst paths
report_worst_slack -max
report_worst_slack -min
report_tns
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -format end -group_path_count 1
  report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/5_1_grt_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/5_1_grt_hold_paths.rpt
