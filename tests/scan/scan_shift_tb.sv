`timescale 1ns / 1ps
// Scan flush of a gate-level netlist: every chain shifts at once with scan_en and rst_n at 1
module scan_shift_tb;
  parameter int CHAINS = 12;
  localparam real PERIOD = 5.0;
  localparam int SHOWN = 4;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs stay open. Shifting must not depend on them: with SE at 1 a
  // scan flop takes SI, and every clock gate is held open by its test enable.
  `DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain table from the netlist trace: bit 31 inverts, bits 30 to 0 are the flop count
  logic [31:0] chain_table [CHAINS];
  int length [CHAINS];
  bit invert [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // The bit that enters chain c in shift cycle t: 0011 first, then a pseudo-random
  // sequence that differs between chains, so a crossed chain shows.
  function automatic logic pattern(int c, int t);
    logic [31:0] hash;
    if (t < 4)
      return t >= 2;
    hash = mix32(32'(c) * 32'h9e3779b9 ^ 32'(t));
    return hash[7];
  endfunction

  initial begin
    string path;
    int longest;
    int cycles;
    int failed;

    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains=FILE given");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++)
      chain_table[c] = 32'hffffffff;
    $readmemh(path, chain_table);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_table[c] == 32'hffffffff) begin
        $display("SCAN FAIL: %s has no entry for chain %0d", path, c);
        $finish;
      end
      length[c] = int'(chain_table[c][30:0]);
      invert[c] = chain_table[c][31];
      errors[c] = 0;
      checked[c] = 0;
      if (length[c] > longest)
        longest = length[c];
    end

    // Each chain is filled with the pattern once over and then read for at least
    // its whole length again.
    cycles = 2 * longest + 16;
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern(c, t);
      #(PERIOD / 2.0) clk = 1'b1;
      #(PERIOD / 2.0) clk = 1'b0;

      // after edge t, the last flop of a chain of n holds the bit that entered at t - n + 1
      for (int c = 0; c < CHAINS; c++) begin
        int entered;
        logic expected;
        entered = t - length[c] + 1;
        if (entered < 0)
          continue;
        expected = pattern(c, entered) ^ invert[c];
        checked[c]++;
        if (scan_out[c] !== expected) begin
          errors[c]++;
          if (errors[c] <= SHOWN)
            $display("SCAN FAIL chain %0d shift %0d: scan_out %b, expected %b", c, t, scan_out[c],
                     expected);
        end
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", c, length[c], checked[c],
               errors[c]);
      if (errors[c] > 0 || checked[c] == 0)
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
