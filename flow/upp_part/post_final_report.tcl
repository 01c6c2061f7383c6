# upp_part after the final report: extracted slack by corner
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -format end -group_path_count 1
  report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
