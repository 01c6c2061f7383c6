// Miter of upp_writer against a generated copy (tests/proofs/run.sh)
module writer_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         in_valid,
  input logic         in_wake,
  input logic         in_first,
  input logic         in_last,
  input logic [8:0]   in_prb,
  input logic [10:0]  in_tag,
  input logic [127:0] in_data,
  input logic         claim_ok,
  input logic         claim_half
);

  logic             design_pop;
  logic             design_claim;
  logic [10:0]      design_tag;
  logic             design_close;
  logic             design_close_half;
  logic [1:0]       design_wake;
  logic             design_clear;
  logic             design_set;
  logic             design_half;
  logic [8:0]       design_prb;
  logic [1:0][3:0]  design_ce;
  logic [3:0][7:0]  design_addr;
  logic [3:0][127:0] design_data;

  logic             copy_pop;
  logic             copy_claim;
  logic [10:0]      copy_tag;
  logic             copy_close;
  logic             copy_close_half;
  logic [1:0]       copy_wake;
  logic             copy_clear;
  logic             copy_set;
  logic             copy_half;
  logic [8:0]       copy_prb;
  logic [1:0][3:0]  copy_ce;
  logic [3:0][7:0]  copy_addr;
  logic [3:0][127:0] copy_data;

  upp_writer u_design (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_wake    (in_wake),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_prb     (in_prb),
    .in_tag     (in_tag),
    .in_data    (in_data),
    .in_pop     (design_pop),
    .claim_ok   (claim_ok),
    .claim_half (claim_half),
    .claim      (design_claim),
    .claim_tag  (design_tag),
    .close      (design_close),
    .close_half (design_close_half),
    .map_wake   (design_wake),
    .map_clear  (design_clear),
    .map_set    (design_set),
    .map_half   (design_half),
    .map_prb    (design_prb),
    .wr_ce      (design_ce),
    .wr_addr    (design_addr),
    .wr_data    (design_data)
  );

  upp_writer_copy u_copy (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_wake    (in_wake),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_prb     (in_prb),
    .in_tag     (in_tag),
    .in_data    (in_data),
    .in_pop     (copy_pop),
    .claim_ok   (claim_ok),
    .claim_half (claim_half),
    .claim      (copy_claim),
    .claim_tag  (copy_tag),
    .close      (copy_close),
    .close_half (copy_close_half),
    .map_wake   (copy_wake),
    .map_clear  (copy_clear),
    .map_set    (copy_set),
    .map_half   (copy_half),
    .map_prb    (copy_prb),
    .wr_ce      (copy_ce),
    .wr_addr    (copy_addr),
    .wr_data    (copy_data)
  );

  // The clock toggles in every step and the inputs change only with its rising
  // edge, so the gate latches see a real clock.
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    if (started) begin
      assume (clk == !$past(clk));
      if (!$rose(clk))
        assume ($stable({rst_n, scan_en, in_valid, in_wake, in_first, in_last, in_prb, in_tag,
                         in_data, claim_ok, claim_half}));
    end
  end

  // The partition's pin buffer raises its head only in a cycle after in_wake
  // (its next count) with the port out of reset.
  reg wake_seen = 1'b0;
  reg reset_last = 1'b1;
  reg reset_before = 1'b1;

  always @(posedge clk) begin
    wake_seen <= in_wake & rst_n;
    reset_last <= rst_n;
    reset_before <= reset_last;
  end

  initial assume (!rst_n);

  always @* begin
    assume (!in_valid || wake_seen);
`ifndef FREE_RESET
    // a reset lasts at least two cycles (the specification asks for 16)
    if (!reset_last && reset_before)
      assume (!rst_n);
`endif
  end

  // every output, and address and data only where a write is enabled
  always @* begin
    assert ({design_pop, design_claim, design_tag, design_close, design_wake, design_clear,
             design_set, design_half, design_prb, design_ce}
            == {copy_pop, copy_claim, copy_tag, copy_close, copy_wake, copy_clear,
                copy_set, copy_half, copy_prb, copy_ce});
    if (design_close)
      assert (design_close_half == copy_close_half);
    for (int b = 0; b < 4; b++)
      if (design_ce[0][b] | design_ce[1][b])
        assert ({design_addr[b], design_data[b]} == {copy_addr[b], copy_data[b]});
  end

endmodule
