// Compaction network. Each group record says where the selected REs of every
// bank's word go in a window of seven positions, behind the residue of up to
// three REs left from earlier groups. We emit the first four positions as a
// beat once four or more are held, and at the end of a section emit what is
// left, the second beat of a flush one cycle later. Beats wait in a FIFO whose
// room the gather tracks with credits.
module upp_compact import upp_pkg::*; (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // group records from the gather
  input  logic                            grp_early,
  input  logic                            grp_valid,
  input  logic [BANKS-1:0]                grp_word_valid,
  input  logic [BANKS-1:0][3:0]           grp_word_mask,
  input  logic [BANKS-1:0]                grp_word_zero,
  input  logic [BANKS-1:0]                grp_word_first,
  input  logic [BANKS-1:0]                grp_word_last,
  input  logic [BANKS-1:0][2:0]           grp_word_offset,
  input  logic [1:0]                      grp_residue,
  input  logic [2:0]                      grp_total,
  input  logic                            grp_sec_first,
  input  logic                            grp_sec_last,
  input  logic                            grp_msg_last,
  input  logic [4:0]                      grp_width,
  input  logic                            grp_round,

  // read data from the grid
  input  logic [BANKS-1:0][127:0]         rd_data,

  // RE stream
  output logic                            re_valid,
  input  logic                            re_ready,
  output logic [RE_LANES-1:0][31:0]       re_data,
  output logic [RE_LANES-1:0]             re_lane_valid,
  output logic [RE_LANES-1:0]             re_prb_first,
  output logic [RE_LANES-1:0]             re_prb_last,
  output logic                            re_sec_first,
  output logic                            re_sec_last,
  output logic                            re_msg_last,
  output logic [4:0]                      re_width,
  output logic                            re_round,
  output logic                            beat_taken
);

  localparam int WINDOW = 7;
  localparam int SOURCES = 4 * BANKS;
  localparam int RING = RE_FIFO_BEATS - 1;
  localparam int RING_BITS = $clog2(RING);

  if (RE_LANES != 4) begin : g_lanes_check
    $error("upp_compact is built for four RE lanes");
  end

  typedef struct packed {
    logic [3:0][31:0]      data;
    logic [3:0]            lane_valid;
    logic [3:0]            prb_first;
    logic [3:0]            prb_last;
    logic                  sec_first;
    logic                  sec_last;
    logic                  msg_last;
    logic [4:0]            width;
    logic                  round;
  } beat_t;

  logic                       unit_enable;
  logic                       unit_clk;

  logic                       a_valid;
  logic [BANKS-1:0]           a_word_valid;
  logic [BANKS-1:0][3:0]      a_word_mask;
  logic [BANKS-1:0]           a_word_zero;
  logic [BANKS-1:0]           a_word_first;
  logic [BANKS-1:0]           a_word_last;
  logic [BANKS-1:0][2:0]      a_word_offset;
  logic [1:0]                 a_residue;
  logic [2:0]                 a_total;
  logic                       a_sec_first;
  logic                       a_sec_last;
  logic                       a_msg_last;
  logic [4:0]                 a_width;
  logic                       a_round;
  logic                       b_valid;
  logic [BANKS-1:0]           b_zero;
  logic [1:0]                 b_residue;
  logic [2:0]                 b_total;
  logic                       b_sec_first;
  logic                       b_sec_last;
  logic                       b_msg_last;
  logic [4:0]                 b_width;
  logic                       b_round;

  // per-RE placement, worked out one cycle ahead of the data; RE i of
  // bank b is entry 4b + i
  logic [SOURCES-1:0][2:0]    a_dest;
  logic [SOURCES-1:0]         a_take;
  logic [SOURCES-1:0]         a_first;
  logic [SOURCES-1:0]         a_last;
  logic [SOURCES-1:0][2:0]    b_dest;
  logic [SOURCES-1:0]         b_take;
  logic [SOURCES-1:0]         b_first;
  logic [SOURCES-1:0]         b_last;
  logic [SOURCES-1:0][31:0]   re_word;
  logic [SOURCES-1:0]         re_zero;

  // window assembly
  logic [WINDOW-1:0][31:0]    win_data;
  logic [WINDOW-1:0]          win_first;
  logic [WINDOW-1:0]          win_last;

  // residue and flush
  logic [2:0][31:0]           res_data;
  logic [2:0]                 res_first;
  logic [2:0]                 res_last;
  logic                       sec_first_pending;
  logic                       flush_pending;
  logic [1:0]                 flush_lanes;
  logic                       flush_msg_last;
  logic [4:0]                 flush_width;
  logic                       flush_round;

  logic [3:0]                 main_lanes;
  logic [3:0]                 flush_lanes_valid;
  logic                       emit;
  logic                       extra;
  beat_t                      main_beat;
  beat_t                      flush_beat;
  beat_t                      push_beat;
  logic                       push;

  // output FIFO, a head register in front of a ring
  logic                       head_valid;
  beat_t                      head;
  beat_t [RING-1:0]           ring;
  logic [RING_BITS-1:0]       ring_read;
  logic [RING_BITS-1:0]       ring_write;
  logic [RING_BITS:0]         ring_count;
  logic                       pop;
  logic                       head_from_push;
  logic                       head_from_ring;
  logic                       ring_push;

  // unit clock
  always_ff @(posedge clk) begin
    unit_enable <= ~rst_n | grp_early | grp_valid | a_valid | b_valid | flush_pending | head_valid;
  end

  upp_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // record delay to meet the read data
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= grp_valid;
      b_valid <= a_valid;
    end
  end

  // destination of every RE of the group
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar i = 0; i < 4; i++) begin : g_re
      logic [2:0] below;
      logic       after;

      always_comb begin
        below = 3'd0;
        after = 1'b0;
        for (int e = 0; e < 4; e++) begin
          if (e < i) begin
            below = below + 3'(a_word_mask[b][e]);
          end
          if (e > i) begin
            after = after | a_word_mask[b][e];
          end
        end
      end

      assign a_dest[4 * b + i] = a_word_offset[b] + below;
      assign a_take[4 * b + i] = a_word_valid[b] & a_word_mask[b][i];
      assign a_first[4 * b + i] = a_word_first[b] & (below == 3'd0);
      assign a_last[4 * b + i] = a_word_last[b] & ~after;
      assign re_word[4 * b + i] = rd_data[b][32 * i +: 32];
      assign re_zero[4 * b + i] = b_zero[b];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (grp_valid) begin
      a_word_valid <= grp_word_valid;
      a_word_mask <= grp_word_mask;
      a_word_zero <= grp_word_zero;
      a_word_first <= grp_word_first;
      a_word_last <= grp_word_last;
      a_word_offset <= grp_word_offset;
      a_residue <= grp_residue;
      a_total <= grp_total;
      a_sec_first <= grp_sec_first;
      a_sec_last <= grp_sec_last;
      a_msg_last <= grp_msg_last;
      a_width <= grp_width;
      a_round <= grp_round;
    end
    if (a_valid) begin
      b_zero <= a_word_zero;
      b_residue <= a_residue;
      b_total <= a_total;
      b_sec_first <= a_sec_first;
      b_sec_last <= a_sec_last;
      b_msg_last <= a_msg_last;
      b_width <= a_width;
      b_round <= a_round;
      b_dest <= a_dest;
      b_take <= a_take;
      b_first <= a_first;
      b_last <= a_last;
    end
  end

  // Unwritten PRBs still place their REs, with zero data.
  for (genvar pos = 0; pos < WINDOW; pos++) begin : g_window
    always_comb begin
      win_data[pos] = '0;
      win_first[pos] = 1'b0;
      win_last[pos] = 1'b0;
      if (pos < 3 && 2'(pos) < b_residue) begin
        win_data[pos] = res_data[pos % 3];
        win_first[pos] = res_first[pos % 3];
        win_last[pos] = res_last[pos % 3];
      end
      for (int e = 0; e < SOURCES; e++) begin
        if (b_valid && b_take[e] && b_dest[e] == 3'(pos)) begin
          if (!re_zero[e]) begin
            win_data[pos] = win_data[pos] | re_word[e];
          end
          win_first[pos] = win_first[pos] | b_first[e];
          win_last[pos] = win_last[pos] | b_last[e];
        end
      end
    end
  end

  // beats
  assign emit = b_valid & (b_total[2] | b_sec_last);
  assign extra = b_valid & b_sec_last & b_total[2] & (b_total[1:0] != 2'd0);

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign main_lanes[l] = b_total[2] | (3'(l) < b_total);
  end

  for (genvar l = 0; l < 3; l++) begin : g_flush_lane
    assign flush_lanes_valid[l] = 2'(l) < flush_lanes;
  end

  assign flush_lanes_valid[3] = 1'b0;

  assign main_beat.data = win_data[3:0];
  assign main_beat.lane_valid = main_lanes;
  assign main_beat.prb_first = win_first[3:0];
  assign main_beat.prb_last = win_last[3:0];
  assign main_beat.sec_first = b_sec_first | sec_first_pending;
  assign main_beat.sec_last = b_sec_last & ~extra;
  assign main_beat.msg_last = b_msg_last & ~extra;
  assign main_beat.width = b_width;
  assign main_beat.round = b_round;

  assign flush_beat.data = {32'd0, res_data};
  assign flush_beat.lane_valid = flush_lanes_valid;
  assign flush_beat.prb_first = {1'b0, res_first};
  assign flush_beat.prb_last = {1'b0, res_last};
  assign flush_beat.sec_first = 1'b0;
  assign flush_beat.sec_last = 1'b1;
  assign flush_beat.msg_last = flush_msg_last;
  assign flush_beat.width = flush_width;
  assign flush_beat.round = flush_round;

  // The gather issues no group in the cycle after a two-beat flush, so the
  // residue is pushed as the second beat without a second write port.
  assign push = emit | flush_pending;
  assign push_beat = flush_pending ? flush_beat : main_beat;

  // residue
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      sec_first_pending <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= extra;
      if (b_valid) begin
        sec_first_pending <= (b_sec_first | sec_first_pending) & ~emit;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (b_valid) begin
      for (int pos = 0; pos < 3; pos++) begin
        if (b_total[2]) begin
          res_data[pos] <= win_data[pos + 4];
          res_first[pos] <= win_first[pos + 4];
          res_last[pos] <= win_last[pos + 4];
        end else begin
          res_data[pos] <= win_data[pos];
          res_first[pos] <= win_first[pos];
          res_last[pos] <= win_last[pos];
        end
      end
    end
    if (extra) begin
      flush_lanes <= b_total[1:0];
      flush_msg_last <= b_msg_last;
      flush_width <= b_width;
      flush_round <= b_round;
    end
  end

  // output FIFO
  assign pop = head_valid & re_ready;
  assign head_from_push = push & (~head_valid | (pop & (ring_count == '0)));
  assign head_from_ring = pop & (ring_count != '0);
  assign ring_push = push & ~head_from_push;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      ring_read <= '0;
      ring_write <= '0;
      ring_count <= '0;
    end else begin
      head_valid <= head_from_push | head_from_ring | (head_valid & ~pop);
      if (head_from_ring) begin
        ring_read <= (ring_read == RING_BITS'(RING - 1)) ? '0 : ring_read + 1'b1;
      end
      if (ring_push) begin
        ring_write <= (ring_write == RING_BITS'(RING - 1)) ? '0 : ring_write + 1'b1;
      end
      ring_count <= ring_count + (RING_BITS + 1)'(ring_push) - (RING_BITS + 1)'(head_from_ring);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (head_from_ring) begin
      head <= ring[ring_read];
    end else if (head_from_push) begin
      head <= push_beat;
    end
    for (int e = 0; e < RING; e++) begin
      if (ring_push && ring_write == RING_BITS'(e)) begin
        ring[e] <= push_beat;
      end
    end
  end

  assign re_valid = head_valid;
  assign re_data = head.data;
  assign re_lane_valid = head.lane_valid;
  assign re_prb_first = head.prb_first;
  assign re_prb_last = head.prb_last;
  assign re_sec_first = head.sec_first;
  assign re_sec_last = head.sec_last;
  assign re_msg_last = head.msg_last;
  assign re_width = head.width;
  assign re_round = head.round;
  assign beat_taken = pop;


endmodule
