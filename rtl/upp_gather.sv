// Read scheduler. We serve the queued descriptors of a full half one after
// another as the sections of one message, and for each section issue groups of
// up to four word reads, at most one per bank. The next group depends only on
// the position of the current word in its PRB and on the residue held by the
// compaction, so the running sums of selected REs are tabled when a section is
// loaded and the group decision closes in one cycle.
module upp_gather import upp_pkg::*; (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // grid and queue
  input  logic [1:0]                  half_full,
  input  logic [1:0][10:0]            half_tag,
  input  logic                        half_older,
  input  logic [1:0]                  serve_ok,
  input  logic [1:0]                  next_valid,
  input  logic [1:0][3:0]             next_index,
  input  desc_t [1:0]                 next_desc,
  input  logic [1:0][NUM_PRB-1:0]     wmap,
  output logic [1:0]                  rd_busy,
  output logic                        take_valid,
  output logic                        take_half,
  output logic [3:0]                  take_index,

  // read command
  output logic [BANKS-1:0]            rd_en,
  output logic [BANKS-1:0][7:0]       rd_addr,
  output logic                        rd_half,

  // section headers
  output logic                        hdr_valid,
  input  logic                        hdr_ready,
  output logic                        hdr_msg_first,
  output logic [10:0]                 hdr_tag,
  output desc_t                       hdr_desc,

  // group records to the compaction
  output logic                        grp_early,
  output logic                        grp_valid,
  output logic [BANKS-1:0]            grp_word_valid,
  output logic [BANKS-1:0][3:0]       grp_word_mask,
  output logic [BANKS-1:0]            grp_word_zero,
  output logic [BANKS-1:0]            grp_word_first,
  output logic [BANKS-1:0]            grp_word_last,
  output logic [BANKS-1:0][2:0]       grp_word_offset,
  output logic [1:0]                  grp_residue,
  output logic [2:0]                  grp_total,
  output logic                        grp_sec_first,
  output logic                        grp_sec_last,
  output logic                        grp_msg_last,
  output logic [4:0]                  grp_width,
  output logic                        grp_round,
  input  logic                        beat_taken
);

  // The queue shows the entry after a taken one two cycles after take_valid,
  // so next_* of that half is ignored in the take_valid cycle and the next.
  localparam int TAKE_SETTLE = 2;
  localparam int HDR_DEPTH = 4;
  localparam int CREDIT_BITS = $clog2(RE_FIFO_BEATS + 1);
  localparam int MAP_BITS = 8 * ((NUM_PRB + 15) / 8);

  typedef struct packed {
    logic        msg_first;
    logic [10:0] tag;
    desc_t       desc;
  } header_t;

  function automatic logic [1:0] following(input logic [2:0] used, input logic [1:0] pos);
    logic [1:0] pos1;
    logic [1:0] pos2;
    pos1 = (pos == 2'd2) ? 2'd0 : pos + 2'd1;
    pos2 = (pos1 == 2'd2) ? 2'd0 : pos1 + 2'd1;
    if (used[pos1]) begin
      return pos1;
    end else if (used[pos2]) begin
      return pos2;
    end
    return pos;
  endfunction

  function automatic logic [1:0] distance(input logic [1:0] from, input logic [1:0] to);
    if (to > from) begin
      return to - from;
    end
    return to + 2'd3 - from;
  endfunction

  // The next selected words from a position depend only on which positions
  // of a PRB are selected, so the walk is a constant table of 32 entries.
  typedef struct packed {
    logic [4:0][3:0] offset;
    logic [4:0][1:0] pos;
    logic [4:0][2:0] prb;
  } walk_t;

  function automatic logic [19:0] walk_offsets(input logic [2:0] used, input logic [1:0] start);
    logic [19:0] offsets;
    logic [1:0] pos;
    logic [3:0] offset;
    pos = start;
    offset = 4'd0;
    for (int j = 0; j < 5; j++) begin
      offsets[4 * j +: 4] = offset;
      offset = offset + 4'(distance(pos, following(used, pos)));
      pos = following(used, pos);
    end
    return offsets;
  endfunction

  function automatic walk_t walk_from(input logic [2:0] used, input logic [1:0] start);
    logic [9:0] positions;
    logic [14:0] prbs;
    logic [1:0] pos;
    logic [2:0] prb;
    pos = start;
    prb = 3'd0;
    for (int j = 0; j < 5; j++) begin
      positions[2 * j +: 2] = pos;
      prbs[3 * j +: 3] = prb;
      prb = prb + 3'(following(used, pos) <= pos);
      pos = following(used, pos);
    end
    return {walk_offsets(used, start), positions, prbs};
  endfunction

  localparam int WALK_BITS = $bits(walk_t);

  function automatic logic [32 * WALK_BITS - 1:0] walk_table();
    logic [32 * WALK_BITS - 1:0] table_out;
    for (int i = 0; i < 32; i++) begin
      table_out[i * WALK_BITS +: WALK_BITS] = walk_from(3'(i >> 2), 2'(i));
    end
    return table_out;
  endfunction

  // bit j - 1: the first j + 1 words of the walk sit in different banks
  function automatic logic [95:0] bank_fit_table();
    logic [95:0] table_out;
    logic [19:0] offsets;
    logic fit;
    for (int i = 0; i < 32; i++) begin
      offsets = walk_offsets(3'(i >> 2), 2'(i));
      fit = 1'b1;
      for (int j = 1; j < 4; j++) begin
        for (int e = 0; e < j; e++) begin
          if (offsets[4 * e +: 2] == offsets[4 * j +: 2]) begin
            fit = 1'b0;
          end
        end
        table_out[3 * i + j - 1] = fit;
      end
    end
    return table_out;
  endfunction

  localparam logic [32 * WALK_BITS - 1:0] WALK = walk_table();
  localparam logic [95:0] BANK_FIT = bank_fit_table();

  // port monitor
  logic                       msg_active;
  logic                       msg_half;
  logic [1:0][1:0]            settle_count;
  logic                       candidate_half;
  logic                       candidate_ok;
  logic                       closing_ok;
  logic                       start_now;
  logic                       continue_now;
  logic                       take_now;
  logic                       take_sel;
  logic                       message_end;

  // prefetched descriptor
  logic                       p0_valid;
  logic                       p0_half;
  logic                       p0_msg_first;
  logic [2:0][3:0]            p0_mask;
  logic [2:0]                 p0_used;
  logic [2:0][2:0]            p0_count;
  logic [1:0]                 p0_first_pos;
  logic [1:0]                 p0_last_pos;
  logic [8:0]                 p0_start;
  logic [8:0]                 p0_length;
  logic [4:0]                 p0_width;
  logic                       p0_round;

  // header queue
  header_t [HDR_DEPTH-1:0]    hdr_entry;
  logic [2:0]                 hdr_count;
  logic                       hdr_space;
  logic                       hdr_pop;
  header_t                    hdr_in;

  // credits and busy flags
  logic [CREDIT_BITS-1:0]     credit;
  logic [CREDIT_BITS-1:0]     credit_free;
  logic                       credit_ok;
  logic [1:0]                 read_tail1;
  logic [1:0]                 read_tail2;

  // descriptor fields worked out at the take
  desc_t                      take_desc;
  logic [2:0][3:0]            take_mask;
  logic [2:0]                 take_used;
  logic [2:0][2:0]            take_count;
  logic [1:0]                 take_first_pos;
  logic [1:0]                 take_last_pos;

  // section table from the prefetched descriptor
  logic [2:0][3:0][4:0]       load_cum;
  logic [2:0][3:0][2:0]       load_sum;
  logic [2:0][3:0][2:0]       load_fit;
  logic [9:0]                 load_word;
  logic [9:0]                 load_words_left;
  logic                       load_section;

  // section state
  logic                       sec_active;
  logic                       sec_first;
  logic                       sec_half;
  logic [2:0][3:0]            sec_mask;
  logic [2:0]                 sec_used;
  logic [2:0][3:0][2:0]       sec_cum;
  logic [2:0][3:0][2:0]       sec_fit;
  logic [1:0]                 sec_first_pos;
  logic [1:0]                 sec_last_pos;
  logic [4:0]                 sec_width;
  logic                       sec_round;
  logic [9:0]                 word_ptr;
  logic [1:0]                 word_pos;
  logic [8:0]                 word_prb;
  logic [9:0]                 words_left;
  logic [1:0]                 residue;
  logic                       bubble;

  // group decision
  walk_t                      walk_here;
  logic [4:0][1:0]            step_pos;
  logic [4:0][3:0]            step_offset;
  logic [4:0][2:0]            step_prb;
  logic [3:0][2:0]            cum_here;
  logic [3:0][2:0]            fit_table;
  logic [2:0]                 fit_here;
  logic [3:0]                 allow;
  logic [3:0]                 size_hot;
  logic [4:0][9:0]            slot_word;
  logic [3:0][2:0]            slot_offset;
  logic [2:0]                 group_res;
  logic [2:0]                 total;
  logic                       last_group;
  logic                       undecided;
  logic                       emit_beat;
  logic                       extra_beat;
  logic [1:0]                 beats;
  logic                       issue;
  logic                       msg_last_now;
  logic [9:0]                 next_word;
  logic [1:0]                 next_pos;
  logic [8:0]                 next_prb;
  logic [9:0]                 next_left;

  // per-bank view of the group
  logic [3:0][7:0]            slot_addr;
  logic [3:0][1:0]            slot_step;
  logic [BANKS-1:0][3:0]      bank_hit;
  logic [BANKS-1:0][7:0]      bank_addr;
  logic [BANKS-1:0][1:0]      bank_pos;
  logic [BANKS-1:0][1:0]      bank_step;
  logic [BANKS-1:0][2:0]      bank_offset;
  logic [MAP_BITS-1:0]        map_padded;
  logic [15:0]                map_window;

  // command stage
  logic                       g1_valid;
  logic [1:0]                 g1_beats;
  logic [BANKS-1:0][3:0]      g1_mask;
  logic [BANKS-1:0]           g1_first;
  logic [BANKS-1:0]           g1_last;
  logic [BANKS-1:0][1:0]      g1_step;
  logic [BANKS-1:0][2:0]      g1_offset;
  logic [1:0]                 g1_residue;
  logic [2:0]                 g1_total;
  logic                       g1_sec_first;
  logic                       g1_sec_last;
  logic                       g1_msg_last;
  logic [4:0]                 g1_width;
  logic                       g1_round;
  logic [2:0]                 g1_prb_low;
  logic [15:0]                g1_window;

  logic                       core_enable;
  logic                       core_clk;

  // start and take
  assign candidate_half = (serve_ok[0] & serve_ok[1]) ? half_older : serve_ok[1];
  assign candidate_ok = serve_ok[candidate_half] & next_valid[candidate_half]
                      & (settle_count[candidate_half] == 2'd0);

  // A message may close early when its last section is nearly done and its
  // half has nothing more, so the next half's first descriptor is prefetched.
  assign closing_ok = msg_active & sec_active & ~p0_valid & (sec_half == msg_half)
                    & ~next_valid[msg_half] & (settle_count[msg_half] == 2'd0)
                    & (words_left <= 10'd4);

  assign start_now = (~msg_active | closing_ok) & ~p0_valid & hdr_space & candidate_ok;
  assign continue_now = msg_active & ~p0_valid & hdr_space & next_valid[msg_half]
                      & (settle_count[msg_half] == 2'd0);
  assign take_now = start_now | continue_now;
  assign take_sel = start_now ? candidate_half : msg_half;
  assign message_end = issue & last_group & ~p0_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_active <= 1'b0;
      msg_half <= 1'b0;
      settle_count <= '0;
      take_valid <= 1'b0;
      p0_valid <= 1'b0;
    end else begin
      msg_active <= start_now | (msg_active & ~message_end);
      if (start_now) begin
        msg_half <= candidate_half;
      end
      for (int h = 0; h < 2; h++) begin
        if (take_now && take_sel == 1'(h)) begin
          settle_count[h] <= 2'(TAKE_SETTLE);
        end else if (settle_count[h] != 2'd0) begin
          settle_count[h] <= settle_count[h] - 2'd1;
        end
      end
      take_valid <= take_now;
      if (take_now) begin
        p0_valid <= 1'b1;
      end else if (load_section) begin
        p0_valid <= 1'b0;
      end
    end
  end

  // descriptor fields for the section table
  assign take_desc = next_desc[take_sel];

  for (genvar k = 0; k < 3; k++) begin : g_take
    for (genvar i = 0; i < 4; i++) begin : g_bit
      assign take_mask[k][i] = take_desc.re_mask[11 - 4 * k - i];
    end
    assign take_used[k] = |take_mask[k];
    assign take_count[k] = 3'(take_mask[k][0]) + 3'(take_mask[k][1])
                         + 3'(take_mask[k][2]) + 3'(take_mask[k][3]);
  end

  always_comb begin
    if (take_used[0]) begin
      take_first_pos = 2'd0;
    end else if (take_used[1]) begin
      take_first_pos = 2'd1;
    end else begin
      take_first_pos = 2'd2;
    end
    if (take_used[2]) begin
      take_last_pos = 2'd2;
    end else if (take_used[1]) begin
      take_last_pos = 2'd1;
    end else begin
      take_last_pos = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_now) begin
      take_half <= take_sel;
      take_index <= next_index[take_sel];
      p0_half <= take_sel;
      p0_msg_first <= start_now;
      p0_mask <= take_mask;
      p0_used <= take_used;
      p0_count <= take_count;
      p0_first_pos <= take_first_pos;
      p0_last_pos <= take_last_pos;
      p0_start <= take_desc.start_prb;
      p0_length <= take_desc.num_prb;
      p0_width <= take_desc.width;
      p0_round <= take_desc.round;
    end
  end

  // header queue, head in entry 0
  assign hdr_in.msg_first = start_now;
  assign hdr_in.tag = half_tag[take_sel];
  assign hdr_in.desc = take_desc;
  assign hdr_pop = hdr_valid & hdr_ready;
  assign hdr_space = (hdr_count != 3'(HDR_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_count <= '0;
      hdr_valid <= 1'b0;
    end else begin
      hdr_count <= hdr_count + 3'(take_now) - 3'(hdr_pop);
      hdr_valid <= (hdr_count + 3'(take_now) - 3'(hdr_pop)) != 3'd0;
    end
  end

  // each entry loads the one behind it on a pop, or the new header
  for (genvar i = 0; i < HDR_DEPTH; i++) begin : g_hdr
    logic   push_here;
    logic   load;
    header_t behind;

    assign push_here = take_now & (hdr_count == 3'(hdr_pop ? i + 1 : i));
    assign load = push_here | hdr_pop;
    if (i < HDR_DEPTH - 1) begin : g_behind
      assign behind = hdr_entry[i + 1];
    end else begin : g_last
      assign behind = hdr_entry[i];
    end

    always_ff @(posedge clk) begin
      if (load) begin
        hdr_entry[i] <= push_here ? hdr_in : behind;
      end
    end
  end

  assign hdr_msg_first = hdr_entry[0].msg_first;
  assign hdr_tag = hdr_entry[0].tag;
  assign hdr_desc = hdr_entry[0].desc;

  // Credits for the beats after compaction. A group's beats are charged from
  // its command stage, which keeps the group decision off the counter.
  assign credit_free = credit - CREDIT_BITS'(g1_beats);
  assign credit_ok = credit_free >= CREDIT_BITS'(2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDIT_BITS'(RE_FIFO_BEATS);
    end else if (g1_beats != 2'd0 || beat_taken) begin
      credit <= credit_free + CREDIT_BITS'(beat_taken);
    end
  end

  // The half stays busy until the data of its last read is captured, three
  // cycles after the command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_busy <= '0;
      read_tail1 <= '0;
      read_tail2 <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        read_tail1[h] <= g1_valid & (rd_half == 1'(h));
        read_tail2[h] <= read_tail1[h];
        rd_busy[h] <= (start_now & (candidate_half == 1'(h)))
                    | (msg_active & (msg_half == 1'(h)))
                    | (p0_valid & (p0_half == 1'(h)))
                    | (sec_active & (sec_half == 1'(h)))
                    | (g1_valid & (rd_half == 1'(h)))
                    | read_tail1[h] | read_tail2[h];
      end
    end
  end

  // scheduler clock
  always_ff @(posedge clk) begin
    core_enable <= ~rst_n | take_now | p0_valid | sec_active | g1_valid | grp_valid;
  end

  upp_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // section table: running sums and group fits for each start position
  for (genvar k = 0; k < 3; k++) begin : g_load
    logic [3:1] bank_fit;

    always_comb begin
      logic [1:0] pos;
      logic [4:0] sum;
      pos = 2'(k);
      sum = 5'd0;
      for (int j = 0; j < 4; j++) begin
        sum = sum + 5'(p0_count[pos]);
        load_cum[k][j] = sum;
        load_sum[k][j] = sum[2:0];
        pos = following(p0_used, pos);
      end
    end

    assign bank_fit = BANK_FIT[{p0_used, 2'(k)} * 3 +: 3];

    for (genvar r = 0; r < 4; r++) begin : g_residue
      for (genvar j = 1; j < 4; j++) begin : g_size
        assign load_fit[k][r][j - 1] = ((5'(r) + load_cum[k][j]) <= 5'd7) & bank_fit[j];
      end
    end
  end

  always_comb begin
    load_word = {p0_start, 1'b0} + {1'b0, p0_start} + 10'(p0_first_pos);
    case (p0_used)
      3'b111: load_words_left = {p0_length, 1'b0} + {1'b0, p0_length};
      3'b011, 3'b101, 3'b110: load_words_left = {p0_length, 1'b0};
      default: load_words_left = {1'b0, p0_length};
    endcase
  end

  assign load_section = p0_valid & (~sec_active | (issue & last_group));

  // walk over the next selected words from the current position
  assign walk_here = WALK[{sec_used, word_pos} * WALK_BITS +: WALK_BITS];
  assign step_pos = walk_here.pos;
  assign step_offset = walk_here.offset;
  assign step_prb = walk_here.prb;

  // group size: words in order while the banks differ and the REs fit
  always_comb begin
    cum_here = sec_cum[word_pos];
    fit_table = sec_fit[word_pos];
    fit_here = fit_table[residue];
    allow[0] = 1'b1;
    for (int j = 1; j < 4; j++) begin
      allow[j] = fit_here[j - 1] & (words_left > 10'(j));
    end
    for (int j = 0; j < 4; j++) begin
      size_hot[j] = allow[j] & ((j == 3) ? 1'b1 : ~allow[(j + 1) % 4]);
    end
    group_res = '0;
    last_group = 1'b0;
    next_word = '0;
    next_pos = '0;
    next_prb = '0;
    next_left = '0;
    for (int j = 0; j < 5; j++) begin
      slot_word[j] = word_ptr + 10'(step_offset[j]);
    end
    for (int j = 0; j < 4; j++) begin
      if (size_hot[j]) begin
        group_res = cum_here[j];
        last_group = words_left <= 10'(j + 1);
        next_word = slot_word[j + 1];
        next_pos = step_pos[j + 1];
        next_prb = word_prb + 9'(step_prb[j + 1]);
        next_left = words_left - 10'(j + 1);
      end
      slot_offset[j] = (j == 0) ? 3'(residue) : 3'(residue) + cum_here[(j + 3) % 4];
    end
    total = 3'(residue) + group_res;
    emit_beat = total[2] | last_group;
    extra_beat = last_group & total[2] & (total[1:0] != 2'd0);
    beats = 2'(emit_beat) + 2'(extra_beat);
  end

  // The last group of a section waits while it is unknown whether the
  // message goes on, because its last beat carries msg_last.
  assign undecided = ~p0_valid & (next_valid[sec_half] | (settle_count[sec_half] != 2'd0));
  assign msg_last_now = ~p0_valid | p0_msg_first;
  assign issue = sec_active & credit_ok & ~bubble & ~(last_group & undecided);

  // steer the slots to their banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar j = 0; j < 4; j++) begin : g_slot
      assign bank_hit[b][j] = allow[j] & (slot_word[j][1:0] == 2'(b));
    end

    always_comb begin
      bank_addr[b] = '0;
      bank_pos[b] = '0;
      bank_step[b] = '0;
      bank_offset[b] = '0;
      for (int j = 0; j < 4; j++) begin
        if (bank_hit[b][j]) begin
          bank_addr[b] = slot_addr[j];
          bank_pos[b] = step_pos[j];
          bank_step[b] = slot_step[j];
          bank_offset[b] = slot_offset[j];
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (issue && |bank_hit[b]) begin
        rd_addr[b] <= bank_addr[b];
        g1_mask[b] <= sec_mask[bank_pos[b]];
        g1_first[b] <= bank_pos[b] == sec_first_pos;
        g1_last[b] <= bank_pos[b] == sec_last_pos;
        g1_step[b] <= bank_step[b];
        g1_offset[b] <= bank_offset[b];
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_slot_field
    assign slot_addr[j] = slot_word[j][9:2];
    assign slot_step[j] = step_prb[j][1:0];
  end

  // written map around the current PRB
  assign map_padded = MAP_BITS'(wmap[sec_half]);
  assign map_window = map_padded[{word_prb[8:3], 3'b000} +: 16];

  // section state
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sec_active <= 1'b0;
      bubble <= 1'b0;
    end else begin
      bubble <= issue & extra_beat;
      if (load_section) begin
        sec_active <= 1'b1;
      end else if (issue && last_group) begin
        sec_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_section) begin
      sec_first <= 1'b1;
      sec_half <= p0_half;
      sec_mask <= p0_mask;
      sec_used <= p0_used;
      sec_cum <= load_sum;
      sec_fit <= load_fit;
      sec_first_pos <= p0_first_pos;
      sec_last_pos <= p0_last_pos;
      sec_width <= p0_width;
      sec_round <= p0_round;
      word_ptr <= load_word;
      word_pos <= p0_first_pos;
      word_prb <= p0_start;
      words_left <= load_words_left;
      residue <= 2'd0;
    end else if (issue) begin
      sec_first <= 1'b0;
      word_ptr <= next_word;
      word_pos <= next_pos;
      word_prb <= next_prb;
      words_left <= next_left;
      residue <= total[1:0];
    end
  end

  // command stage
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      g1_valid <= 1'b0;
      g1_beats <= '0;
      rd_en <= '0;
    end else begin
      g1_valid <= issue;
      g1_beats <= issue ? beats : 2'd0;
      for (int b = 0; b < BANKS; b++) begin
        rd_en[b] <= issue & (|bank_hit[b]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      rd_half <= sec_half;
      g1_residue <= residue;
      g1_total <= total;
      g1_sec_first <= sec_first;
      g1_sec_last <= last_group;
      g1_msg_last <= last_group & msg_last_now;
      g1_width <= sec_width;
      g1_round <= sec_round;
      g1_prb_low <= word_prb[2:0];
      g1_window <= map_window;
    end
  end

  assign grp_early = g1_valid;

  // group record, two cycles ahead of the read data
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
    end else begin
      grp_valid <= g1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (g1_valid) begin
      grp_word_valid <= rd_en;
      grp_word_mask <= g1_mask;
      grp_word_first <= g1_first;
      grp_word_last <= g1_last;
      grp_word_offset <= g1_offset;
      for (int b = 0; b < BANKS; b++) begin
        grp_word_zero[b] <= ~g1_window[4'(g1_prb_low) + 4'(g1_step[b])];
      end
      grp_residue <= g1_residue;
      grp_total <= g1_total;
      grp_sec_first <= g1_sec_first;
      grp_sec_last <= g1_sec_last;
      grp_msg_last <= g1_msg_last;
      grp_width <= g1_width;
      grp_round <= g1_round;
    end
  end


endmodule
