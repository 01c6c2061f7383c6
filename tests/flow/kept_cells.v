// Netlist of tests/flow/kept_cells.tcl and tests/flow/padded_cells.tcl: a clock
// buffer and a clock gate on the clock, and scan_en's port buffer driving the
// gate's SE and two scan flops' SE, as at a leaf of the top's scan enable tree.
// The clock buffer's name holds an escaped bracket, as the clock tree's names in
// the top do.
module kept_cells (clk, scan_en, en, d, q);
  input clk, scan_en, en, d;
  output q;
  wire clk_b, gclk, se, q0_n, q1_n, q2_n;
  BUFx4_ASAP7_75t_R \clock_buffer[0] (.A(clk), .Y(clk_b));
  BUFx2_ASAP7_75t_R port_buffer (.A(scan_en), .Y(se));
  ICGx1_ASAP7_75t_R gate (.CLK(clk_b), .ENA(en), .SE(se), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R gated_flop (.CLK(gclk), .D(d), .QN(q0_n));
  SDFHx1_ASAP7_75t_R scan_flop_0 (.CLK(clk_b), .D(d), .SE(se), .SI(q0_n), .QN(q1_n));
  SDFHx1_ASAP7_75t_R scan_flop_1 (.CLK(clk_b), .D(d), .SE(se), .SI(q1_n), .QN(q2_n));
  INVx1_ASAP7_75t_R out_inverter (.A(q2_n), .Y(q));
endmodule
