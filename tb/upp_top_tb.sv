`timescale 1ns / 1ps
// Top-level testbench: runs one case from tests/cases and checks every egress word
module upp_top_tb;
  import upp_tb_pkg::*;

  // A layer-symbol starts only SETTLE cycles after every C-plane word before
  // it in the script was accepted, so descriptors reach the queue ahead of
  // their data as the model assumes. The ports may still accept during the
  // first RESET_SETTLE cycles of a reset, while it travels to the partitions.
  localparam int SETTLE = 16;
  localparam int QUIET = 256;
  localparam int RESET_SETTLE = 8;

  logic clk;
  logic rst_n;
  logic [7:0] bf_valid;
  logic [7:0] bf_ready;
  logic [1023:0] bf_data;
  logic [7:0] bf_first;
  logic [7:0] bf_last;
  logic [71:0] bf_prb;
  logic [87:0] bf_tag;
  logic cp_valid;
  logic cp_ready;
  logic [95:0] cp_data;
  logic [7:0] cp_drop;
  logic [3:0] eg_valid;
  logic [3:0] eg_ready;
  logic [1023:0] eg_data;
  logic [7:0] eg_slot_valid;
  logic [7:0] eg_sop;
  logic [7:0] eg_eop;
  logic [7:0] eg_src;
  logic scan_en;
  logic [upp_pkg::TOP_CHAINS-1:0] scan_in;
  logic [upp_pkg::TOP_CHAINS-1:0] scan_out;

  upp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .bf_valid(bf_valid),
    .bf_ready(bf_ready),
    .bf_data(bf_data),
    .bf_first(bf_first),
    .bf_last(bf_last),
    .bf_prb(bf_prb),
    .bf_tag(bf_tag),
    .cp_valid(cp_valid),
    .cp_ready(cp_ready),
    .cp_data(cp_data),
    .cp_drop(cp_drop),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_slot_valid(eg_slot_valid),
    .eg_sop(eg_sop),
    .eg_eop(eg_eop),
    .eg_src(eg_src),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  longint max_cycles;
  int unsigned random_state;
  int eg_percent;
  int bf_percent;
  bit eg_forced;
  bit bf_forced;

  int cp_queue [$];
  int cp_current;
  int cp_issued;
  int cp_done;
  longint cp_done_at [$];
  bit cp_abandon;
  bit bf_abandon;
  bit carry_on;

  int bf_queue [PARTS][$];
  int bf_need [PARTS][$];
  int bf_number [PARTS][$];
  int bf_pushed [PARTS];
  int bf_current [PARTS];
  int bf_word_number [PARTS];
  bit bf_active [PARTS];
  bit bf_continuing [PARTS];
  int bf_word_prb [PARTS][BF_MAX_WORDS];
  int bf_word_index [PARTS][BF_MAX_WORDS];
  int bf_words [PARTS];
  int bf_position [PARTS];
  logic [31:0] bf_seed [PARTS];
  logic [10:0] bf_tag_value [PARTS];
  bit bf_no_last [PARTS];
  int pace_period [PARTS];
  longint pace_last [PARTS];

  longint drop_due [PARTS][$];
  int drops_seen [PARTS];

  bit in_reset_window;
  bit watch_ready;
  longint reset_rise;
  bit cp_ready_seen;
  logic [7:0] bf_ready_seen;
  bit started;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return percent >= 100 || int'(next_random() % 100) < percent;
  endfunction

  // clock
  initial begin
    real period;
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    clk = 1'b0;
    forever #(period / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // C-plane driver and drop monitor
  always @(posedge clk) begin
    if (cp_valid && cp_ready && cp_current >= 0) begin
      int p;
      p = int'(mem[cp_current][111:104]);
      if (mem[cp_current][114])
        race_accepted(cp_current);
      else begin
        if (mem[cp_current][112] && p < PARTS)
          drop_due[p].push_back(cycle + 2);
        if (mem[cp_current][113] && p < PARTS) begin
          probe_cycle[p] = cycle;
          probe_open[p] = 1'b1;
        end
        cp_done++;
        cp_done_at.push_back(cycle);
      end
      cp_current = -1;
    end

    if (started && !in_reset_window)
      for (int p = 0; p < PARTS; p++) begin
        if (drop_due[p].size() > 0 && drop_due[p][0] < cycle) begin
          fail($sformatf("partition %0d: no cp_drop pulse at cycle %0d", p, drop_due[p][0]));
          void'(drop_due[p].pop_front());
        end
        if (cp_drop[p]) begin
          drops_seen[p]++;
          if (drop_due[p].size() > 0 && drop_due[p][0] == cycle)
            void'(drop_due[p].pop_front());
          else
            fail($sformatf("partition %0d: unexpected cp_drop pulse", p));
        end
      end

    if (cp_abandon) begin
      cp_abandon = 1'b0;
      if (cp_current >= 0) begin
        if (!mem[cp_current][114]) begin
          cp_done++;
          cp_done_at.push_back(cycle);
        end
        cp_current = -1;
      end
      while (cp_queue.size() > 0) begin
        void'(cp_queue.pop_front());
        cp_done++;
        cp_done_at.push_back(cycle);
      end
    end

    // a race descriptor goes in its own cycle, ahead of queued words
    if (cp_current < 0) begin
      int r;
      r = race_pick();
      if (r >= 0)
        cp_current = race_address[r];
    end

    if (cp_current < 0 && cp_queue.size() > 0)
      cp_current = cp_queue.pop_front();
    cp_valid <= cp_current >= 0;
    cp_data <= cp_current >= 0 ? mem[cp_current][95:0] : '0;
  end

  // beamformer drivers
  function automatic void add_prb(int p, int prb, logic [127:0] command);
    int words;
    words = 3;
    if (command[114] && int'(command[71:63]) == prb)
      words += int'(command[74:72]);
    for (int k = 0; k < words; k++) begin
      bf_word_prb[p][bf_words[p]] = prb;
      bf_word_index[p][bf_words[p]] = k;
      bf_words[p]++;
    end
  endfunction

  function automatic void load_bf(int p, int address);
    logic [127:0] command;
    command = mem[address];
    bf_seed[p] = command[31:0];
    bf_tag_value[p] = command[103:93];
    bf_no_last[p] = command[113];
    bf_words[p] = 0;
    if (command[112]) begin
      for (int prb = 0; prb < 384; prb++)
        if (mem[address + 1 + prb / 128][prb % 128])
          add_prb(p, prb, command);
    end else begin
      for (int k = 0; k < int'(command[83:75]); k++)
        add_prb(p, int'(command[92:84]) + k, command);
    end
    bf_position[p] = 0;
    bf_active[p] = 1'b1;
    bf_continuing[p] = 1'b0;
    pace_last[p] = cycle;
  endfunction

  function automatic bit may_start(int p);
    int need;
    if (bf_queue[p].size() == 0)
      return 1'b0;
    if (pace_period[p] > 0 && pace_last[p] >= 0 && cycle < pace_last[p] + pace_period[p])
      return 1'b0;
    need = bf_need[p][0];
    if (need == 0)
      return 1'b1;
    return cp_done >= need && cycle >= cp_done_at[need - 1] + SETTLE;
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (bf_valid[p] && bf_ready[p]) begin
        if (bf_first[p])
          first_word_at[p][bf_word_number[p]] = cycle;
        if (bf_last[p])
          last_word_at[p][bf_word_number[p]] = cycle;
        bf_position[p]++;
        if (bf_position[p] == bf_words[p]) begin
          bf_active[p] = 1'b0;
          bf_continuing[p] = 1'b0;
        end
      end
      if (bf_abandon) begin
        if (bf_active[p] && carry_on && bf_position[p] > 0) begin
          bf_continuing[p] = 1'b1;
          $display("partition %0d: beamformer carries on through the reset from word %0d of %0d",
                   p, bf_position[p], bf_words[p]);
        end else
          bf_active[p] = 1'b0;
        bf_queue[p].delete();
        bf_need[p].delete();
        bf_number[p].delete();
      end
      if (!bf_valid[p] || bf_ready[p] || (bf_abandon && !bf_continuing[p])) begin
        if (!bf_active[p] && may_start(p)) begin
          void'(bf_need[p].pop_front());
          bf_current[p] = bf_number[p].pop_front();
          load_bf(p, bf_queue[p].pop_front());
        end
        if (bf_active[p] && (bf_continuing[p] || chance(bf_percent))) begin
          int prb;
          int k;
          prb = bf_word_prb[p][bf_position[p]];
          k = bf_word_index[p][bf_position[p]];
          bf_valid[p] <= 1'b1;
          bf_word_number[p] <= bf_current[p];
          bf_data[128 * p +: 128] <= bf_any_word(bf_seed[p], prb, k);
          bf_prb[9 * p +: 9] <= 9'(prb);
          bf_tag[11 * p +: 11] <= bf_tag_value[p];
          bf_first[p] <= bf_position[p] == 0 && !bf_continuing[p];
          bf_last[p] <= bf_position[p] == bf_words[p] - 1 && !bf_no_last[p];
        end else begin
          bf_valid[p] <= 1'b0;
          bf_first[p] <= 1'b0;
          bf_last[p] <= 1'b0;
        end
      end
    end
    bf_abandon = 1'b0;
  end

  // egress monitor and framer back-pressure
  logic [3:0] eg_held;
  logic [255:0] eg_held_data [4];
  logic [7:0] eg_held_flags [4];

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      logic [7:0] flags;
      flags = {eg_slot_valid[2 * c +: 2], eg_sop[2 * c +: 2], eg_eop[2 * c +: 2],
               eg_src[2 * c +: 2]};
      if (started && !in_reset_window && rst_n && eg_held[c]
          && (!eg_valid[c] || eg_data[256 * c +: 256] != eg_held_data[c] || flags != eg_held_flags[c]))
        fail($sformatf("stream %0d: beat changed or withdrawn before eg_ready", c));
      eg_held[c] = eg_valid[c] && !eg_ready[c];
      eg_held_data[c] = eg_data[256 * c +: 256];
      eg_held_flags[c] = flags;
      if (started && eg_valid[c] && eg_ready[c] && !in_reset_window) begin
        logic [1:0] slots;
        logic [1:0] sources;
        slots = eg_slot_valid[2 * c +: 2];
        sources = eg_src[2 * c +: 2];
        if (slots == 2'b00)
          fail($sformatf("stream %0d: beat with no valid slot", c));
        if (slots == 2'b11 && sources[0] != sources[1] && sources != 2'b10)
          fail($sformatf("stream %0d: odd partition in slot 0 beside the even one in slot 1", c));
        for (int s = 0; s < 2; s++)
          if (slots[s])
            feed_word(2 * c + int'(sources[s]), eg_data[256 * c + 128 * s +: 128],
                      eg_sop[2 * c + s], eg_eop[2 * c + s]);
      end
      eg_ready[c] <= chance(eg_percent);
    end
  end

  // reset behaviour at the ports
  always @(posedge clk) begin
    if (in_reset_window) begin
      if (cp_ready)
        fail("cp_ready high during reset");
      if (bf_ready != 0)
        fail($sformatf("bf_ready %b during reset", bf_ready));
      if (eg_valid != 0)
        fail($sformatf("eg_valid %b during reset", eg_valid));
      if (cp_drop != 0)
        fail($sformatf("cp_drop %b during reset", cp_drop));
    end
    if (watch_ready) begin
      if (cp_ready)
        cp_ready_seen = 1'b1;
      bf_ready_seen |= bf_ready;
      if (cycle >= reset_rise + RESET_SETTLE) begin
        if (!cp_ready_seen)
          fail($sformatf("cp_ready still low %0d cycles after reset", RESET_SETTLE));
        if (bf_ready_seen != 8'hff)
          fail($sformatf("bf_ready %b never rose within %0d cycles after reset", bf_ready_seen,
                         RESET_SETTLE));
        watch_ready = 1'b0;
      end
    end else if (started && !in_reset_window && rst_n && !cp_ready)
      fail("cp_ready low outside reset");
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: %0d cycles, cp queue %0d, sections seen %0d", cycle,
                     cp_queue.size(), epoch_matched[0]));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // sequencer
  task automatic idle_drivers();
    bit busy;
    busy = 1'b1;
    while (busy) begin
      @(negedge clk);
      busy = cp_current >= 0 || cp_queue.size() > 0 || races_waiting();
      for (int p = 0; p < PARTS; p++)
        busy |= bf_active[p] || bf_queue[p].size() > 0;
    end
  endtask

  task automatic sync_point(int address);
    int quiet;
    idle_drivers();
    quiet = 0;
    while (quiet < QUIET) begin
      @(negedge clk);
      quiet = eg_valid != 0 ? 0 : quiet + 1;
    end
    for (int p = 0; p < PARTS; p++) begin
      logic [127:0] expect_word;
      expect_word = mem[address + 1 + p];
      if (in_message[p])
        fail($sformatf("partition %0d: message %s open at a sync point", p,
                       tag_text(message_tag[p])));
      if (epoch_matched[p] != int'(expect_word[127:96]))
        fail($sformatf("partition %0d: %0d sections seen by sync point %0d, expected %0d", p,
                       epoch_matched[p], mem[address][119:104], expect_word[127:96]));
      if (drops_seen[p] != int'(expect_word[95:64]))
        fail($sformatf("partition %0d: %0d drops by sync point, expected %0d", p, drops_seen[p],
                       expect_word[95:64]));
    end
  endtask

  task automatic reset_dut(logic [127:0] command);
    int delay;
    int length;
    delay = int'(command[95:64]);
    length = int'(command[31:0]);
    repeat (delay) @(negedge clk);
    rst_n = 1'b0;
    carry_on = command[112];
    cp_abandon = 1'b1;
    bf_abandon = 1'b1;
    watch_ready = 1'b0;
    repeat (RESET_SETTLE) @(negedge clk);
    in_reset_window = 1'b1;
    for (int p = 0; p < PARTS; p++) begin
      start_epoch(p, epoch[p] + 1);
      drops_seen[p] = 0;
      drop_due[p].delete();
      probe_open[p] = 1'b0;
    end
    repeat (length - RESET_SETTLE) @(negedge clk);
    rst_n = 1'b1;
    in_reset_window = 1'b0;
    started = 1'b1;
    reset_rise = cycle;
    cp_ready_seen = 1'b0;
    bf_ready_seen = '0;
    watch_ready = 1'b1;
  endtask

  initial begin
    string directory;
    int pc;
    int stop;
    int seed;
    string test_list;
    string case_names[$];
    longint cycle_limit;
    cycle = 0;
    errors = 0;
    rst_n = 1'b0;
    cp_valid = 1'b0;
    cp_data = '0;
    bf_valid = '0;
    bf_data = '0;
    bf_first = '0;
    bf_last = '0;
    bf_prb = '0;
    bf_tag = '0;
    eg_ready = '0;
    eg_held = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cp_current = -1;
    cp_issued = 0;
    cp_done = 0;
    cp_abandon = 1'b0;
    bf_abandon = 1'b0;
    carry_on = 1'b0;
    in_reset_window = 1'b0;
    watch_ready = 1'b0;
    started = 1'b0;
    reset_rise = 0;
    cp_ready_seen = 1'b0;
    bf_ready_seen = '0;
    eg_percent = 100;
    bf_percent = 100;
    eg_forced = $value$plusargs("eg_percent=%d", eg_percent);
    bf_forced = $value$plusargs("bf_percent=%d", bf_percent);
    for (int p = 0; p < PARTS; p++) begin
      bf_active[p] = 1'b0;
      bf_continuing[p] = 1'b0;
      bf_current[p] = 0;
      bf_word_number[p] = 0;
      bf_words[p] = 0;
      bf_position[p] = 0;
      bf_seed[p] = '0;
      bf_tag_value[p] = '0;
      bf_no_last[p] = 1'b0;
      pace_period[p] = 0;
      pace_last[p] = -1;
      drops_seen[p] = 0;
    end
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_list)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    directory = "tests/cases";
    void'($value$plusargs("cases=%s", directory));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e3779b9 ^ seed;
    // One run may chain several cases (+test=NAME,NAME), each opening with its own reset.
    split_names(test_list, case_names);
    if (case_names.size() == 0) begin
      $display("BENCH FAIL: no case named in +test=%s", test_list);
      $finish;
    end
    foreach (case_names[n]) begin
      test_name = case_names[n];
      load_case($sformatf("%s/%s_top.hex", directory, test_name));
      max_cycles = cycle + longint'(mem[0][63:32]);
      for (int p = 0; p < PARTS; p++)
        bf_pushed[p] = 0;
      if ($value$plusargs("max_cycles=%d", cycle_limit))
        max_cycles = cycle + cycle_limit;
      pc = int'(mem[1][127:96]);
      stop = pc + int'(mem[1][95:64]);
      $display("case %s: %0d script words, %0d expected sections", test_name, mem[1][95:64],
               mem[1][31:0]);

      while (pc < stop) begin
        logic [127:0] command;
        command = mem[pc];
        case (command[127:120])
          OP_CP: begin
            // A race descriptor waits for its reference word and is not counted
            // among the words that later layer-symbols wait for.
            if (command[114]) begin
              add_race(pc);
              pc += 2;
            end else begin
              cp_queue.push_back(pc);
              cp_issued++;
              pc++;
            end
          end
          OP_BF: begin
            int p;
            p = int'(command[111:104]);
            bf_queue[p].push_back(pc);
            bf_need[p].push_back(cp_issued);
            bf_number[p].push_back(bf_pushed[p]++);
            pc += command[112] ? 4 : 1;
          end
          OP_SYNC: begin
            sync_point(pc);
            pc += 1 + PARTS;
          end
          OP_WAIT: begin
            if (command[112])
              while (races_waiting())
                @(negedge clk);
            repeat (int'(command[31:0])) @(negedge clk);
            pc++;
          end
          OP_RESET: begin
            reset_dut(command);
            pc++;
          end
          OP_EGREADY: begin
            if (!eg_forced)
              eg_percent = int'(command[7:0]);
            pc++;
          end
          OP_BFRATE: begin
            if (!bf_forced)
              bf_percent = int'(command[7:0]);
            pc++;
          end
          OP_PACE: begin
            for (int p = 0; p < PARTS; p++)
              if (command[111:104] == 8'hff || int'(command[111:104]) == p)
                pace_period[p] = int'(command[31:0]);
            pc++;
          end
          OP_MEASURE: begin
            start_measure(int'(command[7:0]));
            pc++;
          end
          OP_FIGURE: begin
            if (int'(command[7:0]) == FIG_LATENCY)
              for (int p = 0; p < PARTS; p++)
                if (probe_open[p])
                  fail($sformatf("partition %0d: latency probe without a message", p));
            print_figure(int'(command[7:0]));
            pc++;
          end
          OP_MARK: begin
            if (command[0]) begin
              $display("FIGURE window_start_ns %0d", ns(mark_start));
              $display("FIGURE window_end_ns %0d", ns(last_word_cycle > mark_start ? last_word_cycle : cycle));
            end else
              mark_start = cycle;
            pc++;
          end
          OP_END: begin
            pc = stop;
          end
          default: begin
            fail($sformatf("unknown script word %h at %0d", command, pc));
            pc = stop;
          end
        endcase
      end

      idle_drivers();
      repeat (QUIET) @(negedge clk);
      for (int p = 0; p < PARTS; p++) begin
        final_check(p);
        $display("partition %0d: %0d egress words, %0d sections in the last epoch, %0d drops", p,
                 words_seen[p], epoch_matched[p], drops_seen[p]);
      end
      check_races(SETTLE);
      $display("case %s: %0d cycles", test_name, cycle);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
