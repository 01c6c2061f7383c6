# upp_part, place-and-route constraints (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has only a typical view, so it takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, 500 ps on each side of the partition boundary
# Hold budgets: an input may change 50 ps before the mean clock arrival, and an
# output must hold 25 ps after it. The partition's views then ask that much less
# hold at their inputs and give that much more clock-to-output at their outputs,
# which the top's paths into and out of a partition share with the partition's
# clock feed (at FF the first top missed hold into the partitions by up to
# 135 ps). Sign-off's modes keep their own budgets.
set inputs [all_inputs -no_clocks]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 500 $inputs
set_input_delay {*}$outside -min -50 $inputs
set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min -25 [all_outputs]

# Scan enable
# scan_en has no case analysis here, unlike in both sign-off modes. With the clock
# gates' test enables held, OpenSTA passes no clock through them and the flow would
# repair no hold on the gated flops' scan paths.
# scan_en is static in functional mode and switches only while the chains shift,
# where sign-off's shift mode gives it 2.5 ns of the 5 ns period. At the core clock
# the flow would rebuild its tree to every flop and clock gate for a speed it never
# needs, so its setup is bounded by the shift budget instead.
set_max_delay 2500 -from [get_ports scan_en]
