# upp_part, functional mode (ps, fF)
# Written by flow/common/handoff_sdc.tcl from constraints/upp_part_func.sdc on the final layout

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

# Scan enable
# Scan is off in functional mode: every scan flop takes D and every clock gate
# follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, 500 ps on each side of the partition boundary
set inputs [all_inputs -no_clocks]
# Port budgets count from the register nearest the mean arrival of core_clk at every corner
set outside [get_pins {u_bfp.g_mantissa[0].sample_i[8]$_DFF_P_/CLK}]
set_input_delay -clock core_clk -reference_pin $outside -max 500 $inputs
set_input_delay -clock core_clk -reference_pin $outside -min 0 $inputs
set_output_delay -clock core_clk -reference_pin $outside -max 500 [all_outputs]
set_output_delay -clock core_clk -reference_pin $outside -min 0 [all_outputs]
