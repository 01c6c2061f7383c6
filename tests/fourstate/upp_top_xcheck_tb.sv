// Four-state check: after reset no control output of upp_top is unknown
`timescale 1ns / 1ps
module upp_top_xcheck_tb;
  import upp_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] bf_valid = '0;
  logic [7:0] bf_ready;
  logic [1023:0] bf_data = '0;
  logic [7:0] bf_first = '0;
  logic [7:0] bf_last = '0;
  logic [71:0] bf_prb = '0;
  logic [87:0] bf_tag = '0;
  logic cp_valid = 1'b0;
  logic cp_ready;
  logic [95:0] cp_data = '0;
  logic [7:0] cp_drop;
  logic [3:0] eg_valid;
  logic [3:0] eg_ready = '1;
  logic [1023:0] eg_data;
  logic [7:0] eg_slot_valid;
  logic [7:0] eg_sop;
  logic [7:0] eg_eop;
  logic [7:0] eg_src;
  logic scan_en = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;
  int errors = 0;

  upp_top dut (.*);

  always #0.5 clk = ~clk;

  // control outputs, all of which must be known once reset has acted
  function automatic bit control_known();
    return !$isunknown({bf_ready, cp_ready, cp_drop, eg_valid, eg_slot_valid, eg_sop, eg_eop,
                        eg_src, scan_out});
  endfunction

  initial begin
    repeat (16) @(posedge clk);
    #0.1 rst_n = 1'b1;
    // the reset pipeline reaches the partitions within a few cycles
    repeat (12) @(posedge clk);
    repeat (200) begin
      @(negedge clk);
      if (!control_known()) begin
        errors++;
        if (errors <= 5)
          $display("XCHECK FAIL at %0t: bf_ready=%b cp_ready=%b cp_drop=%b eg_valid=%b eg_slot_valid=%b",
                   $time, bf_ready, cp_ready, cp_drop, eg_valid, eg_slot_valid);
      end
    end
    if (errors == 0 && bf_ready === 8'hFF && cp_ready === 1'b1)
      $display("XCHECK PASS: every control output known after reset, ports ready");
    else
      $display("XCHECK FAIL: %0d cycles with an unknown control output, bf_ready=%b cp_ready=%b",
               errors, bf_ready, cp_ready);
    $finish;
  end
endmodule
