// Butterbur-UPP top: eight partitions under a spine of port registers.
// Every bf port passes through a skid register to its partition, the cp port
// is steered to the partitions with per-partition credits, and each carrier's
// partition pair is merged onto one egress stream. Partition scan chains go
// straight to the top's scan pins.
module upp_top import upp_pkg::*; (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [NUM_PARTS-1:0]                 bf_valid,
  output logic [NUM_PARTS-1:0]                 bf_ready,
  input  logic [NUM_PARTS*128-1:0]             bf_data,
  input  logic [NUM_PARTS-1:0]                 bf_first,
  input  logic [NUM_PARTS-1:0]                 bf_last,
  input  logic [NUM_PARTS*9-1:0]               bf_prb,
  input  logic [NUM_PARTS*11-1:0]              bf_tag,

  input  logic                                 cp_valid,
  output logic                                 cp_ready,
  input  logic [95:0]                          cp_data,
  output logic [NUM_PARTS-1:0]                 cp_drop,

  output logic [NUM_CARRIERS-1:0]              eg_valid,
  input  logic [NUM_CARRIERS-1:0]              eg_ready,
  output logic [NUM_CARRIERS*256-1:0]          eg_data,
  output logic [NUM_CARRIERS*2-1:0]            eg_slot_valid,
  output logic [NUM_CARRIERS*2-1:0]            eg_sop,
  output logic [NUM_CARRIERS*2-1:0]            eg_eop,
  output logic [NUM_CARRIERS*2-1:0]            eg_src,

  input  logic                                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0]                scan_out
);

  typedef struct packed {
    logic first;
    logic last;
    logic [8:0] prb;
    logic [10:0] tag;
    logic [127:0] data;
  } bf_word_t;

  localparam int BF_WIDTH = $bits(bf_word_t);

  logic port_rst_n;
  logic steer_rst_n;
  logic [NUM_CARRIERS-1:0] column_rst_n;
  logic [NUM_PARTS-1:0] part_rst_n;

  logic [NUM_PARTS-1:0] part_up;
  logic [NUM_PARTS-1:0] bf_open;
  logic [NUM_PARTS-1:0] part_bf_valid;
  logic [NUM_PARTS-1:0] part_bf_ready;
  bf_word_t [NUM_PARTS-1:0] part_bf_word;

  logic [NUM_PARTS-1:0] part_cp_valid;
  logic [NUM_PARTS-1:0] part_cp_ready;
  logic [NUM_PARTS-1:0] part_cp_credit;
  logic [NUM_CARRIERS-1:0][95:0] column_cp_data;

  logic [NUM_PARTS-1:0] part_eg_valid;
  logic [NUM_PARTS-1:0] part_eg_ready;
  logic [NUM_PARTS-1:0][127:0] part_eg_data;
  logic [NUM_PARTS-1:0] part_eg_sop;
  logic [NUM_PARTS-1:0] part_eg_eop;

  // Reset pipeline: a pin register, one stage for the cp steering and one
  // per column, then one per partition. The partition registers it again.
  upp_reset_stage u_reset_pin (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (port_rst_n)
  );

  upp_reset_stage u_reset_steer (
    .clk       (clk),
    .rst_in_n  (port_rst_n),
    .rst_out_n (steer_rst_n)
  );

  upp_reset_stage u_reset_column0 (
    .clk       (clk),
    .rst_in_n  (port_rst_n),
    .rst_out_n (column_rst_n[0])
  );

  upp_reset_stage u_reset_column1 (
    .clk       (clk),
    .rst_in_n  (port_rst_n),
    .rst_out_n (column_rst_n[1])
  );

  upp_reset_stage u_reset_column2 (
    .clk       (clk),
    .rst_in_n  (port_rst_n),
    .rst_out_n (column_rst_n[2])
  );

  upp_reset_stage u_reset_column3 (
    .clk       (clk),
    .rst_in_n  (port_rst_n),
    .rst_out_n (column_rst_n[3])
  );

  upp_reset_stage u_reset_part0 (
    .clk       (clk),
    .rst_in_n  (column_rst_n[0]),
    .rst_out_n (part_rst_n[0])
  );

  upp_reset_stage u_reset_part1 (
    .clk       (clk),
    .rst_in_n  (column_rst_n[0]),
    .rst_out_n (part_rst_n[1])
  );

  upp_reset_stage u_reset_part2 (
    .clk       (clk),
    .rst_in_n  (column_rst_n[1]),
    .rst_out_n (part_rst_n[2])
  );

  upp_reset_stage u_reset_part3 (
    .clk       (clk),
    .rst_in_n  (column_rst_n[1]),
    .rst_out_n (part_rst_n[3])
  );

  upp_reset_stage u_reset_part4 (
    .clk       (clk),
    .rst_in_n  (column_rst_n[2]),
    .rst_out_n (part_rst_n[4])
  );

  upp_reset_stage u_reset_part5 (
    .clk       (clk),
    .rst_in_n  (column_rst_n[2]),
    .rst_out_n (part_rst_n[5])
  );

  upp_reset_stage u_reset_part6 (
    .clk       (clk),
    .rst_in_n  (column_rst_n[3]),
    .rst_out_n (part_rst_n[6])
  );

  upp_reset_stage u_reset_part7 (
    .clk       (clk),
    .rst_in_n  (column_rst_n[3]),
    .rst_out_n (part_rst_n[7])
  );

  // C-plane steering
  upp_cp_steer u_cp_steer (
    .clk         (clk),
    .rst_n       (steer_rst_n),
    .port_rst_n  (port_rst_n),
    .scan_en     (scan_en),
    .cp_valid    (cp_valid),
    .cp_ready    (cp_ready),
    .cp_data     (cp_data),
    .cp_drop     (cp_drop),
    .part_valid  (part_cp_valid),
    .column_data (column_cp_data),
    .part_ready  (part_cp_ready),
    .part_credit (part_cp_credit),
    .part_up     (part_up)
  );

  // A bf port opens only once its partition has left reset.
  assign bf_open = {NUM_PARTS{port_rst_n}} & part_up;

  // Partition 0
  upp_bf_skid #(
    .WIDTH (BF_WIDTH)
  ) u_bf_skid0 (
    .clk       (clk),
    .rst_n     (column_rst_n[0]),
    .open      (bf_open[0]),
    .in_valid  (bf_valid[0]),
    .in_ready  (bf_ready[0]),
    .in_data   ({bf_first[0], bf_last[0], bf_prb[8:0], bf_tag[10:0], bf_data[127:0]}),
    .out_valid (part_bf_valid[0]),
    .out_ready (part_bf_ready[0]),
    .out_data  (part_bf_word[0])
  );

  upp_part u_part0 (
    .clk       (clk),
    .rst_n     (part_rst_n[0]),
    .bf_valid  (part_bf_valid[0]),
    .bf_ready  (part_bf_ready[0]),
    .bf_first  (part_bf_word[0].first),
    .bf_last   (part_bf_word[0].last),
    .bf_data   (part_bf_word[0].data),
    .bf_prb    (part_bf_word[0].prb),
    .bf_tag    (part_bf_word[0].tag),
    .cp_valid  (part_cp_valid[0]),
    .cp_ready  (part_cp_ready[0]),
    .cp_data   (column_cp_data[0]),
    .cp_credit (part_cp_credit[0]),
    .eg_valid  (part_eg_valid[0]),
    .eg_ready  (part_eg_ready[0]),
    .eg_data   (part_eg_data[0]),
    .eg_sop    (part_eg_sop[0]),
    .eg_eop    (part_eg_eop[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out  (scan_out[0*PART_CHAINS +: PART_CHAINS])
  );

  // Partition 1
  upp_bf_skid #(
    .WIDTH (BF_WIDTH)
  ) u_bf_skid1 (
    .clk       (clk),
    .rst_n     (column_rst_n[0]),
    .open      (bf_open[1]),
    .in_valid  (bf_valid[1]),
    .in_ready  (bf_ready[1]),
    .in_data   ({bf_first[1], bf_last[1], bf_prb[17:9], bf_tag[21:11], bf_data[255:128]}),
    .out_valid (part_bf_valid[1]),
    .out_ready (part_bf_ready[1]),
    .out_data  (part_bf_word[1])
  );

  upp_part u_part1 (
    .clk       (clk),
    .rst_n     (part_rst_n[1]),
    .bf_valid  (part_bf_valid[1]),
    .bf_ready  (part_bf_ready[1]),
    .bf_first  (part_bf_word[1].first),
    .bf_last   (part_bf_word[1].last),
    .bf_data   (part_bf_word[1].data),
    .bf_prb    (part_bf_word[1].prb),
    .bf_tag    (part_bf_word[1].tag),
    .cp_valid  (part_cp_valid[1]),
    .cp_ready  (part_cp_ready[1]),
    .cp_data   (column_cp_data[0]),
    .cp_credit (part_cp_credit[1]),
    .eg_valid  (part_eg_valid[1]),
    .eg_ready  (part_eg_ready[1]),
    .eg_data   (part_eg_data[1]),
    .eg_sop    (part_eg_sop[1]),
    .eg_eop    (part_eg_eop[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out  (scan_out[1*PART_CHAINS +: PART_CHAINS])
  );

  // Partition 2
  upp_bf_skid #(
    .WIDTH (BF_WIDTH)
  ) u_bf_skid2 (
    .clk       (clk),
    .rst_n     (column_rst_n[1]),
    .open      (bf_open[2]),
    .in_valid  (bf_valid[2]),
    .in_ready  (bf_ready[2]),
    .in_data   ({bf_first[2], bf_last[2], bf_prb[26:18], bf_tag[32:22], bf_data[383:256]}),
    .out_valid (part_bf_valid[2]),
    .out_ready (part_bf_ready[2]),
    .out_data  (part_bf_word[2])
  );

  upp_part u_part2 (
    .clk       (clk),
    .rst_n     (part_rst_n[2]),
    .bf_valid  (part_bf_valid[2]),
    .bf_ready  (part_bf_ready[2]),
    .bf_first  (part_bf_word[2].first),
    .bf_last   (part_bf_word[2].last),
    .bf_data   (part_bf_word[2].data),
    .bf_prb    (part_bf_word[2].prb),
    .bf_tag    (part_bf_word[2].tag),
    .cp_valid  (part_cp_valid[2]),
    .cp_ready  (part_cp_ready[2]),
    .cp_data   (column_cp_data[1]),
    .cp_credit (part_cp_credit[2]),
    .eg_valid  (part_eg_valid[2]),
    .eg_ready  (part_eg_ready[2]),
    .eg_data   (part_eg_data[2]),
    .eg_sop    (part_eg_sop[2]),
    .eg_eop    (part_eg_eop[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out  (scan_out[2*PART_CHAINS +: PART_CHAINS])
  );

  // Partition 3
  upp_bf_skid #(
    .WIDTH (BF_WIDTH)
  ) u_bf_skid3 (
    .clk       (clk),
    .rst_n     (column_rst_n[1]),
    .open      (bf_open[3]),
    .in_valid  (bf_valid[3]),
    .in_ready  (bf_ready[3]),
    .in_data   ({bf_first[3], bf_last[3], bf_prb[35:27], bf_tag[43:33], bf_data[511:384]}),
    .out_valid (part_bf_valid[3]),
    .out_ready (part_bf_ready[3]),
    .out_data  (part_bf_word[3])
  );

  upp_part u_part3 (
    .clk       (clk),
    .rst_n     (part_rst_n[3]),
    .bf_valid  (part_bf_valid[3]),
    .bf_ready  (part_bf_ready[3]),
    .bf_first  (part_bf_word[3].first),
    .bf_last   (part_bf_word[3].last),
    .bf_data   (part_bf_word[3].data),
    .bf_prb    (part_bf_word[3].prb),
    .bf_tag    (part_bf_word[3].tag),
    .cp_valid  (part_cp_valid[3]),
    .cp_ready  (part_cp_ready[3]),
    .cp_data   (column_cp_data[1]),
    .cp_credit (part_cp_credit[3]),
    .eg_valid  (part_eg_valid[3]),
    .eg_ready  (part_eg_ready[3]),
    .eg_data   (part_eg_data[3]),
    .eg_sop    (part_eg_sop[3]),
    .eg_eop    (part_eg_eop[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out  (scan_out[3*PART_CHAINS +: PART_CHAINS])
  );

  // Partition 4
  upp_bf_skid #(
    .WIDTH (BF_WIDTH)
  ) u_bf_skid4 (
    .clk       (clk),
    .rst_n     (column_rst_n[2]),
    .open      (bf_open[4]),
    .in_valid  (bf_valid[4]),
    .in_ready  (bf_ready[4]),
    .in_data   ({bf_first[4], bf_last[4], bf_prb[44:36], bf_tag[54:44], bf_data[639:512]}),
    .out_valid (part_bf_valid[4]),
    .out_ready (part_bf_ready[4]),
    .out_data  (part_bf_word[4])
  );

  upp_part u_part4 (
    .clk       (clk),
    .rst_n     (part_rst_n[4]),
    .bf_valid  (part_bf_valid[4]),
    .bf_ready  (part_bf_ready[4]),
    .bf_first  (part_bf_word[4].first),
    .bf_last   (part_bf_word[4].last),
    .bf_data   (part_bf_word[4].data),
    .bf_prb    (part_bf_word[4].prb),
    .bf_tag    (part_bf_word[4].tag),
    .cp_valid  (part_cp_valid[4]),
    .cp_ready  (part_cp_ready[4]),
    .cp_data   (column_cp_data[2]),
    .cp_credit (part_cp_credit[4]),
    .eg_valid  (part_eg_valid[4]),
    .eg_ready  (part_eg_ready[4]),
    .eg_data   (part_eg_data[4]),
    .eg_sop    (part_eg_sop[4]),
    .eg_eop    (part_eg_eop[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[4*PART_CHAINS +: PART_CHAINS]),
    .scan_out  (scan_out[4*PART_CHAINS +: PART_CHAINS])
  );

  // Partition 5
  upp_bf_skid #(
    .WIDTH (BF_WIDTH)
  ) u_bf_skid5 (
    .clk       (clk),
    .rst_n     (column_rst_n[2]),
    .open      (bf_open[5]),
    .in_valid  (bf_valid[5]),
    .in_ready  (bf_ready[5]),
    .in_data   ({bf_first[5], bf_last[5], bf_prb[53:45], bf_tag[65:55], bf_data[767:640]}),
    .out_valid (part_bf_valid[5]),
    .out_ready (part_bf_ready[5]),
    .out_data  (part_bf_word[5])
  );

  upp_part u_part5 (
    .clk       (clk),
    .rst_n     (part_rst_n[5]),
    .bf_valid  (part_bf_valid[5]),
    .bf_ready  (part_bf_ready[5]),
    .bf_first  (part_bf_word[5].first),
    .bf_last   (part_bf_word[5].last),
    .bf_data   (part_bf_word[5].data),
    .bf_prb    (part_bf_word[5].prb),
    .bf_tag    (part_bf_word[5].tag),
    .cp_valid  (part_cp_valid[5]),
    .cp_ready  (part_cp_ready[5]),
    .cp_data   (column_cp_data[2]),
    .cp_credit (part_cp_credit[5]),
    .eg_valid  (part_eg_valid[5]),
    .eg_ready  (part_eg_ready[5]),
    .eg_data   (part_eg_data[5]),
    .eg_sop    (part_eg_sop[5]),
    .eg_eop    (part_eg_eop[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5*PART_CHAINS +: PART_CHAINS]),
    .scan_out  (scan_out[5*PART_CHAINS +: PART_CHAINS])
  );

  // Partition 6
  upp_bf_skid #(
    .WIDTH (BF_WIDTH)
  ) u_bf_skid6 (
    .clk       (clk),
    .rst_n     (column_rst_n[3]),
    .open      (bf_open[6]),
    .in_valid  (bf_valid[6]),
    .in_ready  (bf_ready[6]),
    .in_data   ({bf_first[6], bf_last[6], bf_prb[62:54], bf_tag[76:66], bf_data[895:768]}),
    .out_valid (part_bf_valid[6]),
    .out_ready (part_bf_ready[6]),
    .out_data  (part_bf_word[6])
  );

  upp_part u_part6 (
    .clk       (clk),
    .rst_n     (part_rst_n[6]),
    .bf_valid  (part_bf_valid[6]),
    .bf_ready  (part_bf_ready[6]),
    .bf_first  (part_bf_word[6].first),
    .bf_last   (part_bf_word[6].last),
    .bf_data   (part_bf_word[6].data),
    .bf_prb    (part_bf_word[6].prb),
    .bf_tag    (part_bf_word[6].tag),
    .cp_valid  (part_cp_valid[6]),
    .cp_ready  (part_cp_ready[6]),
    .cp_data   (column_cp_data[3]),
    .cp_credit (part_cp_credit[6]),
    .eg_valid  (part_eg_valid[6]),
    .eg_ready  (part_eg_ready[6]),
    .eg_data   (part_eg_data[6]),
    .eg_sop    (part_eg_sop[6]),
    .eg_eop    (part_eg_eop[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[6*PART_CHAINS +: PART_CHAINS]),
    .scan_out  (scan_out[6*PART_CHAINS +: PART_CHAINS])
  );

  // Partition 7
  upp_bf_skid #(
    .WIDTH (BF_WIDTH)
  ) u_bf_skid7 (
    .clk       (clk),
    .rst_n     (column_rst_n[3]),
    .open      (bf_open[7]),
    .in_valid  (bf_valid[7]),
    .in_ready  (bf_ready[7]),
    .in_data   ({bf_first[7], bf_last[7], bf_prb[71:63], bf_tag[87:77], bf_data[1023:896]}),
    .out_valid (part_bf_valid[7]),
    .out_ready (part_bf_ready[7]),
    .out_data  (part_bf_word[7])
  );

  upp_part u_part7 (
    .clk       (clk),
    .rst_n     (part_rst_n[7]),
    .bf_valid  (part_bf_valid[7]),
    .bf_ready  (part_bf_ready[7]),
    .bf_first  (part_bf_word[7].first),
    .bf_last   (part_bf_word[7].last),
    .bf_data   (part_bf_word[7].data),
    .bf_prb    (part_bf_word[7].prb),
    .bf_tag    (part_bf_word[7].tag),
    .cp_valid  (part_cp_valid[7]),
    .cp_ready  (part_cp_ready[7]),
    .cp_data   (column_cp_data[3]),
    .cp_credit (part_cp_credit[7]),
    .eg_valid  (part_eg_valid[7]),
    .eg_ready  (part_eg_ready[7]),
    .eg_data   (part_eg_data[7]),
    .eg_sop    (part_eg_sop[7]),
    .eg_eop    (part_eg_eop[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7*PART_CHAINS +: PART_CHAINS]),
    .scan_out  (scan_out[7*PART_CHAINS +: PART_CHAINS])
  );

  // Egress stream 0
  upp_eg_merge u_eg_merge0 (
    .clk           (clk),
    .rst_n         (column_rst_n[0]),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .part_valid    (part_eg_valid[1:0]),
    .part_ready    (part_eg_ready[1:0]),
    .part_data     (part_eg_data[1:0]),
    .part_sop      (part_eg_sop[1:0]),
    .part_eop      (part_eg_eop[1:0]),
    .eg_valid      (eg_valid[0]),
    .eg_ready      (eg_ready[0]),
    .eg_data       (eg_data[255:0]),
    .eg_slot_valid (eg_slot_valid[1:0]),
    .eg_sop        (eg_sop[1:0]),
    .eg_eop        (eg_eop[1:0]),
    .eg_src        (eg_src[1:0])
  );

  // Egress stream 1
  upp_eg_merge u_eg_merge1 (
    .clk           (clk),
    .rst_n         (column_rst_n[1]),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .part_valid    (part_eg_valid[3:2]),
    .part_ready    (part_eg_ready[3:2]),
    .part_data     (part_eg_data[3:2]),
    .part_sop      (part_eg_sop[3:2]),
    .part_eop      (part_eg_eop[3:2]),
    .eg_valid      (eg_valid[1]),
    .eg_ready      (eg_ready[1]),
    .eg_data       (eg_data[511:256]),
    .eg_slot_valid (eg_slot_valid[3:2]),
    .eg_sop        (eg_sop[3:2]),
    .eg_eop        (eg_eop[3:2]),
    .eg_src        (eg_src[3:2])
  );

  // Egress stream 2
  upp_eg_merge u_eg_merge2 (
    .clk           (clk),
    .rst_n         (column_rst_n[2]),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .part_valid    (part_eg_valid[5:4]),
    .part_ready    (part_eg_ready[5:4]),
    .part_data     (part_eg_data[5:4]),
    .part_sop      (part_eg_sop[5:4]),
    .part_eop      (part_eg_eop[5:4]),
    .eg_valid      (eg_valid[2]),
    .eg_ready      (eg_ready[2]),
    .eg_data       (eg_data[767:512]),
    .eg_slot_valid (eg_slot_valid[5:4]),
    .eg_sop        (eg_sop[5:4]),
    .eg_eop        (eg_eop[5:4]),
    .eg_src        (eg_src[5:4])
  );

  // Egress stream 3
  upp_eg_merge u_eg_merge3 (
    .clk           (clk),
    .rst_n         (column_rst_n[3]),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .part_valid    (part_eg_valid[7:6]),
    .part_ready    (part_eg_ready[7:6]),
    .part_data     (part_eg_data[7:6]),
    .part_sop      (part_eg_sop[7:6]),
    .part_eop      (part_eg_eop[7:6]),
    .eg_valid      (eg_valid[3]),
    .eg_ready      (eg_ready[3]),
    .eg_data       (eg_data[1023:768]),
    .eg_slot_valid (eg_slot_valid[7:6]),
    .eg_sop        (eg_sop[7:6]),
    .eg_eop        (eg_eop[7:6]),
    .eg_src        (eg_src[7:6])
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[TOP_CHAINS-1:NUM_PARTS*PART_CHAINS] = '0;

endmodule
