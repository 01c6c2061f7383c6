# After global routing: slack by corner and the worst paths
source $::env(TOP_ROOT)/flow/common/slack_report.tcl
report_corner_slack
report_port_skew 50
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/5_1_grt_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/5_1_grt_hold_paths.rpt
