// The kit's clock-gating cell as a latch and an AND gate, for proofs only
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  reg state;

  always @* if (!CLK) state = ENA | SE;

  assign GCLK = CLK & state;

endmodule
