// One stage of the reset pipeline, placed next to the logic it resets.
// The copies share their input, so synthesis would merge them into one flop
// that drives the whole spine. Keeping the hierarchy keeps one flop per copy.
(* keep_hierarchy *)
module upp_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
  end

endmodule
