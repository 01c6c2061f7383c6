# upp_part final settings

# Final report
# The stock report reads the extracted SPEF once. The hook reads it for each
# corner and reports slack by corner from those parasitics.
export POST_FINAL_REPORT_TCL = $(PART_FLOW)/post_final_report.tcl
