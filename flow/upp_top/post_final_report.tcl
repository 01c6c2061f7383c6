# After the final report: slack by corner on the extracted parasitics, with the
# port budgets read again on them (flow/common/port_budgets.tcl)
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
source $::env(TOP_ROOT)/flow/common/port_budgets.tcl
read_port_budgets $::env(TOP_TIMING_SDC)
source $::env(TOP_ROOT)/flow/common/slack_report.tcl
report_corner_slack
report_port_skew 50
report_check_types -max_slew -max_capacitance -max_fanout -violators
