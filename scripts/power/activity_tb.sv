`timescale 1ns / 1ps
// Runs a level's bench on its netlist and, when asked, dumps the activity of the
// design's nets between two times and stops there
module activity_tb;
  `BENCH bench ();

  initial begin
    real from_ns;
    real to_ns;
    string path;
    if ($value$plusargs("dump_from_ns=%f", from_ns)) begin
      if (!$value$plusargs("dump_to_ns=%f", to_ns) || !$value$plusargs("dump=%s", path)
          || to_ns <= from_ns) begin
        $display("ACTIVITY FAIL: +dump_from_ns needs +dump_to_ns after it and +dump=FILE");
        $finish;
      end
      #(from_ns);
      $dumpfile(path);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("ACTIVITY DUMPED %0.3f to %0.3f ns", from_ns, to_ns);
      $finish;
    end
  end
endmodule
