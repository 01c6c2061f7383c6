# upp_part, scan shift mode (ps, fF)
# Written by flow/common/handoff_sdc.tcl from constraints/upp_part_shift.sdc on the final layout

# Shift clock
create_clock -name scan_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has only a typical view, so it takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Scan enable
# Every scan flop shifts, so SE is held at 1 on the flops themselves. The clock
# gates' test enables stay free, because OpenSTA passes no clock edge through an
# ICG whose SE is held at 1 and the gated flops would go untimed.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]

# Reset
# Reset is held inactive while the chains shift, so no flop is cleared under shift.
set_case_analysis 1 [get_ports rst_n]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, half the shift period on each side of the partition boundary
set inputs [all_inputs -no_clocks]
# Port budgets count from the register nearest the mean arrival of scan_clk at every corner
set outside [get_pins {u_bfp.g_mantissa[0].sample_i[8]$_DFF_P_/CLK}]
set_input_delay -clock scan_clk -reference_pin $outside -max 2500 $inputs
set_input_delay -clock scan_clk -reference_pin $outside -min 0 $inputs
set_output_delay -clock scan_clk -reference_pin $outside -max 2500 [all_outputs]
set_output_delay -clock scan_clk -reference_pin $outside -min 0 [all_outputs]
