// Descriptor queue. Sixteen entries stay in place from arrival to retirement,
// and a matrix of arrival order picks the oldest one, so the index handed to
// the reader stays valid. Each cycle we register which entries match each
// half's tag with an unserved symbol, and from that the oldest match per half.
// Entries retire one a cycle, each with a credit pulse, when every symbol is
// served, when a later slot has finished and no live half still needs them,
// or when their age reaches the limit.
module upp_desc_queue import upp_pkg::*; (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // cp pin register
  input  logic                        cp_wake,
  input  logic                        cp_valid,
  input  logic [95:0]                 cp_data,

  // configuration and age
  input  logic                        round_mode,
  input  logic [7:0]                  age_limit,
  input  logic                        age_tick,

  // halves
  input  logic [1:0][10:0]            half_tag,
  input  logic [1:0]                  half_filling,
  input  logic [1:0]                  half_full,
  input  logic [1:0]                  half_settled,
  input  logic [1:0]                  half_fresh,
  output logic [1:0]                  pending_now,

  // reader
  output logic [1:0]                  next_valid,
  output logic [1:0][3:0]             next_index,
  output desc_t [1:0]                 next_desc,
  input  logic                        take_valid,
  input  logic                        take_half,
  input  logic [3:0]                  take_index,

  output logic                        credit
);

  localparam int Q = QUEUE_DEPTH;
  localparam int PAIRS = Q * (Q - 1) / 2;

  // bit of entry pair (i, j), i < j
  function automatic int pair(input int i, input int j);
    return i * Q - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  logic [Q-1:0]              entry_valid;
  logic [Q-1:0][2:0]         entry_layer;
  logic [Q-1:0][3:0]         entry_slot;
  logic [Q-1:0][13:0]        entry_symbols;
  logic [Q-1:0][13:0]        entry_served;
  logic [Q-1:0][7:0]         entry_age;
  desc_t [Q-1:0]             entry_desc;
  logic [PAIRS-1:0]          first_older;

  logic [1:0][Q-1:0]         match;
  logic [Q-1:0]              retire_cand;

  logic                      is_desc;
  logic [2:0]                new_layer;
  logic [3:0]                new_slot;
  logic [13:0]               new_symbols;
  desc_t                     new_desc;
  logic [9:0]                new_end;
  logic                      new_ok;
  logic                      accept;
  logic                      discard;
  logic [Q-1:0]              free_pick;
  logic [3:0]                free_index;
  logic [Q-1:0]              arrive;

  logic [1:0][2:0]           half_layer;
  logic [1:0][3:0]           half_slot;
  logic [1:0][13:0]          half_symbol;
  logic                      tags_equal;
  logic [1:0]                new_hit;
  logic [1:0]                queued_hit;
  logic [1:0]                finished;
  logic [1:0][Q-1:0]         match_next;
  logic [Q-1:0]              cand_next;
  logic [Q-1:0]              retire;
  logic                      retire_any;
  logic [1:0][3:0]           oldest_index;
  desc_t [1:0]               oldest_desc;

  logic                      unit_enable;
  logic                      unit_clk;
  logic                      unused_cp_bits;

  // arrival decode
  assign is_desc = cp_valid & (cp_data[95:94] == KIND_DESC);
  assign new_layer = cp_data[90:88];
  assign new_slot = cp_data[87:84];
  assign new_symbols = cp_data[41:28];
  assign new_desc.section = cp_data[83:72];
  assign new_desc.start_prb = cp_data[71:63];
  assign new_desc.num_prb = cp_data[62:54];
  assign new_desc.re_mask = cp_data[53:42];
  assign new_desc.width = cp_data[27:23];
  assign new_desc.round = round_mode;
  assign new_end = {1'b0, new_desc.start_prb} + {1'b0, new_desc.num_prb};

  // carrier and partition bits were used by the steering at the top
  assign unused_cp_bits = ^{cp_data[93:91], cp_data[22:0]};

  assign new_ok = (new_desc.num_prb != 9'd0) & (new_end <= 10'(NUM_PRB))
                & (new_desc.re_mask != 12'd0)
                & (new_desc.width >= 5'd8) & (new_desc.width <= 5'd16);

  // lowest free entry
  always_comb begin
    free_pick = '0;
    free_index = 4'd0;
    for (int e = Q - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_pick = '0;
        free_pick[e] = 1'b1;
        free_index = 4'(e);
      end
    end
  end

  // A descriptor that finds the queue full was sent without a credit, so it
  // is dropped and returns none.
  assign accept = is_desc & new_ok;
  assign discard = is_desc & ~new_ok;
  assign arrive = accept ? free_pick : '0;

  // half tags
  for (genvar h = 0; h < 2; h++) begin : g_tag
    assign half_layer[h] = half_tag[h][10:8];
    assign half_slot[h] = half_tag[h][7:4];
    for (genvar s = 0; s < 14; s++) begin : g_symbol
      assign half_symbol[h][s] = (half_tag[h][3:0] == 4'(s));
    end
    assign new_hit[h] = (new_layer == half_layer[h]) & (new_slot == half_slot[h])
                      & |(new_symbols & half_symbol[h]);
  end

  assign tags_equal = (half_tag[0] == half_tag[1]);

  // retirement choice, lowest entry first, never beside a discard credit
  always_comb begin
    retire = '0;
    for (int e = Q - 1; e >= 0; e--) begin
      if (entry_valid[e] && retire_cand[e]) begin
        retire = '0;
        retire[e] = 1'b1;
      end
    end
    if (discard) begin
      retire = '0;
    end
  end

  assign retire_any = |retire;
  assign credit = discard | retire_any;

  // An arriving descriptor counts at once, so that serve_ok and next_* show
  // it one cycle after the pin register. It is the youngest entry, so it is
  // the oldest match only when no queued entry matches.
  for (genvar h = 0; h < 2; h++) begin : g_pending
    assign queued_hit[h] = |match[h];
    assign pending_now[h] = queued_hit[h] | (new_hit[h] & accept & ~&entry_valid);
    assign finished[h] = half_full[h] & half_settled[h] & ~queued_hit[h];
  end

  // matches for the next cycle and retirement rules
  for (genvar e = 0; e < Q; e++) begin : g_entry
    logic [13:0] open_symbols;
    logic        all_served;
    logic        aged;
    logic [1:0]  later;
    logic [1:0]  blocked;

    assign open_symbols = entry_symbols[e] & ~entry_served[e];
    assign all_served = (open_symbols == 14'd0);
    assign aged = (age_limit != 8'd0) & (entry_age[e] >= age_limit);

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic       entry_hit;
      logic       take_hit;
      logic [3:0] distance;

      assign entry_hit = entry_valid[e] & (entry_layer[e] == half_layer[h])
                       & (entry_slot[e] == half_slot[h]) & |(open_symbols & half_symbol[h]);
      assign take_hit = take_valid & (take_index == 4'(e)) & ((take_half == 1'(h)) | tags_equal);
      assign match_next[h][e] = arrive[e] ? new_hit[h] : (entry_hit & ~retire[e] & ~take_hit);

      // a finished layer-symbol of the same layer one to seven slots later,
      // or of any layer two to seven slots later
      assign distance = half_slot[h] - entry_slot[e];
      assign later[h] = finished[h] & ~distance[3] & (distance != 4'd0)
                      & ((half_layer[h] == entry_layer[e]) | (distance != 4'd1));
      assign blocked[h] = (half_filling[h] | half_full[h]) & match[h][e];
    end

    assign cand_next[e] = entry_valid[e] & ~retire[e]
                        & (all_served | aged | (|later & ~|blocked & ~|half_fresh));
  end

  // oldest match of each half
  for (genvar h = 0; h < 2; h++) begin : g_oldest
    logic [Q-1:0] oldest;
    logic [3:0]   index;
    desc_t        desc;

    for (genvar e = 0; e < Q; e++) begin : g_entry
      logic [Q-1:0] ahead;
      for (genvar j = 0; j < Q; j++) begin : g_other
        if (j < e) begin : g_lower
          assign ahead[j] = first_older[pair(j, e)];
        end else if (j > e) begin : g_higher
          assign ahead[j] = ~first_older[pair(e, j)];
        end else begin : g_self
          assign ahead[j] = 1'b0;
        end
      end
      assign oldest[e] = match[h][e] & ~|(match[h] & ahead);
    end

    always_comb begin
      index = 4'd0;
      desc = '0;
      for (int e = 0; e < Q; e++) begin
        index = index | (oldest[e] ? 4'(e) : 4'd0);
        desc = desc | (oldest[e] ? entry_desc[e] : '0);
      end
    end

    assign oldest_index[h] = index;
    assign oldest_desc[h] = desc;
  end

  // unit clock
  always_ff @(posedge clk) begin
    unit_enable <= ~rst_n | cp_wake | cp_valid | |entry_valid;
  end

  upp_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // entry state
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      match <= '0;
      retire_cand <= '0;
      next_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~retire) | arrive;
      match <= match_next;
      retire_cand <= cand_next;
      next_valid <= pending_now;
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (queued_hit[h]) begin
        next_index[h] <= oldest_index[h];
        next_desc[h] <= oldest_desc[h];
      end else begin
        next_index[h] <= free_index;
        next_desc[h] <= new_desc;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int e = 0; e < Q; e++) begin
      if (arrive[e]) begin
        entry_layer[e] <= new_layer;
        entry_slot[e] <= new_slot;
        entry_symbols[e] <= new_symbols;
        entry_desc[e] <= new_desc;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int e = 0; e < Q; e++) begin
      if (arrive[e]) begin
        entry_served[e] <= 14'd0;
      end else if (take_valid && take_index == 4'(e)) begin
        entry_served[e] <= entry_served[e] | half_symbol[take_half];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int e = 0; e < Q; e++) begin
      if (arrive[e]) begin
        entry_age[e] <= 8'd0;
      end else if (age_tick && entry_valid[e] && entry_age[e] != 8'hff) begin
        entry_age[e] <= entry_age[e] + 8'd1;
      end
    end
  end

  // arrival order
  always_ff @(posedge unit_clk) begin
    for (int i = 0; i < Q; i++) begin
      for (int j = 0; j < Q; j++) begin
        if (j > i && arrive[j]) begin
          first_older[pair(i, j)] <= 1'b1;
        end else if (j > i && arrive[i]) begin
          first_older[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

endmodule
