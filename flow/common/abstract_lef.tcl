# Abstract of a level for the level above: pins and supply pins as placed, every
# routing layer that the layout uses obstructed
read_db $::env(VIEW_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
