// Shared sizes and the descriptor record
package upp_pkg;

  localparam int RE_LANES = 4;
  localparam int BANKS = 4;
  localparam int NUM_PRB = 273;
  localparam int WORDS_PER_PRB = 3;
  localparam int GRID_WORDS = NUM_PRB * WORDS_PER_PRB;
  localparam int QUEUE_DEPTH = 16;
  localparam int PART_CHAINS = 12;
  localparam int TOP_OWN_CHAINS = 10;
  localparam int TOP_CHAINS = 8 * PART_CHAINS + TOP_OWN_CHAINS;
  localparam int NUM_PARTS = 8;
  localparam int NUM_CARRIERS = 4;
  localparam int AGE_TICK_BITS = 12;

  // cp word kinds
  localparam logic [1:0] KIND_DESC = 2'd0;
  localparam logic [1:0] KIND_CFG = 2'd1;

  // configuration register addresses
  localparam logic [7:0] REG_ROUND_MODE = 8'h00;
  localparam logic [7:0] REG_AGE_LIMIT = 8'h01;

  // a queued descriptor as the reader needs it
  typedef struct packed {
    logic [11:0] section;
    logic [8:0] start_prb;
    logic [8:0] num_prb;
    logic [11:0] re_mask;
    logic [4:0] width;
    logic round;
  } desc_t;

  // Beats held after compaction, matched by the gather's credits. Seven is the
  // least that keeps one beat a cycle over the six-cycle credit loop.
  localparam int RE_FIFO_BEATS = 7;

endpackage
