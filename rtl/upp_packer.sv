// Message packer: headers and PRB blocks into 128-bit egress words
//
// The chunk stage places the lane fields of one compressed beat side by side and puts
// the message and section headers in front when the beat opens a section, giving a
// left-aligned chunk of up to 240 bits. The accumulator appends the chunk to the bits
// it holds and sends the first 128 as a word. It takes any chunk while it holds fewer
// than 128 bits, and while it holds more it sends a word from them and also takes
// the chunk if what is left after the word and the chunk fit in its 240 bits. So while
// chunks bring more bits than the words take out, it fills up to 240 bits, and a short
// beat at a section end (40 bits for one 16-bit RE) then finds a word's worth held and
// leaves no cycle without a word. The accumulator takes at most one chunk a cycle, so
// where the beats bring at most a word a cycle (two REs per PRB at 13 or 14 bits:
// 8-byte blocks and 128-bit beats) it holds too few bits for a short beat, and a
// cycle inside a message can still pass without a word; the chunk supply then bounds
// the rate.
// At a message end the last bits are sent zero-padded while the next message's first
// chunk is taken in.
module upp_packer import upp_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic cm_valid,
  output logic cm_ready,
  input  logic cm_active,
  input  logic [RE_LANES-1:0][31:0] cm_field,
  input  logic [RE_LANES-1:0][3:0] cm_exp,
  input  logic [RE_LANES-1:0] cm_prb_first,
  // An offset is at most 120, so bit 7 is zero and is left out of the shifters
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RE_LANES-1:1][7:0] cm_offset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0] cm_length,
  input  logic cm_sec_first,
  input  logic cm_msg_last,

  input  logic hdr_valid,
  output logic hdr_ready,
  input  logic hdr_msg_first,
  input  logic [10:0] hdr_tag,
  input  desc_t hdr_desc,

  output logic pk_valid,
  input  logic pk_ready,
  output logic [127:0] pk_data,
  output logic pk_sop,
  output logic pk_eop
);

  localparam int BEAT_BITS = RE_LANES * 40;
  localparam int CHUNK_BITS = 80 + BEAT_BITS;
  localparam int WORD_BITS = 128;
  localparam int JOIN_BITS = WORD_BITS - 1 + CHUNK_BITS;

  // Clock gate
  // Every state bit below sits behind the gate. The enable looks at the state and at
  // both input channels, so it is up before a header or a beat can be taken.
  logic active;
  logic gated_clk;
  logic header_valid;
  logic spare_valid;
  logic chunk_valid;
  logic [7:0] count;
  logic end_pending;
  logic skid_valid;
  logic head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
    end else begin
      active <= cm_active | hdr_valid | header_valid | spare_valid | chunk_valid | (count != '0) | end_pending | head_valid | skid_valid;
    end
  end

  upp_clock_gate u_gate (
    .clk(clk),
    .enable(active),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Section headers
  // Two entries, so hdr_ready comes from a flop and the next section's header is
  // already in place when a one-beat section is followed by another.
  logic header_msg_first;
  logic [10:0] header_tag;
  logic [47:0] header_section;
  logic spare_msg_first;
  logic [10:0] spare_tag;
  logic [47:0] spare_section;
  logic [47:0] section_header_in;
  logic header_push;
  logic header_take;
  logic chunk_free;
  logic chunk_load;
  logic accumulate;

  assign chunk_free = ~chunk_valid | accumulate;
  assign cm_ready = rst_n & active & chunk_free & (~cm_sec_first | header_valid);
  assign chunk_load = cm_valid & cm_ready;
  assign header_take = chunk_load & cm_sec_first;
  assign hdr_ready = rst_n & active & ~spare_valid;
  assign header_push = hdr_valid & hdr_ready;
  assign section_header_in = {hdr_desc.section, hdr_desc.start_prb, hdr_desc.num_prb, hdr_desc.re_mask, (hdr_desc.width == 5'd16) ? 4'd0 : hdr_desc.width[3:0], hdr_desc.round, 1'b0};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      header_valid <= spare_valid | header_push | (header_valid & ~header_take);
      spare_valid <= (spare_valid & ~header_take) | (header_push & header_valid & ~header_take);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!header_valid || header_take) begin
      if (spare_valid) begin
        header_msg_first <= spare_msg_first;
        header_tag <= spare_tag;
        header_section <= spare_section;
      end else if (header_push) begin
        header_msg_first <= hdr_msg_first;
        header_tag <= hdr_tag;
        header_section <= section_header_in;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (header_push && header_valid && !header_take) begin
      spare_msg_first <= hdr_msg_first;
      spare_tag <= hdr_tag;
      spare_section <= section_header_in;
    end
  end

  // Chunk stage
  logic [BEAT_BITS-1:0] beat_bits;
  logic [31:0] message_header;
  logic [CHUNK_BITS-1:0] chunk_next;
  logic [7:0] chunk_length_next;
  logic [RE_LANES-1:0][BEAT_BITS-1:0] placed;

  for (genvar k = 0; k < RE_LANES; k++) begin : g_lane
    logic [39:0] lane_bits;

    assign lane_bits = cm_prb_first[k] ? {4'b0, cm_exp[k], cm_field[k]} : {cm_field[k], 8'b0};
    if (k == 0) begin : g_first
      assign placed[k] = {lane_bits, (BEAT_BITS - 40)'(0)};
    end else begin : g_next
      assign placed[k] = {lane_bits, (BEAT_BITS - 40)'(0)} >> cm_offset[k][6:0];
    end
  end

  always_comb begin
    beat_bits = '0;
    for (int k = 0; k < RE_LANES; k++) begin
      beat_bits |= placed[k];
    end
  end

  assign message_header = {5'b0, header_tag[10:8], 4'b0, header_tag[7:4], 4'b0, header_tag[3:0], 8'b0};

  always_comb begin
    if (cm_sec_first && header_msg_first) begin
      chunk_next = {message_header, header_section, beat_bits};
      chunk_length_next = cm_length + 8'd80;
    end else if (cm_sec_first) begin
      chunk_next = {header_section, beat_bits, 32'b0};
      chunk_length_next = cm_length + 8'd48;
    end else begin
      chunk_next = {beat_bits, 80'b0};
      chunk_length_next = cm_length;
    end
  end

  logic [CHUNK_BITS-1:0] chunk;
  logic [7:0] chunk_length;
  logic [8:0] chunk_room;
  logic chunk_msg_last;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else if (chunk_free) begin
      chunk_valid <= chunk_load;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (chunk_load) begin
      chunk <= chunk_next;
      chunk_length <= chunk_length_next;
      // the most bits that may be held, word included, when the chunk joins a full buffer
      chunk_room <= 9'(CHUNK_BITS + WORD_BITS) - {1'b0, chunk_length_next};
      chunk_msg_last <= cm_msg_last;
    end
  end

  // Accumulator
  // The held bits are left-aligned in held_bits and count says how many are valid.
  // With end_pending set they end a message and go out padded, which frees the buffer
  // for the next message's first chunk in the same cycle. A chunk taken while full
  // lands at count - 128, which is count[6:0], so one shifter serves both cases; it is
  // taken only if count - 128 plus its length is at most 240 (fits), so the bits after
  // the word still fit in held_bits. An empty buffer is masked off, so held_bits needs
  // no reset.
  logic [CHUNK_BITS-1:0] held_bits;
  logic message_start;
  logic out_space;
  logic full;
  logic fits;
  logic flush;
  logic empty;
  logic [6:0] join_shift;
  logic [CHUNK_BITS-1:0] base;
  logic [JOIN_BITS-1:0] joined;
  logic [8:0] joined_count;
  logic send;
  logic shift_out;
  logic [WORD_BITS-1:0] word;
  logic word_eop;
  logic [CHUNK_BITS-1:0] held_next;
  logic [7:0] count_next;
  logic end_pending_next;

  assign out_space = ~skid_valid;
  assign full = count[7];
  assign flush = end_pending & ~full;
  assign empty = count == '0;
  assign fits = {1'b0, count} <= chunk_room;
  assign accumulate = chunk_valid & out_space & (~full | (fits & ~end_pending));
  assign join_shift = end_pending ? 7'd0 : count[6:0];

  always_comb begin
    if (flush || empty) begin
      base = '0;
    end else if (full) begin
      base = {held_bits[CHUNK_BITS-WORD_BITS-1:0], WORD_BITS'(0)};
    end else begin
      base = held_bits;
    end
  end

  assign joined = {base, (WORD_BITS - 1)'(0)} | ({accumulate ? chunk : CHUNK_BITS'(0), (WORD_BITS - 1)'(0)} >> join_shift);
  assign joined_count = {1'b0, count} + {1'b0, chunk_length};
  assign shift_out = ~full & ~end_pending & accumulate & (joined_count[8:7] != 2'b00);
  assign send = out_space & (full | end_pending | (accumulate & joined_count[8:7] != 2'b00));
  assign word = (flush || full) ? held_bits[CHUNK_BITS-1 -: WORD_BITS] : joined[JOIN_BITS-1 -: WORD_BITS];
  assign held_next = shift_out ? {joined[JOIN_BITS-WORD_BITS-1:0], 1'b0} : joined[JOIN_BITS-1 -: CHUNK_BITS];

  always_comb begin
    count_next = count;
    end_pending_next = end_pending;
    word_eop = 1'b0;
    if (out_space) begin
      if (full) begin
        count_next = accumulate ? 8'(joined_count - 9'd128) : count - 8'd128;
        word_eop = end_pending & (count == 8'd128);
        end_pending_next = end_pending ? ~word_eop : (accumulate & chunk_msg_last);
      end else if (end_pending) begin
        count_next = accumulate ? chunk_length : 8'd0;
        word_eop = 1'b1;
        end_pending_next = accumulate & chunk_msg_last;
      end else if (accumulate) begin
        if (send) begin
          count_next = 8'(joined_count - 9'd128);
          word_eop = chunk_msg_last & (joined_count == 9'd128);
        end else begin
          count_next = joined_count[7:0];
        end
        end_pending_next = chunk_msg_last & ~word_eop;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      count <= '0;
      end_pending <= 1'b0;
      message_start <= 1'b1;
    end else begin
      count <= count_next;
      end_pending <= end_pending_next;
      if (send) begin
        message_start <= word_eop;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (send || accumulate) begin
      held_bits <= held_next;
    end
  end

  // Output buffer
  // Two entries, so the accumulator only looks at a flop to know it may send and
  // pk_ready stops here.
  logic pop;
  logic [WORD_BITS-1:0] skid_data;
  logic skid_sop;
  logic skid_eop;

  assign pk_valid = head_valid & rst_n;
  assign pop = pk_valid & pk_ready;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!head_valid || pop) begin
        head_valid <= skid_valid | send;
      end
      skid_valid <= (skid_valid & ~pop) | (send & head_valid & ~pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!head_valid || pop) begin
      if (skid_valid) begin
        pk_data <= skid_data;
        pk_sop <= skid_sop;
        pk_eop <= skid_eop;
      end else if (send) begin
        pk_data <= word;
        pk_sop <= message_start;
        pk_eop <= word_eop;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (send && head_valid && !pop) begin
      skid_data <= word;
      skid_sop <= message_start;
      skid_eop <= word_eop;
    end
  end

endmodule
