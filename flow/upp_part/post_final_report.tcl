# upp_part after the final report: extracted slack by corner, with the port
# budgets read again on the extracted parasitics (flow/common/port_budgets.tcl)
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
source $::env(PART_ROOT)/flow/common/port_budgets.tcl
read_port_budgets $::env(PART_TIMING_SDC)
source $::env(PART_ROOT)/flow/common/slack_report.tcl
report_corner_slack
report_port_skew 50
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
