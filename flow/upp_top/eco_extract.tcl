# upp_top parasitics of a routed database (ECO_EXTRACT_ODB) for the ECO, written to
# ECO_EXTRACT_SPEF, with nets named apart from instances (flow/upp_top/net_names.tcl)
# so that every net is annotated. The ECO loads the same database and renames the
# same nets alike.
# Extraction drops the router's patches from the database in memory, so it runs in
# a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_ODB) 5_route.sdc
source $::env(TOP_ROOT)/flow/upp_top/net_names.tcl
utl::info FLW 9690 "[rename_nets_apart] nets renamed apart from instances of the same name."
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_EXTRACT_SPEF)
