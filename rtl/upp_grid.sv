// Ping-pong grid: eight banks in two halves, the ownership of each half and
// its written-PRB map. A half is free, filling or full. We offer the writer a
// half to claim and the reader a half to serve through registered flags that
// are computed together from the same pending flags, so one half is never
// offered to both. A full half is trusted only from its second full cycle,
// when the queue's pending flag already reflects its tag.
module upp_grid import upp_pkg::*; (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // writer ownership
  input  logic                        claim,
  input  logic [10:0]                 claim_tag,
  input  logic                        close,
  input  logic                        close_half,
  output logic                        claim_ok,
  output logic                        claim_half,

  // written-PRB map updates
  input  logic [1:0]                  map_wake,
  input  logic                        map_clear,
  input  logic                        map_set,
  input  logic                        map_half,
  input  logic [8:0]                  map_prb,

  // write port from the channel mouths
  input  logic [1:0][BANKS-1:0]       wr_ce,
  input  logic [BANKS-1:0][7:0]       wr_addr,
  input  logic [BANKS-1:0][127:0]     wr_data,

  // queue and age
  input  logic [1:0]                  pending_now,
  input  logic                        age_tick,
  input  logic [7:0]                  age_limit,
  output logic [1:0]                  half_filling,
  output logic [1:0]                  half_settled,
  output logic [1:0]                  half_fresh,

  // reader
  output logic [1:0]                  half_full,
  output logic [1:0][10:0]            half_tag,
  output logic                        half_older,
  output logic [1:0]                  serve_ok,
  output logic [1:0][NUM_PRB-1:0]     wmap,
  input  logic [1:0]                  rd_busy,
  input  logic [BANKS-1:0]            rd_en,
  input  logic [BANKS-1:0][7:0]       rd_addr,
  input  logic                        rd_half,
  output logic [BANKS-1:0][127:0]     rd_data
);

  logic [1:0]                 claim_now;
  logic [1:0]                 close_now;
  logic [1:0]                 age_hit;
  logic [1:0]                 expire;
  logic [1:0]                 filling_next;
  logic [1:0]                 full_next;
  logic [1:0]                 free_next;
  logic [1:0]                 reclaim_next;
  logic                       older_next;
  logic [1:0][7:0]            half_age;

  logic [1:0][BANKS-1:0]      rd_ce;
  logic [BANKS-1:0][7:0]      rd_addr_mouth;
  logic [BANKS-1:0]           rd_done;
  logic [BANKS-1:0]           rd_done_half;
  logic [1:0][BANKS-1:0][127:0] bank_rdata;

  logic [NUM_PRB-1:0]         prb_bit;

  // ownership events
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      claim_now[h] = claim & (claim_half == 1'(h));
      close_now[h] = close & (close_half == 1'(h));
      age_hit[h] = (age_limit != 8'd0) & (half_age[h] >= age_limit);
      expire[h] = half_full[h] & half_settled[h] & age_hit[h] & ~pending_now[h]
                & ~rd_busy[h] & ~serve_ok[h] & ~claim_now[h];
      filling_next[h] = (claim_now[h] | half_filling[h]) & ~close_now[h];
      full_next[h] = close_now[h] | (half_full[h] & ~claim_now[h] & ~expire[h]);
      free_next[h] = ~filling_next[h] & ~full_next[h];
      reclaim_next[h] = half_full[h] & half_settled[h] & ~pending_now[h] & ~rd_busy[h]
                      & ~serve_ok[h] & ~claim_now[h] & ~expire[h];
    end
  end

  always_comb begin
    if (close_now[0]) begin
      older_next = 1'b1;
    end else if (close_now[1]) begin
      older_next = 1'b0;
    end else begin
      older_next = half_older;
    end
  end

  // half state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_filling <= '0;
      half_full <= '0;
      half_settled <= '0;
      half_fresh <= '0;
      half_older <= 1'b0;
      serve_ok <= '0;
      claim_ok <= 1'b0;
      claim_half <= 1'b0;
    end else begin
      half_filling <= filling_next;
      half_full <= full_next;
      half_settled <= half_full & full_next & ~close_now;
      half_fresh <= claim_now;
      half_older <= older_next;
      for (int h = 0; h < 2; h++) begin
        serve_ok[h] <= half_full[h] & half_settled[h] & pending_now[h] & full_next[h];
      end
      claim_ok <= |free_next | |reclaim_next;
      if (free_next[0]) begin
        claim_half <= 1'b0;
      end else if (free_next[1]) begin
        claim_half <= 1'b1;
      end else if (reclaim_next[0] & reclaim_next[1]) begin
        claim_half <= older_next;
      end else begin
        claim_half <= reclaim_next[1];
      end
    end
  end

  // Tags are reset although no free half is served, so that the queue's
  // matches against an unclaimed half are never unknown.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!rst_n) begin
        half_tag[h] <= '0;
      end else if (claim_now[h]) begin
        half_tag[h] <= claim_tag;
      end
    end
  end

  // age in ticks since the half became full
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (close_now[h]) begin
        half_age[h] <= 8'd0;
      end else if (age_tick && half_full[h] && half_age[h] != 8'hff) begin
        half_age[h] <= half_age[h] + 8'd1;
      end
    end
  end

  // written-PRB maps
  always_comb begin
    for (int p = 0; p < NUM_PRB; p++) begin
      prb_bit[p] = map_set & (map_prb == 9'(p));
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_map
    logic               map_clk;
    logic [NUM_PRB-1:0] written;

    upp_clock_gate u_map_gate (
      .clk         (clk),
      .enable      (map_wake[h]),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      if (!rst_n) begin
        written <= '0;
      end else if (map_half == 1'(h)) begin
        if (map_clear) begin
          written <= prb_bit;
        end else begin
          written <= written | prb_bit;
        end
      end
    end

    assign wmap[h] = written;
  end

  // read command at the channel mouths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ce <= '0;
      rd_done <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        rd_ce[0][b] <= rd_en[b] & ~rd_half;
        rd_ce[1][b] <= rd_en[b] & rd_half;
        rd_done[b] <= rd_ce[0][b] | rd_ce[1][b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rd_en[b]) begin
        rd_addr_mouth[b] <= rd_addr[b];
      end
      rd_done_half[b] <= rd_ce[1][b];
    end
  end

  // banks, instance i holds bank i mod 4 of half i div 4
  for (genvar i = 0; i < 2 * BANKS; i++) begin : g_sram
    localparam int H = i / BANKS;
    localparam int B = i % BANKS;

    upp_sram u_sram (
      .clk   (clk),
      .ce    (wr_ce[H][B] | rd_ce[H][B]),
      .we    (wr_ce[H][B]),
      .addr  (wr_ce[H][B] ? wr_addr[B] : rd_addr_mouth[B]),
      .wdata (wr_data[B]),
      .rdata (bank_rdata[H][B])
    );

  end

  // half-selected read data at the channel mouths
  for (genvar b = 0; b < BANKS; b++) begin : g_read
    logic         read_clk;
    logic [127:0] read_data;

    upp_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (rd_done[b]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data <= rd_done_half[b] ? bank_rdata[1][b] : bank_rdata[0][b];
    end

    assign rd_data[b] = read_data;
  end

endmodule
