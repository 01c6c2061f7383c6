# upp_part timing view of one corner from the final layout, in a session of its own
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# write_timing_model adds the source latency to every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name upp_part_$::env(VIEW_CORNER) -cell_name upp_part $::env(VIEW_OUT)
