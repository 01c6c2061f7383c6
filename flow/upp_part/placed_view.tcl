# upp_part views from the placed database, for the top's synthesis and early checks
# before the partition is routed; one corner a session, wires estimated from placement
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

if {$::env(VIEW_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
} else {
  write_timing_model -library_name upp_part_$::env(VIEW_CORNER) -cell_name upp_part $::env(VIEW_OUT)
}
