// Beamformer writer. We take words from the pin buffer, claim a half of the
// grid at each first word and write word k of PRB p to grid word w = 3p + k,
// that is bank w mod 4 at address w div 4. The write goes through one
// register stage here and one at the channel mouth of its bank pair. Words
// outside a layer-symbol, PRBs of 273 or more and a fourth word of one PRB are
// accepted and dropped.
module upp_writer import upp_pkg::*; (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // head of the pin buffer
  input  logic                       in_valid,
  input  logic                       in_wake,
  input  logic                       in_first,
  input  logic                       in_last,
  input  logic [8:0]                 in_prb,
  input  logic [10:0]                in_tag,
  input  logic [127:0]               in_data,
  output logic                       in_pop,

  // half ownership
  input  logic                       claim_ok,
  input  logic                       claim_half,
  output logic                       claim,
  output logic [10:0]                claim_tag,
  output logic                       close,
  output logic                       close_half,

  // written-PRB map
  output logic [1:0]                 map_wake,
  output logic                       map_clear,
  output logic                       map_set,
  output logic                       map_half,
  output logic [8:0]                 map_prb,

  // write port at the channel mouths
  output logic [1:0][BANKS-1:0]      wr_ce,
  output logic [BANKS-1:0][7:0]      wr_addr,
  output logic [BANKS-1:0][127:0]    wr_data
);

  logic              open;
  logic              cur_half;
  logic [8:0]        prev_prb;
  logic [1:0]        prev_index;

  logic              force_close;
  logic              in_layer;
  logic [1:0]        word_index;
  logic              word_ok;
  logic              word_write;
  logic              word_half;
  logic [7:0]        addr0;
  logic [7:0]        addr1;
  logic [7:0]        addr2;
  logic [7:0]        word_addr;
  logic [1:0]        word_bank;

  logic              a_valid;
  logic              a_claim;
  logic              a_half;
  logic [8:0]        a_prb;
  logic [BANKS-1:0]  a_bank;
  logic [7:0]        a_addr;
  logic [127:0]      a_data;

  logic              unit_enable;
  logic              unit_clk;

  // word decision
  assign force_close = in_valid & in_first & open;
  assign in_pop = in_valid & ~force_close & (~in_first | claim_ok);
  assign claim = in_valid & in_first & ~open & claim_ok;
  assign claim_tag = in_tag;
  assign in_layer = in_pop & (open | in_first);

  always_comb begin
    if (in_first || in_prb != prev_prb) begin
      word_index = 2'd0;
    end else if (prev_index == 2'd3) begin
      word_index = 2'd3;
    end else begin
      word_index = prev_index + 2'd1;
    end
  end

  assign word_ok = (in_prb < 9'(NUM_PRB)) & (word_index != 2'd3);
  assign word_write = in_layer & word_ok;
  assign word_half = in_first ? claim_half : cur_half;

  assign close = force_close | (in_layer & in_last);
  assign close_half = force_close ? cur_half : word_half;

  // Address of each word of the PRB, so that the adders do not wait for the
  // word index. The bank is (k - p) mod 4, since 3p + k and k - p are equal
  // modulo 4.
  assign addr0 = 8'(({in_prb, 1'b0} + {1'b0, in_prb}) >> 2);
  assign addr1 = 8'(({in_prb, 1'b1} + {1'b0, in_prb}) >> 2);
  assign addr2 = 8'(({in_prb, 1'b0} + {1'b0, in_prb} + 10'd2) >> 2);
  assign word_bank = word_index - in_prb[1:0];

  always_comb begin
    case (word_index)
      2'd0: word_addr = addr0;
      2'd1: word_addr = addr1;
      default: word_addr = addr2;
    endcase
  end

  // unit clock
  always_ff @(posedge clk) begin
    unit_enable <= ~rst_n | in_wake | in_pop | a_valid;
  end

  upp_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // layer-symbol state
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      cur_half <= 1'b0;
    end else begin
      if (force_close) begin
        open <= 1'b0;
      end else if (in_layer) begin
        open <= ~in_last;
      end
      if (claim) begin
        cur_half <= claim_half;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (in_layer) begin
      prev_prb <= in_prb;
      prev_index <= word_index;
    end
  end

  // first stage
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_claim <= 1'b0;
      a_bank <= '0;
    end else begin
      a_valid <= word_write;
      a_claim <= claim;
      for (int b = 0; b < BANKS; b++) begin
        a_bank[b] <= word_write & (word_bank == 2'(b));
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (in_layer) begin
      a_half <= word_half;
      a_prb <= in_prb;
      a_addr <= word_addr;
      a_data <= in_data;
    end
  end

  // written-map update, one cycle after the word
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      map_wake[h] <= ~rst_n | (in_layer & (word_half == 1'(h)));
    end
  end

  assign map_clear = a_claim;
  assign map_set = a_valid;
  assign map_half = a_half;
  assign map_prb = a_prb;

  // channel mouth registers
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      wr_ce <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        wr_ce[0][b] <= a_bank[b] & ~a_half;
        wr_ce[1][b] <= a_bank[b] & a_half;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_mouth
    logic         mouth_clk;
    logic [7:0]   mouth_addr;
    logic [127:0] mouth_data;

    upp_clock_gate u_mouth_gate (
      .clk         (clk),
      .enable      (a_bank[b]),
      .test_enable (scan_en),
      .gated_clk   (mouth_clk)
    );

    always_ff @(posedge mouth_clk) begin
      mouth_addr <= a_addr;
      mouth_data <= a_data;
    end

    assign wr_addr[b] = mouth_addr;
    assign wr_data[b] = mouth_data;
  end

endmodule
