# upp_top: the partition's master in the database taken from PART_VIEWS's LEF.
# The stages up to detailed routing read the partition views named by
# TOP_IMPL_PART_VIEWS (flow/upp_top/top.mk), and the database keeps the master
# that they gave; sign-off compares it with the LEF that it is given (macros
# lef/upp_part: on the packer change's partition the obstructions end at
# 136.751 um where its own LEF gives 136.679). A database's masters cannot be
# changed once read, so the layout goes out as DEF (RELINK_PHASE = def) and is
# read back in a session of its own over the libraries that the flow names now
# (RELINK_PHASE = db).
# RELINK_ODB: the database in, RELINK_DEF: the DEF between, RELINK_OUT: the database out
source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(RELINK_PHASE) eq "def"} {
  load_design $::env(RELINK_ODB) 5_route.sdc
  write_def $::env(RESULTS_DIR)/$::env(RELINK_DEF)
  set block [ord::get_db_block]
  utl::info FLW 9706 "[llength [$block getInsts]] instances and [llength [$block getNets]] nets written as DEF."
} else {
  source_env_var_if_exists PLATFORM_TCL
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  read_def $::env(RESULTS_DIR)/$::env(RELINK_DEF)
  set block [ord::get_db_block]
  utl::info FLW 9707 "[llength [$block getInsts]] instances and [llength [$block getNets]] nets read back."
  set master [[ord::get_db] findMaster upp_part]
  foreach box [$master getObstructions] {
    utl::info FLW 9708 "upp_part obstruction on [[$box getTechLayer] getName]: [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    break
  }
  write_db $::env(RESULTS_DIR)/$::env(RELINK_OUT)
}
