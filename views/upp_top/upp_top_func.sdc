# upp_top, functional mode (ps, fF)
# Written by flow/common/handoff_sdc.tcl from constraints/upp_top_func.sdc on the final layout

# Clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Scan enable
# Scan is off in functional mode: every scan flop takes D and every clock gate
# follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# Board drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the register nearest the mean arrival of core_clk at every corner
set outside [get_pins {u_cp_steer.g_pin_copy[1].word_q[89]$_DFF_P_/CLK}]

# Beamformer ingress
set bf_in [get_ports -filter "direction == input" bf_*]
set bf_out [get_ports -filter "direction == output" bf_*]
set_input_delay -clock core_clk -reference_pin $outside -max 400 $bf_in
set_input_delay -clock core_clk -reference_pin $outside -min 0 $bf_in
set_output_delay -clock core_clk -reference_pin $outside -max 450 $bf_out
set_output_delay -clock core_clk -reference_pin $outside -min 0 $bf_out

# C-plane descriptors and configuration
set cp_in [get_ports -filter "direction == input" cp_*]
set cp_out [get_ports -filter "direction == output" cp_*]
set_input_delay -clock core_clk -reference_pin $outside -max 500 $cp_in
set_input_delay -clock core_clk -reference_pin $outside -min 0 $cp_in
set_output_delay -clock core_clk -reference_pin $outside -max 450 $cp_out
set_output_delay -clock core_clk -reference_pin $outside -min 0 $cp_out

# Egress to the framer
set eg_in [get_ports -filter "direction == input" eg_*]
set eg_out [get_ports -filter "direction == output" eg_*]
set_input_delay -clock core_clk -reference_pin $outside -max 500 $eg_in
set_input_delay -clock core_clk -reference_pin $outside -min 0 $eg_in
set_output_delay -clock core_clk -reference_pin $outside -max 450 $eg_out
set_output_delay -clock core_clk -reference_pin $outside -min 0 $eg_out

# Reset and scan
set other_in [get_ports {rst_n scan_en scan_in[*]}]
set other_out [get_ports {scan_out[*]}]
set_input_delay -clock core_clk -reference_pin $outside -max 500 $other_in
set_input_delay -clock core_clk -reference_pin $outside -min 0 $other_in
set_output_delay -clock core_clk -reference_pin $outside -max 450 $other_out
set_output_delay -clock core_clk -reference_pin $outside -min 0 $other_out
