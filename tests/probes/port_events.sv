// Port event log of upp_top for the probes of tests/probes/interface_figures.py
// Every line is sampled at a rising edge, so it shows the values that the edge
// takes in. Edge numbers count from the first edge of the run.
module port_events import upp_pkg::*; (
  input logic                             clk,
  input logic                             rst_n,
  input logic [NUM_PARTS-1:0]             bf_valid,
  input logic [NUM_PARTS-1:0]             bf_ready,
  input logic [NUM_PARTS-1:0]             bf_first,
  input logic [NUM_PARTS-1:0]             bf_last,
  input logic [NUM_PARTS*9-1:0]           bf_prb,
  input logic                             cp_valid,
  input logic                             cp_ready,
  input logic [95:0]                      cp_data,
  input logic [NUM_PARTS-1:0]             cp_drop,
  input logic [NUM_CARRIERS-1:0]          eg_valid,
  input logic [NUM_CARRIERS-1:0]          eg_ready,
  input logic [NUM_CARRIERS*256-1:0]      eg_data,
  input logic [NUM_CARRIERS*2-1:0]        eg_slot_valid,
  input logic [NUM_CARRIERS*2-1:0]        eg_sop,
  input logic [NUM_CARRIERS*2-1:0]        eg_eop,
  input logic [NUM_CARRIERS*2-1:0]        eg_src,
  input logic [NUM_PARTS-1:0]             part_credit,
  input logic [NUM_PARTS-1:0]             part_take,
  input logic [NUM_PARTS*4-1:0]           part_take_index
);

  longint edge_count = 0;
  logic rst_seen = 1'bx;
  logic cp_ready_seen = 1'bx;
  logic [NUM_PARTS-1:0] bf_ready_seen = 'x;
  logic [NUM_CARRIERS-1:0] eg_valid_seen = 'x;
  logic [NUM_CARRIERS-1:0] eg_ready_seen = 'x;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;

    // levels
    if (rst_n !== rst_seen)
      $display("EV %0d RST %b", edge_count, rst_n);
    if (cp_ready !== cp_ready_seen)
      $display("EV %0d CPREADY %b", edge_count, cp_ready);
    if (bf_ready !== bf_ready_seen)
      $display("EV %0d BFREADY %b", edge_count, bf_ready);
    if (eg_valid !== eg_valid_seen)
      $display("EV %0d EGVALID %b", edge_count, eg_valid);
    if (eg_ready !== eg_ready_seen)
      $display("EV %0d EGREADY %b", edge_count, eg_ready);
    rst_seen = rst_n;
    cp_ready_seen = cp_ready;
    bf_ready_seen = bf_ready;
    eg_valid_seen = eg_valid;
    eg_ready_seen = eg_ready;

    // pulses
    if (cp_drop != 0)
      $display("EV %0d DROP %b", edge_count, cp_drop);
    for (int p = 0; p < NUM_PARTS; p++) begin
      if (part_credit[p])
        $display("EV %0d CREDIT %0d", edge_count, p);
      if (part_take[p])
        $display("EV %0d TAKE %0d %0d", edge_count, p, part_take_index[4 * p +: 4]);
    end

    // transfers
    for (int p = 0; p < NUM_PARTS; p++)
      if (bf_valid[p] && bf_ready[p])
        $display("EV %0d BF %0d %b %b %0d", edge_count, p, bf_first[p], bf_last[p],
                 bf_prb[9 * p +: 9]);
    if (cp_valid && cp_ready)
      $display("EV %0d CP %h", edge_count, cp_data);
    for (int c = 0; c < NUM_CARRIERS; c++)
      if (eg_valid[c] && eg_ready[c])
        for (int s = 0; s < 2; s++)
          if (eg_slot_valid[2 * c + s])
            $display("EV %0d EG %0d %b %b %h", edge_count, 2 * c + int'(eg_src[2 * c + s]),
                     eg_sop[2 * c + s], eg_eop[2 * c + s], eg_data[256 * c + 128 * s +: 128]);
  end

endmodule

bind upp_top port_events u_port_events (
  .clk             (clk),
  .rst_n           (rst_n),
  .bf_valid        (bf_valid),
  .bf_ready        (bf_ready),
  .bf_first        (bf_first),
  .bf_last         (bf_last),
  .bf_prb          (bf_prb),
  .cp_valid        (cp_valid),
  .cp_ready        (cp_ready),
  .cp_data         (cp_data),
  .cp_drop         (cp_drop),
  .eg_valid        (eg_valid),
  .eg_ready        (eg_ready),
  .eg_data         (eg_data),
  .eg_slot_valid   (eg_slot_valid),
  .eg_sop          (eg_sop),
  .eg_eop          (eg_eop),
  .eg_src          (eg_src),
  .part_credit     (part_cp_credit),
  .part_take       ({u_part7.take_valid, u_part6.take_valid, u_part5.take_valid,
                     u_part4.take_valid, u_part3.take_valid, u_part2.take_valid,
                     u_part1.take_valid, u_part0.take_valid}),
  .part_take_index ({u_part7.take_index, u_part6.take_index, u_part5.take_index,
                     u_part4.take_index, u_part3.take_index, u_part2.take_index,
                     u_part1.take_index, u_part0.take_index})
);
