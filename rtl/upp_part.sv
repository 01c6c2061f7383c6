// Partition: eight layers of one carrier, from beamformer words and C-plane
// descriptors to the egress byte stream. Every port is registered next to its
// pin, bf through a two-entry buffer with a registered ready and eg through an
// output register with a skid entry behind it. The reset is registered at the
// pin and again once for each unit, so each copy can sit next to its loads.
module upp_part import upp_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,

  // beamformer
  input  logic                   bf_valid,
  output logic                   bf_ready,
  input  logic                   bf_first,
  input  logic                   bf_last,
  input  logic [127:0]           bf_data,
  input  logic [8:0]             bf_prb,
  input  logic [10:0]            bf_tag,

  // C-plane descriptors and configuration
  input  logic                   cp_valid,
  output logic                   cp_ready,
  input  logic [95:0]            cp_data,
  output logic                   cp_credit,

  // egress
  output logic                   eg_valid,
  input  logic                   eg_ready,
  output logic [127:0]           eg_data,
  output logic                   eg_sop,
  output logic                   eg_eop,

  // scan
  input  logic                   scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  typedef struct packed {
    logic         first;
    logic         last;
    logic [8:0]   prb;
    logic [10:0]  tag;
    logic [127:0] data;
  } bf_word_t;

  // reset copies
  localparam int RST_PORT = 0;
  localparam int RST_WRITER = 1;
  localparam int RST_GRID = 2;
  localparam int RST_QUEUE = 3;
  localparam int RST_CFG = 4;
  localparam int RST_GATHER = 5;
  localparam int RST_COMPACT = 6;
  localparam int RST_BFP = 7;
  localparam int RST_PACKER = 8;
  localparam int RST_COPIES = 9;

  (* keep *) logic                  rst_pin_q;
  (* keep *) logic [RST_COPIES-1:0] rst_unit_q;
  logic                             port_ok;

  // bf buffer
  bf_word_t        bf_pin_word;
  bf_word_t [1:0]  skid_word;
  logic [1:0]      skid_count;
  logic [1:0]      skid_count_next;
  logic            skid_write_ptr;
  logic            skid_read_ptr;
  logic            bf_take;
  bf_word_t        head_word;
  logic            head_valid;
  logic            head_pop;

  // cp register
  logic            cp_take;
  logic            cp_valid_q;
  logic [95:0]     cp_data_q;
  logic            queue_credit;

  // eg register
  logic            eg_free;
  logic            pk_valid;
  logic            pk_ready;
  logic [127:0]    pk_data;
  logic            pk_sop;
  logic            pk_eop;
  logic            pk_take;
  logic            skid_eg_valid;
  logic            skid_eg_valid_next;
  logic [127:0]    skid_eg_data;
  logic            skid_eg_sop;
  logic            skid_eg_eop;

  // writer to grid
  logic                      claim_ok;
  logic                      claim_half;
  logic                      claim;
  logic [10:0]               claim_tag;
  logic                      close;
  logic                      close_half;
  logic [1:0]                map_wake;
  logic                      map_clear;
  logic                      map_set;
  logic                      map_half;
  logic [8:0]                map_prb;
  logic [1:0][BANKS-1:0]     wr_ce;
  logic [BANKS-1:0][7:0]     wr_addr;
  logic [BANKS-1:0][127:0]   wr_data;

  // grid, queue and configuration
  logic [1:0]                pending_now;
  logic [1:0]                half_filling;
  logic [1:0]                half_settled;
  logic [1:0]                half_fresh;
  logic [1:0]                half_full;
  logic [1:0][10:0]          half_tag;
  logic                      half_older;
  logic [1:0]                serve_ok;
  logic [1:0][NUM_PRB-1:0]   wmap;
  logic                      round_mode;
  logic [7:0]                age_limit;
  logic                      age_tick;

  // reader
  logic [1:0]                next_valid;
  logic [1:0][3:0]           next_index;
  desc_t [1:0]               next_desc;
  logic                      take_valid;
  logic                      take_half;
  logic [3:0]                take_index;
  logic [1:0]                rd_busy;
  logic [BANKS-1:0]          rd_en;
  logic [BANKS-1:0][7:0]     rd_addr;
  logic                      rd_half;
  logic [BANKS-1:0][127:0]   rd_data;

  logic                      hdr_valid;
  logic                      hdr_ready;
  logic                      hdr_msg_first;
  logic [10:0]               hdr_tag;
  desc_t                     hdr_desc;

  logic                      grp_early;
  logic                      grp_valid;
  logic [BANKS-1:0]          grp_word_valid;
  logic [BANKS-1:0][3:0]     grp_word_mask;
  logic [BANKS-1:0]          grp_word_zero;
  logic [BANKS-1:0]          grp_word_first;
  logic [BANKS-1:0]          grp_word_last;
  logic [BANKS-1:0][2:0]     grp_word_offset;
  logic [1:0]                grp_residue;
  logic [2:0]                grp_total;
  logic                      grp_sec_first;
  logic                      grp_sec_last;
  logic                      grp_msg_last;
  logic [4:0]                grp_width;
  logic                      grp_round;
  logic                      beat_taken;

  logic                      re_valid;
  logic                      re_ready;
  logic [RE_LANES-1:0][31:0] re_data;
  logic [RE_LANES-1:0]       re_lane_valid;
  logic [RE_LANES-1:0]       re_prb_first;
  logic [RE_LANES-1:0]       re_prb_last;
  logic                      re_sec_first;
  logic                      re_sec_last;
  logic                      re_msg_last;
  logic [4:0]                re_width;
  logic                      re_round;

  logic                      cm_valid;
  logic                      cm_ready;
  logic                      cm_active;
  logic [RE_LANES-1:0][31:0] cm_field;
  logic [RE_LANES-1:0][3:0]  cm_exp;
  logic [RE_LANES-1:0]       cm_prb_first;
  logic [RE_LANES-1:1][7:0]  cm_offset;
  logic [7:0]                cm_length;
  logic                      cm_sec_first;
  logic                      cm_msg_last;

  // reset pipeline
  always_ff @(posedge clk) begin
    rst_pin_q <= rst_n;
    rst_unit_q <= {RST_COPIES{rst_pin_q}};
  end

  assign port_ok = rst_pin_q & rst_unit_q[RST_PORT];

  // bf buffer
  assign bf_pin_word = {bf_first, bf_last, bf_prb, bf_tag, bf_data};
  assign bf_take = bf_valid & bf_ready;
  assign head_valid = (skid_count != 2'd0);
  assign head_word = skid_word[skid_read_ptr];
  assign skid_count_next = skid_count + {1'b0, bf_take} - {1'b0, head_pop};

  always_ff @(posedge clk) begin
    if (!rst_unit_q[RST_PORT]) begin
      skid_count <= 2'd0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
      bf_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write_ptr <= skid_write_ptr ^ bf_take;
      skid_read_ptr <= skid_read_ptr ^ head_pop;
      bf_ready <= port_ok & (skid_count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (bf_take && skid_write_ptr == 1'(i)) begin
        skid_word[i] <= bf_pin_word;
      end
    end
  end

  // cp register
  assign cp_take = cp_valid & cp_ready;

  always_ff @(posedge clk) begin
    if (!rst_unit_q[RST_PORT]) begin
      cp_ready <= 1'b0;
      cp_valid_q <= 1'b0;
      cp_credit <= 1'b0;
    end else begin
      cp_ready <= port_ok;
      cp_valid_q <= cp_take;
      cp_credit <= queue_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (cp_take) begin
      cp_data_q <= cp_data;
    end
  end

  // eg register with a skid entry, so pk_ready comes from a flop
  assign eg_free = ~eg_valid | eg_ready;
  assign pk_take = pk_valid & pk_ready;
  assign skid_eg_valid_next = ~eg_free & (skid_eg_valid | pk_take);

  always_ff @(posedge clk) begin
    if (!rst_unit_q[RST_PORT]) begin
      eg_valid <= 1'b0;
      skid_eg_valid <= 1'b0;
      pk_ready <= 1'b0;
    end else begin
      if (eg_free) begin
        eg_valid <= skid_eg_valid | pk_take;
      end
      skid_eg_valid <= skid_eg_valid_next;
      pk_ready <= port_ok & ~skid_eg_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (eg_free && skid_eg_valid) begin
      eg_data <= skid_eg_data;
    end else if (eg_free && pk_take) begin
      eg_data <= pk_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_unit_q[RST_PORT]) begin
      eg_sop <= 1'b0;
      eg_eop <= 1'b0;
    end else if (eg_free && skid_eg_valid) begin
      eg_sop <= skid_eg_sop;
      eg_eop <= skid_eg_eop;
    end else if (eg_free && pk_take) begin
      eg_sop <= pk_sop;
      eg_eop <= pk_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (!eg_free && pk_take) begin
      skid_eg_data <= pk_data;
      skid_eg_sop <= pk_sop;
      skid_eg_eop <= pk_eop;
    end
  end

  // scan is stitched by the flow
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // units
  upp_writer u_writer (
    .clk        (clk),
    .rst_n      (rst_unit_q[RST_WRITER]),
    .scan_en    (scan_en),
    .in_valid   (head_valid),
    .in_wake    (skid_count_next != 2'd0),
    .in_first   (head_word.first),
    .in_last    (head_word.last),
    .in_prb     (head_word.prb),
    .in_tag     (head_word.tag),
    .in_data    (head_word.data),
    .in_pop     (head_pop),
    .claim_ok   (claim_ok),
    .claim_half (claim_half),
    .claim      (claim),
    .claim_tag  (claim_tag),
    .close      (close),
    .close_half (close_half),
    .map_wake   (map_wake),
    .map_clear  (map_clear),
    .map_set    (map_set),
    .map_half   (map_half),
    .map_prb    (map_prb),
    .wr_ce      (wr_ce),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data)
  );

  upp_grid u_grid (
    .clk          (clk),
    .rst_n        (rst_unit_q[RST_GRID]),
    .scan_en      (scan_en),
    .claim        (claim),
    .claim_tag    (claim_tag),
    .close        (close),
    .close_half   (close_half),
    .claim_ok     (claim_ok),
    .claim_half   (claim_half),
    .map_wake     (map_wake),
    .map_clear    (map_clear),
    .map_set      (map_set),
    .map_half     (map_half),
    .map_prb      (map_prb),
    .wr_ce        (wr_ce),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .pending_now  (pending_now),
    .age_tick     (age_tick),
    .age_limit    (age_limit),
    .half_filling (half_filling),
    .half_settled (half_settled),
    .half_fresh   (half_fresh),
    .half_full    (half_full),
    .half_tag     (half_tag),
    .half_older   (half_older),
    .serve_ok     (serve_ok),
    .wmap         (wmap),
    .rd_busy      (rd_busy),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_half      (rd_half),
    .rd_data      (rd_data)
  );

  upp_desc_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_unit_q[RST_QUEUE]),
    .scan_en      (scan_en),
    .cp_wake      (cp_take),
    .cp_valid     (cp_valid_q),
    .cp_data      (cp_data_q),
    .round_mode   (round_mode),
    .age_limit    (age_limit),
    .age_tick     (age_tick),
    .half_tag     (half_tag),
    .half_filling (half_filling),
    .half_full    (half_full),
    .half_settled (half_settled),
    .half_fresh   (half_fresh),
    .pending_now  (pending_now),
    .next_valid   (next_valid),
    .next_index   (next_index),
    .next_desc    (next_desc),
    .take_valid   (take_valid),
    .take_half    (take_half),
    .take_index   (take_index),
    .credit       (queue_credit)
  );

  upp_cfg u_cfg (
    .clk        (clk),
    .rst_n      (rst_unit_q[RST_CFG]),
    .cp_valid   (cp_valid_q),
    .cp_data    (cp_data_q),
    .round_mode (round_mode),
    .age_limit  (age_limit),
    .age_tick   (age_tick)
  );

  upp_gather u_gather (
    .clk             (clk),
    .rst_n           (rst_unit_q[RST_GATHER]),
    .scan_en         (scan_en),
    .half_full       (half_full),
    .half_tag        (half_tag),
    .half_older      (half_older),
    .serve_ok        (serve_ok),
    .next_valid      (next_valid),
    .next_index      (next_index),
    .next_desc       (next_desc),
    .wmap            (wmap),
    .rd_busy         (rd_busy),
    .take_valid      (take_valid),
    .take_half       (take_half),
    .take_index      (take_index),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .rd_half         (rd_half),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_msg_first   (hdr_msg_first),
    .hdr_tag         (hdr_tag),
    .hdr_desc        (hdr_desc),
    .grp_early       (grp_early),
    .grp_valid       (grp_valid),
    .grp_word_valid  (grp_word_valid),
    .grp_word_mask   (grp_word_mask),
    .grp_word_zero   (grp_word_zero),
    .grp_word_first  (grp_word_first),
    .grp_word_last   (grp_word_last),
    .grp_word_offset (grp_word_offset),
    .grp_residue     (grp_residue),
    .grp_total       (grp_total),
    .grp_sec_first   (grp_sec_first),
    .grp_sec_last    (grp_sec_last),
    .grp_msg_last    (grp_msg_last),
    .grp_width       (grp_width),
    .grp_round       (grp_round),
    .beat_taken      (beat_taken)
  );

  upp_compact u_compact (
    .clk             (clk),
    .rst_n           (rst_unit_q[RST_COMPACT]),
    .scan_en         (scan_en),
    .grp_early       (grp_early),
    .grp_valid       (grp_valid),
    .grp_word_valid  (grp_word_valid),
    .grp_word_mask   (grp_word_mask),
    .grp_word_zero   (grp_word_zero),
    .grp_word_first  (grp_word_first),
    .grp_word_last   (grp_word_last),
    .grp_word_offset (grp_word_offset),
    .grp_residue     (grp_residue),
    .grp_total       (grp_total),
    .grp_sec_first   (grp_sec_first),
    .grp_sec_last    (grp_sec_last),
    .grp_msg_last    (grp_msg_last),
    .grp_width       (grp_width),
    .grp_round       (grp_round),
    .rd_data         (rd_data),
    .re_valid        (re_valid),
    .re_ready        (re_ready),
    .re_data         (re_data),
    .re_lane_valid   (re_lane_valid),
    .re_prb_first    (re_prb_first),
    .re_prb_last     (re_prb_last),
    .re_sec_first    (re_sec_first),
    .re_sec_last     (re_sec_last),
    .re_msg_last     (re_msg_last),
    .re_width        (re_width),
    .re_round        (re_round),
    .beat_taken      (beat_taken)
  );

  upp_bfp u_bfp (
    .clk           (clk),
    .rst_n         (rst_unit_q[RST_BFP]),
    .scan_en       (scan_en),
    .re_valid      (re_valid),
    .re_ready      (re_ready),
    .re_data       (re_data),
    .re_lane_valid (re_lane_valid),
    .re_prb_first  (re_prb_first),
    .re_prb_last   (re_prb_last),
    .re_sec_first  (re_sec_first),
    .re_sec_last   (re_sec_last),
    .re_msg_last   (re_msg_last),
    .re_width      (re_width),
    .re_round      (re_round),
    .cm_valid      (cm_valid),
    .cm_ready      (cm_ready),
    .cm_active     (cm_active),
    .cm_field      (cm_field),
    .cm_exp        (cm_exp),
    .cm_prb_first  (cm_prb_first),
    .cm_offset     (cm_offset),
    .cm_length     (cm_length),
    .cm_sec_first  (cm_sec_first),
    .cm_msg_last   (cm_msg_last)
  );

  upp_packer u_packer (
    .clk           (clk),
    .rst_n         (rst_unit_q[RST_PACKER]),
    .scan_en       (scan_en),
    .cm_valid      (cm_valid),
    .cm_ready      (cm_ready),
    .cm_active     (cm_active),
    .cm_field      (cm_field),
    .cm_exp        (cm_exp),
    .cm_prb_first  (cm_prb_first),
    .cm_offset     (cm_offset),
    .cm_length     (cm_length),
    .cm_sec_first  (cm_sec_first),
    .cm_msg_last   (cm_msg_last),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_msg_first (hdr_msg_first),
    .hdr_tag       (hdr_tag),
    .hdr_desc      (hdr_desc),
    .pk_valid      (pk_valid),
    .pk_ready      (pk_ready),
    .pk_data       (pk_data),
    .pk_sop        (pk_sop),
    .pk_eop        (pk_eop)
  );

endmodule
