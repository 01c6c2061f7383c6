// Two-entry skid register for one beamformer port.
// The output entry drives the partition's pins and the second entry catches
// the word that arrives while the partition stalls, so in_ready comes from a
// flop and still allows one word a cycle. in_ready is held low unless open,
// which the top drives low while the port or the partition behind it is in
// reset.
module upp_bf_skid #(
  parameter int WIDTH = 150
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic ready_q;
  logic out_valid_q;
  logic skid_valid_q;
  logic [WIDTH-1:0] out_q;
  logic [WIDTH-1:0] skid_q;
  logic in_fire;
  logic out_free;
  logic skid_valid_next;

  assign in_fire = in_valid & ready_q;
  assign out_free = ~out_valid_q | out_ready;
  assign skid_valid_next = ~out_free & (skid_valid_q | in_fire);

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q <= skid_valid_q | in_fire;
      end
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= open & ~skid_valid_next;
  end

  // Data. The second entry loads on every word that meets a full output
  // entry, even one that drains in the same cycle, to keep the partition's
  // ready off its load enable.
  always_ff @(posedge clk) begin
    if (out_free && (skid_valid_q || in_fire)) begin
      out_q <= skid_valid_q ? skid_q : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (in_fire && out_valid_q) begin
      skid_q <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = out_valid_q;
  assign out_data = out_q;

endmodule
