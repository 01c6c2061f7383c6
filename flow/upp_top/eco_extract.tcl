# upp_top parasitics of a routed database (ECO_EXTRACT_ODB) for the ECO stage that
# follows, written to ECO_EXTRACT_SPEF: the partition's extraction
# (flow/upp_part/eco_extract.tcl), with the nets named like an instance renamed
# first (flow/upp_top/net_names.tcl), as the ECO renames them after loading the same
# database, so that every net in the SPEF is found.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_ODB) 5_route.sdc
source $::env(TOP_ROOT)/flow/upp_top/net_names.tcl
utl::info FLW 9620 "[rename_nets_apart] nets renamed apart from instances of the same name."
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_EXTRACT_SPEF)
