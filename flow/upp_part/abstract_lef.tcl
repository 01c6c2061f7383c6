# upp_part abstract for the top level: pins on the south edge, supply pins on M6
read_db $::env(VIEW_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
