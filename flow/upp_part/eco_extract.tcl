# upp_part parasitics of a routed database (ECO_EXTRACT_ODB) for the ECO stage that
# follows, written to ECO_EXTRACT_SPEF
# Extraction drops the router's patches from the database in memory, so it runs
# in a session of its own and the ECO reads the routed database afresh.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_ODB) 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_EXTRACT_SPEF)
