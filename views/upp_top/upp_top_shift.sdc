# upp_top, scan shift mode (ps, fF)
# Written by flow/common/handoff_sdc.tcl from constraints/upp_top_shift.sdc on the final layout

# Shift clock
create_clock -name scan_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Scan enable
# The synthesized netlist has no scan flops yet, since the flow swaps them in after the
# floorplan, so the mode holds nothing there.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
  # Every scan flop of the top shifts, so SE is held at 1 on the flops themselves. The
  # clock gates' test enables stay free, because OpenSTA passes no clock edge through
  # an ICG whose SE is held at 1 and the gated flops would go untimed.
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]
}

# Reset
# Reset is held inactive while the chains shift, so no flop is cleared under shift.
set_case_analysis 1 [get_ports rst_n]

# Board drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port, as shares of the shift period: inputs 50%, outputs 45%
# Port budgets count from the register nearest the mean arrival of scan_clk at every corner
set outside [get_pins {u_cp_steer.g_pin_copy[1].word_q[89]$_DFF_P_/CLK}]
set inputs [all_inputs -no_clocks]
set_input_delay -clock scan_clk -reference_pin $outside -max 2500 $inputs
set_input_delay -clock scan_clk -reference_pin $outside -min 0 $inputs
set_output_delay -clock scan_clk -reference_pin $outside -max 2250 [all_outputs]
set_output_delay -clock scan_clk -reference_pin $outside -min 0 [all_outputs]
