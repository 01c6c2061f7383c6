# Timing view of one corner of a level from its final layout, in a session of its own
# VIEW_LIBS: the corner's Liberty, with the views of any blocks inside
# VIEW_CELL: the level's module; the library is VIEW_CELL_VIEW_CORNER
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# write_timing_model adds the source latency to every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_CELL)_$::env(VIEW_CORNER) -cell_name $::env(VIEW_CELL) $::env(VIEW_OUT)
