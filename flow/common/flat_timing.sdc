# upp_top read flat, with the upp_part netlists in place of their views (ps, fF)
source $::env(FLAT_MODE_SDC)

# SRAM derate
# A flat read sees the partitions' SRAMs, which have only a typical view, so they take
# the partition's doubled derate. The top's constraints leave it out because the
# partition's own Liberty stands in for the SRAMs there.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
