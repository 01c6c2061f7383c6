// C-plane steering with per-partition credits.
// Each cp word is registered in four copies, one placed towards each column, and
// its kind and target bits once more at the pins for the decoder. In the next
// cycle the word is decoded and moves from its column's copy into the column
// register, two cycles in all. A descriptor takes one of its partition's
// sixteen credits or, with none left, is dropped and flagged on cp_drop, while
// configuration packets take no credit and go to their target or to all eight
// partitions.
module upp_cp_steer import upp_pkg::*; (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               port_rst_n,
  input  logic                               scan_en,

  input  logic                               cp_valid,
  output logic                               cp_ready,
  input  logic [95:0]                        cp_data,
  output logic [NUM_PARTS-1:0]               cp_drop,

  output logic [NUM_PARTS-1:0]               part_valid,
  output logic [NUM_CARRIERS-1:0][95:0]      column_data,
  input  logic [NUM_PARTS-1:0]               part_ready,
  input  logic [NUM_PARTS-1:0]               part_credit,
  output logic [NUM_PARTS-1:0]               part_up
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam logic [CREDIT_BITS-1:0] CREDIT_FULL = CREDIT_BITS'(QUEUE_DEPTH);

  logic ready_q;
  logic accept;
  logic word_valid_q;
  logic [95:90] head_q;
  logic [NUM_CARRIERS-1:0][95:0] column_word;
  logic [NUM_CARRIERS-1:0] column_hit;
  logic [NUM_CARRIERS-1:0] column_enable_q;
  logic [NUM_CARRIERS-1:0] column_clk;
  logic [NUM_PARTS-1:0] up_q;
  logic [NUM_PARTS-1:0] return_q;
  logic [NUM_PARTS-1:0][CREDIT_BITS-1:0] credit_q;
  logic [NUM_PARTS-1:0] valid_q;
  logic [NUM_PARTS-1:0] drop_q;
  logic [NUM_CARRIERS-1:0][95:0] column_q;

  logic is_desc;
  logic is_config;
  logic [2:0] desc_part;
  logic config_all;
  logic [2:0] config_part;
  logic [NUM_PARTS-1:0] want;
  logic [NUM_PARTS-1:0] config_hit;
  logic [NUM_PARTS-1:0] has_credit;
  logic [NUM_PARTS-1:0] take;

  // Partition status, registered next to each partition. A partition's
  // cp_ready is low only in its reset, so up_q tells us that its reset, which
  // is pipelined behind ours, is over. A credit pulse counts one cycle after
  // the partition sends it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_q <= '0;
      return_q <= '0;
    end else begin
      up_q <= part_ready;
      return_q <= part_credit;
    end
  end

  // The port reset is one stage ahead of rst_n, so ready falls before
  // the logic behind the port sees its reset.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= &up_q;
    end
  end

  assign accept = cp_valid & ready_q;

  // Pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= accept;
    end
  end

  // The pin registers load in every cycle that cp_ready is high, with or without
  // cp_valid. A word is read only in the cycle after it is accepted: head_q under
  // word_valid_q and each copy by its column register under column_enable_q,
  // both registered from accept. A load without cp_valid therefore changes no
  // output, and the clock gate's enable is a register, off the input path.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      head_q <= cp_data[95:90];
    end
  end

  // Column clock enables, decoded at the pins a cycle ahead
  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      column_hit[c] = 1'b0;
      if (cp_data[95:94] == KIND_DESC) begin
        column_hit[c] = cp_data[93:92] == 2'(c);
      end else if (cp_data[95:94] == KIND_CFG) begin
        column_hit[c] = cp_data[93] || cp_data[92:91] == 2'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_enable_q <= '0;
    end else begin
      column_enable_q <= accept ? column_hit : '0;
    end
  end

  // Pin register copies, one for each column. The copies are equal, so synthesis
  // would merge them back into one register with four loads; keep stops that.
  for (genvar c = 0; c < NUM_CARRIERS; c++) begin : g_pin_copy
    logic [95:0] word_q;

    (* keep *) always_ff @(posedge clk) begin
      if (ready_q) begin
        word_q <= cp_data;
      end
    end

    assign column_word[c] = word_q;
  end

  // Decode
  assign is_desc = word_valid_q && head_q[95:94] == KIND_DESC;
  assign is_config = word_valid_q && head_q[95:94] == KIND_CFG;
  assign desc_part = head_q[93:91];
  assign config_all = head_q[93];
  assign config_part = head_q[92:90];

  // Credits. A return counts before a descriptor decided in the same cycle.
  always_comb begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      want[p] = is_desc && desc_part == 3'(p);
      config_hit[p] = is_config && (config_all || config_part == 3'(p));
      has_credit[p] = credit_q[p] != '0 || return_q[p];
      take[p] = want[p] && has_credit[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      if (!rst_n) begin
        credit_q[p] <= CREDIT_FULL;
      end else if (return_q[p] != take[p]) begin
        credit_q[p] <= return_q[p] ? credit_q[p] + 1'b1 : credit_q[p] - 1'b1;
      end
    end
  end

  // Partition valids and drop pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      drop_q <= '0;
    end else begin
      valid_q <= take | config_hit;
      drop_q <= want & ~has_credit;
    end
  end

  // Column registers, clocked only in a cycle that carries a word for the column
  for (genvar c = 0; c < NUM_CARRIERS; c++) begin : g_column
    upp_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (column_enable_q[c]),
      .test_enable (scan_en),
      .gated_clk   (column_clk[c])
    );

    logic [95:0] data_q;

    always_ff @(posedge column_clk[c]) begin
      data_q <= column_word[c];
    end

    assign column_q[c] = data_q;
  end

  assign cp_ready = ready_q;
  assign cp_drop = drop_q;
  assign part_valid = valid_q;
  assign column_data = column_q;
  assign part_up = up_q;

endmodule
