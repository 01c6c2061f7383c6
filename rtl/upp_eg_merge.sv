// Egress merge of one carrier's partition pair onto a 256-bit stream.
// Each partition's word waits a cycle in a holding register, and the next
// beat puts the even partition's word in slot 0 and the odd one's in slot 1,
// or the only word present in slot 0. Two words of one partition never share
// a beat, which the interface allows, because a partition sends at most one
// word a cycle. The beat goes to the register at the eg pins, or to a one-beat
// skid while the framer stalls, so eg_ready loads only the pin register.
module upp_eg_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,

  input  logic [1:0]        part_valid,
  output logic [1:0]        part_ready,
  input  logic [1:0][127:0] part_data,
  input  logic [1:0]        part_sop,
  input  logic [1:0]        part_eop,

  output logic              eg_valid,
  input  logic              eg_ready,
  output logic [255:0]      eg_data,
  output logic [1:0]        eg_slot_valid,
  output logic [1:0]        eg_sop,
  output logic [1:0]        eg_eop,
  output logic [1:0]        eg_src
);

  typedef struct packed {
    logic sop;
    logic eop;
    logic [127:0] data;
  } word_t;

  typedef struct packed {
    logic [1:0] slot_valid;
    logic [1:0] sop;
    logic [1:0] eop;
    logic [1:0] src;
  } control_t;

  // holding registers
  word_t [1:0] hold_q;
  logic [1:0] hold_valid_q;
  logic [1:0] hold_valid_next;
  logic [1:0] ready_q;
  logic [1:0] push;
  logic [1:0] pop;

  // beat
  logic beat_valid;
  logic both;
  word_t beat_low;
  control_t beat_control;
  logic take;

  // skid and pin registers
  logic skid_valid_q;
  control_t skid_control_q;
  control_t skid_control_read;
  logic [255:0] skid_data_q;
  logic main_valid_q;
  control_t main_control_q;
  logic [255:0] main_data_q;
  logic main_free;
  logic main_load;
  logic skid_valid_next;
  logic gate_enable_q;
  logic data_clk;

  // Beat from the holding registers
  assign beat_valid = hold_valid_q[0] | hold_valid_q[1];
  assign both = hold_valid_q[0] & hold_valid_q[1];
  assign take = beat_valid & ~skid_valid_q;
  assign beat_low = hold_valid_q[0] ? hold_q[0] : hold_q[1];

  assign beat_control.slot_valid = {both, beat_valid};
  assign beat_control.sop = {hold_q[1].sop, beat_low.sop};
  assign beat_control.eop = {hold_q[1].eop, beat_low.eop};
  assign beat_control.src = {1'b1, ~hold_valid_q[0]};

  // Holding registers. A held word always leaves with the next beat that the
  // skid lets through, so ready may stay high while the skid will be empty.
  for (genvar s = 0; s < 2; s++) begin : g_side
    assign push[s] = part_valid[s] & ready_q[s];
    assign pop[s] = take & hold_valid_q[s];
    assign hold_valid_next[s] = push[s] | (hold_valid_q[s] & ~pop[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid_q[s] <= 1'b0;
      end else begin
        hold_valid_q[s] <= hold_valid_next[s];
      end
    end

    always_ff @(posedge clk) begin
      if (!port_rst_n) begin
        ready_q[s] <= 1'b0;
      end else begin
        ready_q[s] <= ~hold_valid_next[s] | ~skid_valid_next;
      end
    end

    always_ff @(posedge clk) begin
      if (push[s]) begin
        hold_q[s] <= {part_sop[s], part_eop[s], part_data[s]};
      end
    end
  end

  // Skid and pin registers
  assign main_free = ~main_valid_q | eg_ready;
  assign main_load = main_free & (skid_valid_q | beat_valid);
  assign skid_valid_next = ~main_free & (skid_valid_q | beat_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      main_valid_q <= 1'b0;
    end else if (main_free) begin
      main_valid_q <= skid_valid_q | beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      main_control_q <= '0;
    end else if (main_load) begin
      main_control_q <= skid_valid_q ? skid_control_read : beat_control;
    end
  end

  // The data registers run only while a word is in the merge. The enable is
  // next cycle's occupancy, so it comes straight from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable_q <= 1'b0;
    end else begin
      gate_enable_q <= hold_valid_next[0] | hold_valid_next[1] | skid_valid_next;
    end
  end

  upp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The skid loads whenever the pin register holds a beat and a new one is
  // taken, whether or not the framer stalls. It is read only while skid_valid_q
  // is high, which rises only on a load into a stalled pin register, the loads
  // that the stall alone would make. So eg_ready stays off the skid's clock gate
  // enable, and reaches only the pin register and its gate.
  always_ff @(posedge data_clk) begin
    if (take && main_valid_q) begin
      skid_control_q <= beat_control;
      skid_data_q <= {hold_q[1].data, beat_low.data};
    end
  end

  always_ff @(posedge data_clk) begin
    if (main_load) begin
      main_data_q <= skid_valid_q ? skid_data_q : {hold_q[1].data, beat_low.data};
    end
  end

  // Slot 1 of every beat carries the odd partition's word, so the skid's
  // src[1] is read as that constant and its register, which has no reset,
  // is never read.
  always_comb begin
    skid_control_read = skid_control_q;
    skid_control_read.src[1] = 1'b1;
  end

  assign part_ready = ready_q;
  assign eg_valid = main_valid_q;
  assign eg_data = main_data_q;
  assign eg_slot_valid = main_control_q.slot_valid;
  assign eg_sop = main_control_q.sop;
  assign eg_eop = main_control_q.eop;
  assign eg_src = main_control_q.src;

endmodule
