// Block floating point compression of the RE stream
//
// Every beat is written straight into a five-entry window. For each PRB that closes
// in the beat we OR the magnitudes of its samples and derive the exponent in the same
// cycle. Lanes of the PRB that is still open at the end of a beat wait in the window
// until a later beat closes it, and that exponent is then copied into every waiting
// lane. The head beat leaves once all its lanes have an exponent: the exit stage rounds
// or truncates, saturates and left-aligns each RE's mantissas, and works out where
// each lane's bits start in the packed beat.
module upp_bfp import upp_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic re_valid,
  output logic re_ready,
  input  logic [RE_LANES-1:0][31:0] re_data,
  input  logic [RE_LANES-1:0] re_lane_valid,
  input  logic [RE_LANES-1:0] re_prb_first,
  input  logic [RE_LANES-1:0] re_prb_last,
  input  logic re_sec_first,
  input  logic re_sec_last,
  input  logic re_msg_last,
  input  logic [4:0] re_width,
  input  logic re_round,

  output logic cm_valid,
  input  logic cm_ready,
  output logic cm_active,
  output logic [RE_LANES-1:0][31:0] cm_field,
  output logic [RE_LANES-1:0][3:0] cm_exp,
  output logic [RE_LANES-1:0] cm_prb_first,
  output logic [RE_LANES-1:1][7:0] cm_offset,
  output logic [7:0] cm_length,
  output logic cm_sec_first,
  output logic cm_msg_last
);

  // A PRB spans at most four beats, so three beats wait while a fourth closes the PRB.
  // The fifth entry keeps a beat per cycle flowing when every PRB straddles four beats.
  localparam int WINDOW_DEPTH = 5;

  // Lane flags
  logic room;
  logic accept;
  logic [RE_LANES-1:0] lane_valid;
  logic [RE_LANES-1:0] lane_end;
  logic [RE_LANES-1:0] lane_first;
  logic [RE_LANES-1:0] lane_last;
  logic [RE_LANES-2:0] boundary;

  assign re_ready = room & rst_n;
  assign accept = re_valid & re_ready;
  assign lane_valid = re_lane_valid;
  assign lane_end = re_lane_valid & ~(re_lane_valid >> 1);
  // A section start or end also marks a PRB start or end, so a malformed beat can never
  // leave a PRB open into the next section and stall the window.
  assign lane_first = lane_valid & (re_prb_first | RE_LANES'(re_sec_first));
  assign lane_last = lane_valid & (re_prb_last | (lane_end & {RE_LANES{re_sec_last}}));
  assign boundary = lane_last[RE_LANES-2:0] | lane_first[RE_LANES-1:1];

  // Sample magnitudes
  logic [RE_LANES-1:0][14:0] magnitude;

  for (genvar k = 0; k < RE_LANES; k++) begin : g_magnitude
    logic [14:0] magnitude_i;
    logic [14:0] magnitude_q;

    assign magnitude_i = re_data[k][30:16] ^ {15{re_data[k][31]}};
    assign magnitude_q = re_data[k][14:0] ^ {15{re_data[k][15]}};
    assign magnitude[k] = lane_valid[k] ? (magnitude_i | magnitude_q) : '0;
  end

  // PRB of each lane
  // Lane j belongs to lane k's PRB when no boundary lies between them, and lane k
  // continues the PRB of the previous beat when no boundary lies in front of it. The
  // exponent and the padding of lane k's PRB follow from the lanes it shares.
  logic [14:0] open_magnitude;
  logic [1:0] open_count;
  logic [RE_LANES-1:0] continued;
  logic [RE_LANES-1:0][14:0] prb_magnitude;
  logic [RE_LANES-1:0][1:0] prb_count;
  logic [RE_LANES-1:0] prb_closes;
  logic [RE_LANES-1:0][3:0] exponent;
  logic [RE_LANES-1:0][1:0] pad_pairs;
  logic [RE_LANES-1:0] lane_open;

  for (genvar k = 0; k < RE_LANES; k++) begin : g_prb
    logic [RE_LANES-1:0] same;
    logic [RE_LANES-1:0] counted;
    logic [RE_LANES-1:0] later;
    logic [14:0] above;

    for (genvar j = 0; j < RE_LANES; j++) begin : g_pair
      localparam int LOW = (j < k) ? j : k;
      localparam int HIGH = (j < k) ? k : j;
      localparam logic [RE_LANES-2:0] BETWEEN = (RE_LANES-1)'(((1 << HIGH) - 1) & ~((1 << LOW) - 1));

      assign same[j] = ~|(boundary & BETWEEN);
      assign counted[j] = same[j] & lane_valid[j] & (j <= k);
      assign later[j] = same[j] & lane_last[j] & (j >= k);
    end

    assign continued[k] = ~lane_first[0] & ~|(boundary & (RE_LANES-1)'((1 << k) - 1));
    assign prb_closes[k] = |later;

    always_comb begin
      prb_magnitude[k] = continued[k] ? open_magnitude : '0;
      prb_count[k] = continued[k] ? open_count : 2'd0;
      for (int j = 0; j < RE_LANES; j++) begin
        if (same[j]) begin
          prb_magnitude[k] |= magnitude[j];
        end
        prb_count[k] += 2'(counted[j]);
      end
    end

    always_comb begin
      above = prb_magnitude[k] >> (re_width - 5'd1);
      exponent[k] = '0;
      for (int b = 0; b < 8; b++) begin
        if (above[b]) begin
          exponent[k] = 4'(b + 1);
        end
      end
    end

    assign pad_pairs[k] = lane_last[k] ? 2'(2'd0 - 2'(re_width[1:0] * prb_count[k])) : 2'd0;
    assign lane_open[k] = lane_valid[k] & ~prb_closes[k];
  end

  // Lanes waiting in the window all belong to the one open PRB, so lane 0's exponent
  // is the one to copy when this beat continues and closes that PRB.
  logic close_open;

  assign close_open = accept & continued[0] & prb_closes[0];

  // Beat record
  typedef struct packed {
    logic [RE_LANES-1:0][31:0] data;
    logic [RE_LANES-1:0] lane_valid;
    logic [RE_LANES-1:0] first;
    logic [RE_LANES-1:0][1:0] pad;
    logic sec_first;
    logic msg_last;
    logic [4:0] width;
    logic round;
  } beat_t;

  beat_t incoming;

  always_comb begin
    incoming.data = re_data;
    incoming.lane_valid = lane_valid;
    incoming.first = lane_first;
    incoming.pad = pad_pairs;
    incoming.sec_first = re_sec_first;
    incoming.msg_last = re_msg_last;
    incoming.width = re_width;
    incoming.round = re_round;
  end

  // Window
  // The oldest beat sits in a head register so the exit arithmetic starts from flops.
  // The others queue in a four-entry backlog that refills the head as it leaves. The
  // window runs on the free clock with load enables only, because a beat may arrive in
  // any cycle without notice and a coarse gate here would cost a cycle of latency.
  localparam int BACKLOG_DEPTH = WINDOW_DEPTH - 1;

  beat_t head;
  logic head_valid;
  logic [RE_LANES-1:0][3:0] head_exponent;
  logic [RE_LANES-1:0] head_open;

  beat_t [BACKLOG_DEPTH-1:0] backlog;
  logic [BACKLOG_DEPTH-1:0][RE_LANES-1:0][3:0] backlog_exponent;
  logic [BACKLOG_DEPTH-1:0][RE_LANES-1:0] backlog_open;
  logic [1:0] backlog_write;
  logic [1:0] backlog_read;
  logic [2:0] backlog_count;
  logic backlog_empty;
  logic [RE_LANES-1:0][3:0] next_exponent;
  logic [RE_LANES-1:0] next_open;

  logic out_valid;
  logic out_valid_next;
  logic pop;
  logic write_head;
  logic write_backlog;
  logic refill;
  logic [2:0] occupancy;
  logic [2:0] occupancy_next;

  assign backlog_empty = backlog_count == '0;
  assign pop = head_valid & ~|head_open & (~out_valid | cm_ready);
  assign write_head = accept & backlog_empty & (~head_valid | pop);
  assign write_backlog = accept & ~write_head;
  assign refill = pop & ~backlog_empty;
  assign occupancy = {2'b0, head_valid} + backlog_count;
  assign occupancy_next = occupancy + 3'(accept) - 3'(pop);
  assign out_valid_next = pop | (out_valid & ~cm_ready);
  assign next_exponent = backlog_exponent[backlog_read];
  assign next_open = backlog_open[backlog_read];

  always_ff @(posedge clk) begin
    if (write_head) begin
      head <= incoming;
    end else if (refill) begin
      head <= backlog[backlog_read];
    end
  end

  for (genvar k = 0; k < RE_LANES; k++) begin : g_head_lane
    always_ff @(posedge clk) begin
      if (write_head) begin
        head_exponent[k] <= exponent[k];
        head_open[k] <= lane_open[k];
      end else if (refill) begin
        head_exponent[k] <= (close_open && next_open[k]) ? exponent[0] : next_exponent[k];
        head_open[k] <= next_open[k] & ~close_open;
      end else if (close_open && head_open[k]) begin
        head_exponent[k] <= exponent[0];
        head_open[k] <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < BACKLOG_DEPTH; i++) begin : g_backlog
    logic write_entry;

    assign write_entry = write_backlog && backlog_write == 2'(i);

    always_ff @(posedge clk) begin
      if (write_entry) begin
        backlog[i] <= incoming;
      end
    end

    for (genvar k = 0; k < RE_LANES; k++) begin : g_lane
      always_ff @(posedge clk) begin
        if (write_entry) begin
          backlog_exponent[i][k] <= exponent[k];
          backlog_open[i][k] <= lane_open[k];
        end else if (close_open && backlog_open[i][k]) begin
          backlog_exponent[i][k] <= exponent[0];
          backlog_open[i][k] <= 1'b0;
        end
      end
    end
  end

  // Window control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      backlog_write <= '0;
      backlog_read <= '0;
      backlog_count <= '0;
      room <= 1'b0;
      open_magnitude <= '0;
      open_count <= '0;
    end else begin
      head_valid <= write_head | refill | (head_valid & ~pop);
      if (write_backlog) begin
        backlog_write <= backlog_write + 2'd1;
      end
      if (refill) begin
        backlog_read <= backlog_read + 2'd1;
      end
      backlog_count <= backlog_count + 3'(write_backlog) - 3'(refill);
      room <= occupancy_next < 3'(WINDOW_DEPTH);
      if (accept) begin
        open_magnitude <= prb_closes[RE_LANES-1] ? '0 : prb_magnitude[RE_LANES-1];
        open_count <= prb_closes[RE_LANES-1] ? 2'd0 : prb_count[RE_LANES-1];
      end
    end
  end

  // Exit stage clock gate
  logic exit_enable;
  logic exit_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exit_enable <= 1'b1;
    end else begin
      exit_enable <= (occupancy_next != '0) | out_valid_next;
    end
  end

  assign cm_active = exit_enable;

  upp_clock_gate u_exit_gate (
    .clk(clk),
    .enable(exit_enable),
    .test_enable(scan_en),
    .gated_clk(exit_clk)
  );

  // Shift, round and saturate
  // Rounding uses (x + 2^(e-1)) >>> e = (x >>> e) + x[e-1], so the sample is shifted
  // first and the bit below the new LSB is added as an increment. A positive sample
  // saturates when it truncates to 2^(W-1)-1 and that bit is set. Shifting left by 16-W
  // then puts I at bits 31 down to 32-W of the lane field, and shifting by twice that
  // puts Q right below.
  logic [RE_LANES-1:0][31:0] field;
  logic [3:0] width_gap;
  logic [14:0] below_top;
  logic [31:0] mask_i;
  logic [31:0] mask_q;
  logic [31:0] top_q;

  assign width_gap = 4'(5'd16 - head.width);
  assign below_top = 15'h7fff >> width_gap;
  assign mask_i = ~(32'hffff_ffff >> head.width);
  assign mask_q = mask_i >> head.width;
  assign top_q = 32'h8000_0000 >> head.width;

  for (genvar k = 0; k < RE_LANES; k++) begin : g_mantissa
    logic [3:0] e;
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;
    logic [15:0] truncated_i;
    logic [15:0] truncated_q;
    logic round_i;
    logic round_q;
    logic saturate_i;
    logic saturate_q;
    logic [15:0] mantissa_i;
    logic [15:0] mantissa_q;
    logic [31:0] field_i;
    logic [31:0] field_q;

    assign e = head_exponent[k];
    assign sample_i = head.data[k][31:16];
    assign sample_q = head.data[k][15:0];
    assign truncated_i = sample_i >>> e;
    assign truncated_q = sample_q >>> e;
    assign round_i = head.round && e != 4'd0 && sample_i[e - 4'd1];
    assign round_q = head.round && e != 4'd0 && sample_q[e - 4'd1];
    assign mantissa_i = truncated_i + 16'(round_i);
    assign mantissa_q = truncated_q + 16'(round_q);
    assign saturate_i = !sample_i[15] && round_i && (truncated_i[14:0] | ~below_top) == 15'h7fff;
    assign saturate_q = !sample_q[15] && round_q && (truncated_q[14:0] | ~below_top) == 15'h7fff;
    assign field_i = saturate_i ? (mask_i & 32'h7fff_ffff) : {mantissa_i << width_gap, 16'b0};
    assign field_q = saturate_q ? (mask_q & ~top_q) : (({16'b0, mantissa_q} << {width_gap, 1'b0}) & mask_q);
    assign field[k] = head.lane_valid[k] ? (field_i | field_q) : '0;
  end

  // Lane field offsets
  logic [RE_LANES:0][7:0] lane_start;

  assign lane_start[0] = '0;

  for (genvar k = 0; k < RE_LANES; k++) begin : g_offset
    logic [7:0] lane_length;

    assign lane_length = head.lane_valid[k] ? ({2'b0, head.width, 1'b0} + {4'b0, head.first[k], 3'b0} + {5'b0, head.pad[k], 1'b0}) : 8'd0;
    assign lane_start[k+1] = lane_start[k] + lane_length;
  end

  // Output register
  // The section flag has a reset because the packer's ready looks at it.
  always_ff @(posedge exit_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      cm_sec_first <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      if (pop) begin
        cm_sec_first <= head.sec_first;
      end
    end
  end

  always_ff @(posedge exit_clk) begin
    if (pop) begin
      cm_field <= field;
      cm_exp <= head_exponent;
      cm_prb_first <= head.first;
      cm_offset <= lane_start[RE_LANES-1:1];
      cm_length <= lane_start[RE_LANES];
      cm_msg_last <= head.msg_last;
    end
  end

  assign cm_valid = out_valid & rst_n;

endmodule
