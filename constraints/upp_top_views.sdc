# upp_top, timing views for chip integration (ps, fF)

# Core clock
create_clock -name core_clk -period 1000 [get_ports clk]

# Ports
# No driving cell and no derates: write_timing_model would count the clock port's
# driver into every arc, and the chip applies its own derates to the block's arcs.
# scan_en stays free, so the views keep the scan shift arcs.
set_load 5 [all_outputs]
