// Configuration registers and the age tick
module upp_cfg import upp_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,

  // cp pin register
  input  logic        cp_valid,
  input  logic [95:0] cp_data,

  output logic        round_mode,
  output logic [7:0]  age_limit,
  output logic        age_tick
);

  logic                     is_cfg;
  logic [AGE_TICK_BITS-1:0] tick_count;
  logic                     unused_cp_bits;

  // register writes
  assign is_cfg = cp_valid & (cp_data[95:94] == KIND_CFG);

  // target bits were used by the steering at the top
  assign unused_cp_bits = ^{cp_data[93:90], cp_data[81:8]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_mode <= 1'b1;
      age_limit <= 8'd255;
    end else if (is_cfg) begin
      if (cp_data[89:82] == REG_ROUND_MODE) begin
        round_mode <= cp_data[0];
      end
      if (cp_data[89:82] == REG_AGE_LIMIT) begin
        age_limit <= cp_data[7:0];
      end
    end
  end

  // free-running tick, one pulse every 4,096 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      age_tick <= 1'b0;
    end else begin
      tick_count <= tick_count + 1'b1;
      age_tick <= &tick_count;
    end
  end

endmodule
