`timescale 1ns / 1ps
// Partition testbench: runs one case from tests/cases against one upp_part, keeping the top's credits
module upp_part_tb;
  import upp_tb_pkg::*;

  // A layer-symbol starts only SETTLE cycles after every C-plane word before
  // it in the script was accepted, so descriptors reach the queue ahead of
  // their data as the model assumes. The ports may still accept during the
  // first RESET_SETTLE cycles of a reset, while it travels to the partitions.
  localparam int SETTLE = 16;
  localparam int QUIET = 256;
  localparam int RESET_SETTLE = 8;
  localparam int CREDITS = 16;

  logic clk;
  logic rst_n;
  logic bf_valid;
  logic bf_ready;
  logic bf_first;
  logic bf_last;
  logic [127:0] bf_data;
  logic [8:0] bf_prb;
  logic [10:0] bf_tag;
  logic cp_valid;
  logic cp_ready;
  logic [95:0] cp_data;
  logic cp_credit;
  logic eg_valid;
  logic eg_ready;
  logic [127:0] eg_data;
  logic eg_sop;
  logic eg_eop;
  logic scan_en;
  logic [upp_pkg::PART_CHAINS-1:0] scan_in;
  logic [upp_pkg::PART_CHAINS-1:0] scan_out;

  upp_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .bf_valid(bf_valid),
    .bf_ready(bf_ready),
    .bf_first(bf_first),
    .bf_last(bf_last),
    .bf_data(bf_data),
    .bf_prb(bf_prb),
    .bf_tag(bf_tag),
    .cp_valid(cp_valid),
    .cp_ready(cp_ready),
    .cp_data(cp_data),
    .cp_credit(cp_credit),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_sop(eg_sop),
    .eg_eop(eg_eop),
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
  int credits;
  int drops;

  int bf_queue [$];
  int bf_need [$];
  int bf_number [$];
  int bf_pushed;
  int bf_current;
  int bf_word_number;
  bit bf_active;
  bit bf_continuing;
  int bf_word_prb [BF_MAX_WORDS];
  int bf_word_index [BF_MAX_WORDS];
  int bf_words;
  int bf_position;
  logic [31:0] bf_seed;
  logic [10:0] bf_tag_value;
  bit bf_no_last;
  int pace_period;
  longint pace_last;

  bit in_reset_window;
  bit watch_ready;
  longint reset_rise;
  bit cp_ready_seen;
  bit bf_ready_seen;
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

  // C-plane driver with the top's credits: a descriptor goes out only with a credit
  function automatic void mark_done();
    cp_done++;
    cp_done_at.push_back(cycle);
  endfunction

  function automatic bit deliver(int address);
    logic [127:0] command;
    logic [1:0] kind;
    bit expect_drop;
    command = mem[address];
    kind = command[95:94];
    expect_drop = command[112];
    if (kind == 2'd0) begin
      if (credits > 0) begin
        credits--;
        if (expect_drop)
          fail($sformatf("credit left for descriptor %0d that the model drops (%0d credits)",
                         command[83:72], credits + 1));
        return 1'b1;
      end
      drops++;
      if (!expect_drop)
        fail($sformatf("no credit for descriptor %0d that the model sends", command[83:72]));
      return 1'b0;
    end
    if (kind == 2'd1)
      return command[93] || command[92:90] == 3'd0;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (started && !in_reset_window && cp_credit) begin
      credits++;
      if (credits > CREDITS)
        fail($sformatf("cp_credit returned a credit beyond %0d", CREDITS));
    end

    if (cp_valid && cp_ready && cp_current >= 0) begin
      if (mem[cp_current][114])
        race_accepted(cp_current);
      else begin
        if (mem[cp_current][113]) begin
          probe_cycle[0] = cycle;
          probe_open[0] = 1'b1;
        end
        mark_done();
      end
      cp_current = -1;
    end

    if (cp_abandon) begin
      cp_abandon = 1'b0;
      if (cp_current >= 0) begin
        if (!mem[cp_current][114])
          mark_done();
        cp_current = -1;
      end
      while (cp_queue.size() > 0) begin
        void'(cp_queue.pop_front());
        mark_done();
      end
    end

    // a race descriptor goes in its own cycle, ahead of queued words
    if (cp_current < 0) begin
      int r;
      r = race_pick();
      if (r >= 0) begin
        cp_current = race_address[r];
        if (credits > 0)
          credits--;
        else
          fail($sformatf("no credit for race descriptor %0d", mem[cp_current][83:72]));
      end
    end

    while (cp_current < 0 && cp_queue.size() > 0) begin
      int address;
      address = cp_queue.pop_front();
      if (deliver(address))
        cp_current = address;
      else
        mark_done();
    end
    cp_valid <= cp_current >= 0;
    cp_data <= cp_current >= 0 ? mem[cp_current][95:0] : '0;
  end

  // beamformer driver
  function automatic void add_prb(int prb, logic [127:0] command);
    int words;
    words = 3;
    if (command[114] && int'(command[71:63]) == prb)
      words += int'(command[74:72]);
    for (int k = 0; k < words; k++) begin
      bf_word_prb[bf_words] = prb;
      bf_word_index[bf_words] = k;
      bf_words++;
    end
  endfunction

  function automatic void load_bf(int address);
    logic [127:0] command;
    command = mem[address];
    bf_seed = command[31:0];
    bf_tag_value = command[103:93];
    bf_no_last = command[113];
    bf_words = 0;
    if (command[112]) begin
      for (int prb = 0; prb < 384; prb++)
        if (mem[address + 1 + prb / 128][prb % 128])
          add_prb(prb, command);
    end else begin
      for (int k = 0; k < int'(command[83:75]); k++)
        add_prb(int'(command[92:84]) + k, command);
    end
    bf_position = 0;
    bf_active = 1'b1;
    bf_continuing = 1'b0;
    pace_last = cycle;
  endfunction

  function automatic bit may_start();
    int need;
    if (bf_queue.size() == 0)
      return 1'b0;
    if (pace_period > 0 && pace_last >= 0 && cycle < pace_last + pace_period)
      return 1'b0;
    need = bf_need[0];
    if (need == 0)
      return 1'b1;
    return cp_done >= need && cycle >= cp_done_at[need - 1] + SETTLE;
  endfunction

  always @(posedge clk) begin
    if (bf_valid && bf_ready) begin
      if (bf_first)
        first_word_at[0][bf_word_number] = cycle;
      if (bf_last)
        last_word_at[0][bf_word_number] = cycle;
      bf_position++;
      if (bf_position == bf_words) begin
        bf_active = 1'b0;
        bf_continuing = 1'b0;
      end
    end
    if (bf_abandon) begin
      if (bf_active && carry_on && bf_position > 0) begin
        bf_continuing = 1'b1;
        $display("beamformer carries on through the reset from word %0d of %0d", bf_position,
                 bf_words);
      end else
        bf_active = 1'b0;
      bf_queue.delete();
      bf_need.delete();
      bf_number.delete();
    end
    if (!bf_valid || bf_ready || (bf_abandon && !bf_continuing)) begin
      if (!bf_active && may_start()) begin
        void'(bf_need.pop_front());
        bf_current = bf_number.pop_front();
        load_bf(bf_queue.pop_front());
      end
      if (bf_active && (bf_continuing || chance(bf_percent))) begin
        int prb;
        prb = bf_word_prb[bf_position];
        bf_valid <= 1'b1;
        bf_word_number <= bf_current;
        bf_data <= bf_any_word(bf_seed, prb, bf_word_index[bf_position]);
        bf_prb <= 9'(prb);
        bf_tag <= bf_tag_value;
        bf_first <= bf_position == 0 && !bf_continuing;
        bf_last <= bf_position == bf_words - 1 && !bf_no_last;
      end else begin
        bf_valid <= 1'b0;
        bf_first <= 1'b0;
        bf_last <= 1'b0;
      end
    end
    bf_abandon = 1'b0;
  end

  // egress monitor and framer back-pressure
  bit eg_held;
  logic [129:0] eg_held_word;

  always @(posedge clk) begin
    if (started && !in_reset_window && rst_n && eg_held
        && (!eg_valid || {eg_data, eg_sop, eg_eop} != eg_held_word))
      fail("egress word changed or withdrawn before eg_ready");
    eg_held = eg_valid && !eg_ready;
    eg_held_word = {eg_data, eg_sop, eg_eop};
    if (started && eg_valid && eg_ready && !in_reset_window)
      feed_word(0, eg_data, eg_sop, eg_eop);
    eg_ready <= chance(eg_percent);
  end

  // reset behaviour at the ports
  always @(posedge clk) begin
    if (in_reset_window) begin
      if (cp_ready)
        fail("cp_ready high during reset");
      if (bf_ready)
        fail("bf_ready high during reset");
      if (eg_valid)
        fail("eg_valid high during reset");
      if (cp_credit)
        fail("cp_credit high during reset");
    end
    if (watch_ready) begin
      cp_ready_seen |= cp_ready;
      bf_ready_seen |= bf_ready;
      if (cycle >= reset_rise + RESET_SETTLE) begin
        if (!cp_ready_seen)
          fail($sformatf("cp_ready still low %0d cycles after reset", RESET_SETTLE));
        if (!bf_ready_seen)
          fail($sformatf("bf_ready still low %0d cycles after reset", RESET_SETTLE));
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
    do
      @(negedge clk);
    while (cp_current >= 0 || cp_queue.size() > 0 || bf_active || bf_queue.size() > 0
           || races_waiting());
  endtask

  task automatic sync_point(int address);
    int quiet;
    logic [127:0] expect_word;
    idle_drivers();
    quiet = 0;
    while (quiet < QUIET) begin
      @(negedge clk);
      quiet = eg_valid ? 0 : quiet + 1;
    end
    expect_word = mem[address + 1];
    if (in_message[0])
      fail($sformatf("message %s open at a sync point", tag_text(message_tag[0])));
    if (epoch_matched[0] != int'(expect_word[127:96]))
      fail($sformatf("%0d sections seen by sync point %0d, expected %0d", epoch_matched[0],
                     mem[address][119:104], expect_word[127:96]));
    if (drops != int'(expect_word[95:64]))
      fail($sformatf("%0d descriptors held back for lack of credit by sync point, expected %0d",
                     drops, expect_word[95:64]));
    if (expect_word[55] && credits != CREDITS - int'(expect_word[63:56]))
      fail($sformatf("%0d credits at sync point, expected %0d (queue holds %0d)", credits,
                     CREDITS - int'(expect_word[63:56]), expect_word[63:56]));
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
    start_epoch(0, epoch[0] + 1);
    drops = 0;
    credits = CREDITS;
    probe_open[0] = 1'b0;
    repeat (length - RESET_SETTLE) @(negedge clk);
    rst_n = 1'b1;
    in_reset_window = 1'b0;
    started = 1'b1;
    reset_rise = cycle;
    cp_ready_seen = 1'b0;
    bf_ready_seen = 1'b0;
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
    max_latency = 16;
    rst_n = 1'b0;
    cp_valid = 1'b0;
    cp_data = '0;
    bf_valid = 1'b0;
    bf_data = '0;
    bf_first = 1'b0;
    bf_last = 1'b0;
    bf_prb = '0;
    bf_tag = '0;
    eg_ready = 1'b0;
    eg_held = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cp_current = -1;
    cp_issued = 0;
    cp_done = 0;
    cp_abandon = 1'b0;
    bf_abandon = 1'b0;
    carry_on = 1'b0;
    credits = CREDITS;
    drops = 0;
    bf_active = 1'b0;
    bf_continuing = 1'b0;
    bf_current = 0;
    bf_word_number = 0;
    bf_words = 0;
    bf_position = 0;
    bf_seed = '0;
    bf_tag_value = '0;
    bf_no_last = 1'b0;
    pace_period = 0;
    pace_last = -1;
    in_reset_window = 1'b0;
    watch_ready = 1'b0;
    started = 1'b0;
    reset_rise = 0;
    cp_ready_seen = 1'b0;
    bf_ready_seen = 1'b0;
    eg_percent = 100;
    bf_percent = 100;
    eg_forced = $value$plusargs("eg_percent=%d", eg_percent);
    bf_forced = $value$plusargs("bf_percent=%d", bf_percent);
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
      load_case($sformatf("%s/%s_part.hex", directory, test_name));
      max_cycles = cycle + longint'(mem[0][63:32]);
      bf_pushed = 0;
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
            bf_queue.push_back(pc);
            bf_need.push_back(cp_issued);
            bf_number.push_back(bf_pushed++);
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
            pace_period = int'(command[31:0]);
            pc++;
          end
          OP_MEASURE: begin
            start_measure(int'(command[7:0]));
            pc++;
          end
          OP_FIGURE: begin
            if (int'(command[7:0]) == FIG_LATENCY && probe_open[0])
              fail("latency probe without a message");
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
      final_check(0);
      check_races(SETTLE);
      $display("partition: %0d egress words, %0d sections in the last epoch, %0d held back, %0d credits",
               words_seen[0], epoch_matched[0], drops, credits);
      $display("case %s: %0d cycles", test_name, cycle);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
