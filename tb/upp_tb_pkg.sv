`timescale 1ns / 1ps
// Testbench support shared by the top and partition benches
package upp_tb_pkg;

  localparam int MEMORY_WORDS = 1 << 17;
  localparam int PARTS = 8;
  localparam int MAX_MESSAGES = 4096;
  localparam int MAX_ERRORS = 12;
  localparam int MAX_RACES = 256;
  localparam int BF_MAX_WORDS = 3 * 384 + 7;
  localparam logic [31:0] MAGIC = 32'h55505043;
  localparam int FORMAT = 3;

  // script operations, as tests/gen_cases.py writes them
  localparam logic [7:0] OP_CP = 8'h01;
  localparam logic [7:0] OP_BF = 8'h02;
  localparam logic [7:0] OP_SYNC = 8'h03;
  localparam logic [7:0] OP_WAIT = 8'h04;
  localparam logic [7:0] OP_RESET = 8'h05;
  localparam logic [7:0] OP_EGREADY = 8'h06;
  localparam logic [7:0] OP_BFRATE = 8'h07;
  localparam logic [7:0] OP_PACE = 8'h08;
  localparam logic [7:0] OP_MEASURE = 8'h09;
  localparam logic [7:0] OP_FIGURE = 8'h0A;
  localparam logic [7:0] OP_MARK = 8'h0B;
  localparam logic [7:0] OP_END = 8'h0F;

  localparam logic [7:0] CP_DROP = 8'h01;
  localparam logic [7:0] CP_PROBE = 8'h02;
  localparam logic [7:0] CP_RACE = 8'h04;
  localparam logic [7:0] BF_BITMAP = 8'h01;
  localparam logic [7:0] BF_NO_LAST = 8'h02;
  localparam logic [7:0] BF_EXTRA = 8'h04;
  localparam logic [7:0] RESET_CONTINUE = 8'h01;
  localparam logic [7:0] WAIT_RACES = 8'h01;

  localparam int FIG_DENSE = 1;
  localparam int FIG_SPARSE = 2;
  localparam int FIG_SHORT = 3;
  localparam int FIG_LATENCY = 4;
  localparam int FIG_PEAK = 5;
  localparam int FIG_SINGLE = 6;

  // rates and latency that the specification's budgets promise
  localparam int MIN_DENSE_RATE = 3960;
  localparam int MIN_SPARSE_RATE = 3000;
  // One 10-PRB section alone in a message fills 4 words in 4 cycles, so only its
  // header bytes keep it below 3 REs a cycle.
  localparam int MIN_SHORT_RATE = 2500;
  int max_latency = 20;

  // parser states
  localparam int ST_MESSAGE = 0;
  localparam int ST_HEADER = 1;
  localparam int ST_PAYLOAD = 2;
  localparam int ST_PADDING = 3;

  // case memory
  logic [127:0] mem [MEMORY_WORDS];
  int section_base;
  bit matched [MEMORY_WORDS];
  bit came [MEMORY_WORDS];
  string test_name;
  longint cycle;
  real period_ns;
  int errors;

  // per-partition egress parser
  bit in_message [PARTS];
  int state [PARTS];
  logic [7:0] message_header [PARTS][4];
  int header_count [PARTS];
  logic [10:0] message_tag [PARTS];
  int message_sections [PARTS];
  longint message_first [PARTS];
  longint message_res [PARTS];
  longint message_bytes [PARTS];
  longint message_busy [PARTS];
  longint message_word_cycle [PARTS];
  int message_prbs [PARTS];
  bit message_single [PARTS];
  bit word_content [PARTS];
  logic [7:0] section_header [PARTS][6];
  int section_header_in_word [PARTS];
  bit zero_run_here [PARTS];
  int entry [PARTS];
  int section_position [PARTS];
  int section_length [PARTS];
  bit section_failed [PARTS];
  int list_start [PARTS];
  int list_count [PARTS];
  int first_open [PARTS];
  int epoch [PARTS];
  int epoch_matched [PARTS];
  longint words_seen [PARTS];
  longint last_word_cycle;

  // figures
  bit measuring;
  int measure_kind;
  int message_count [PARTS];
  longint stat_first [PARTS][MAX_MESSAGES];
  longint stat_last [PARTS][MAX_MESSAGES];
  longint stat_res [PARTS][MAX_MESSAGES];
  longint stat_bytes [PARTS][MAX_MESSAGES];
  longint stat_idle [PARTS][MAX_MESSAGES];
  int stat_prbs [PARTS][MAX_MESSAGES];
  bit stat_single [PARTS][MAX_MESSAGES];
  longint probe_cycle [PARTS];
  bit probe_open [PARTS];
  longint latency_max;
  int latency_count;
  longint mark_start;

  // acceptance cycles of each layer-symbol's first and last word, by its number
  // in the case
  longint first_word_at [PARTS][int];
  longint last_word_at [PARTS][int];

  // race descriptors, each timed from a word of a layer-symbol
  int race_count;
  int race_address [MAX_RACES];
  int race_part [MAX_RACES];
  int race_filled [MAX_RACES];
  int race_later [MAX_RACES];
  bit race_from_later [MAX_RACES];
  int race_delay [MAX_RACES];
  int race_entry [MAX_RACES];
  int race_state [MAX_RACES];
  longint race_sent [MAX_RACES];

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d test %s: %s", cycle, test_name, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // case names of one run
  function automatic void split_names(string text, ref string names[$]);
    int start;
    start = 0;
    for (int k = 0; k <= text.len(); k++)
      if (k == text.len() || text.getc(k) == ",") begin
        if (k > start)
          names.push_back(text.substr(start, k - 1));
        start = k + 1;
      end
  endfunction

  // case file
  function automatic void load_case(string path);
    for (int a = 0; a < MEMORY_WORDS; a++) begin
      mem[a] = '0;
      matched[a] = 1'b0;
      came[a] = 1'b0;
    end
    $readmemh(path, mem);
    if (mem[0][127:96] != MAGIC) begin
      $display("BENCH FAIL: %s is not a case file (first word %h)", path, mem[0]);
      $finish;
    end
    if (int'(mem[0][31:0]) != FORMAT) begin
      $display("BENCH FAIL: %s has format %0d, the bench reads %0d", path, mem[0][31:0], FORMAT);
      $finish;
    end
    section_base = int'(mem[2][127:96]);
    for (int p = 0; p < PARTS; p++) begin
      list_start[p] = int'(mem[4 + p][127:96]);
      list_count[p] = int'(mem[4 + p][95:64]);
      first_open[p] = list_start[p];
      epoch[p] = 0;
      epoch_matched[p] = 0;
      in_message[p] = 1'b0;
      state[p] = ST_MESSAGE;
      message_count[p] = 0;
      probe_open[p] = 1'b0;
      words_seen[p] = 0;
      first_word_at[p].delete();
      last_word_at[p].delete();
    end
    race_count = 0;
    latency_max = 0;
    latency_count = 0;
    measuring = 1'b0;
    last_word_cycle = 0;
  endfunction

  // beamformer data, as the reference model makes it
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

  function automatic logic signed [15:0] extreme(logic [1:0] pick);
    case (pick)
      2'd0: return 16'sh8000;
      2'd1: return 16'sh7fff;
      2'd2: return -16'sd1;
      default: return 16'sd0;
    endcase
  endfunction

  function automatic logic [31:0] re_value(logic [31:0] seed, int prb, int re);
    logic [31:0] h;
    logic [31:0] kind;
    logic signed [15:0] i;
    logic signed [15:0] q;
    int word_index;
    int lane;
    word_index = 3 * prb + re / 4;
    lane = re % 4;
    h = mix32(seed ^ mix32((word_index << 2) | lane));
    kind = mix32(seed ^ mix32(32'h80000000 | prb)) & 32'd15;
    i = h[31:16];
    q = h[15:0];
    if (kind <= 8) begin
      i = i >>> kind;
      q = q >>> kind;
    end else if (kind <= 11) begin
      i = i >>> (kind + 3);
      q = q >>> (kind + 3);
    end else if (kind == 12) begin
      i = extreme(h[17:16]);
      q = extreme(h[1:0]);
    end else if (kind == 13) begin
      i = 16'sd0;
      q = 16'sd0;
    end
    return {i, q};
  endfunction

  function automatic logic [127:0] bf_word(logic [31:0] seed, int prb, int k);
    logic [127:0] value;
    for (int lane = 0; lane < 4; lane++)
      value[32 * lane +: 32] = re_value(seed, prb, 4 * k + lane);
    return value;
  endfunction

  // Words after the third of a PRB must be discarded, so they carry data
  // from another seed that would show if one were written.
  function automatic logic [127:0] bf_any_word(logic [31:0] seed, int prb, int k);
    if (k < 3)
      return bf_word(seed, prb, k);
    return bf_word(~seed, prb, k % 3);
  endfunction

  // expected entries
  function automatic logic [10:0] entry_tag(int a);
    return mem[a][127:117];
  endfunction

  function automatic int entry_epoch(int a);
    return int'(mem[a][116:112]);
  endfunction

  function automatic bit entry_optional(int a);
    return mem[a][104];
  endfunction

  function automatic int entry_length(int a);
    return int'(mem[a][39:24]);
  endfunction

  function automatic longint entry_res(int a);
    return longint'(mem[a][23:0]);
  endfunction

  // Section bytes are packed in one area. An entry holds the offsets of its
  // 6 header bytes and of its payload, which sections cut from the same PRBs
  // of one layer-symbol may share.
  function automatic logic [7:0] area_byte(int offset);
    logic [127:0] w;
    w = mem[section_base + offset / 16];
    return w[127 - 8 * (offset % 16) -: 8];
  endfunction

  function automatic logic [7:0] section_byte(int a, int position);
    if (position < 6)
      return area_byte(int'(mem[a][95:64]) + position);
    return area_byte(int'(mem[a][63:40]) + position - 6);
  endfunction

  function automatic string tag_text(logic [10:0] tag);
    return $sformatf("L%0d/N%0d/S%0d", tag[10:8], tag[7:4], tag[3:0]);
  endfunction

  function automatic string header_text(int p);
    string s;
    s = "";
    for (int k = 0; k < 6; k++)
      s = {s, $sformatf("%02x", section_header[p][k])};
    return s;
  endfunction

  // a new epoch after a reset: everything before it must have been seen
  function automatic void start_epoch(int p, int value);
    int missing;
    missing = 0;
    for (int a = list_start[p]; a < list_start[p] + list_count[p]; a++) begin
      if (entry_epoch(a) < value && !matched[a]) begin
        if (!entry_optional(a)) begin
          missing++;
          if (missing <= 3)
            fail($sformatf("partition %0d: section %s of %s never came before the reset",
                           p, section_text(a), tag_text(entry_tag(a))));
        end
        matched[a] = 1'b1;
      end
    end
    epoch[p] = value;
    epoch_matched[p] = 0;
    in_message[p] = 1'b0;
    state[p] = ST_MESSAGE;
    advance_open(p);
  endfunction

  function automatic string section_text(int a);
    return $sformatf("id %0d (header %02x%02x%02x%02x%02x%02x)",
                     {section_byte(a, 0), section_byte(a, 1)} >> 4,
                     section_byte(a, 0), section_byte(a, 1), section_byte(a, 2),
                     section_byte(a, 3), section_byte(a, 4), section_byte(a, 5));
  endfunction

  function automatic void advance_open(int p);
    while (first_open[p] < list_start[p] + list_count[p] && matched[first_open[p]])
      first_open[p]++;
  endfunction

  function automatic int find_entry(int p, logic [10:0] tag);
    for (int a = first_open[p]; a < list_start[p] + list_count[p]; a++)
      if (!matched[a] && entry_epoch(a) == epoch[p] && entry_tag(a) == tag)
        return a;
    return -1;
  endfunction

  // sections never seen by the end of the run
  function automatic void final_check(int p);
    int missing;
    missing = 0;
    if (in_message[p])
      fail($sformatf("partition %0d: message %s still open at the end", p,
                     tag_text(message_tag[p])));
    for (int a = list_start[p]; a < list_start[p] + list_count[p]; a++)
      if (!matched[a] && !entry_optional(a)) begin
        missing++;
        if (missing <= 3)
          fail($sformatf("partition %0d: section %s of %s never came", p, section_text(a),
                         tag_text(entry_tag(a))));
      end
    if (missing > 3)
      fail($sformatf("partition %0d: %0d sections missing in all", p, missing));
  endfunction

  // egress parser, fed one 128-bit word at a time
  function automatic void begin_section(int p);
    logic [47:0] h;
    int count;
    int width;
    int res;
    for (int k = 0; k < 6; k++)
      h[47 - 8 * k -: 8] = section_header[p][k];
    count = int'(h[26:18]);
    width = (h[5:2] == 0) ? 16 : int'(h[5:2]);
    res = $countones(h[17:6]);
    if (count == 0 || int'(h[35:27]) + count > 273 || res == 0 || width < 8 || h[0])
      fail($sformatf("partition %0d: malformed section header %s in %s", p, header_text(p),
                     tag_text(message_tag[p])));
    section_length[p] = 6 + count * (1 + (2 * width * res + 7) / 8);
    section_position[p] = 6;
    message_bytes[p] += section_length[p];

    // single-RE 16-bit sections of one length
    if (message_sections[p] == 0) begin
      message_prbs[p] = count;
      message_single[p] = 1'b1;
    end
    if (res != 1 || width != 16 || count != message_prbs[p])
      message_single[p] = 1'b0;
    section_failed[p] = 1'b0;
    entry[p] = find_entry(p, message_tag[p]);
    if (entry[p] < 0) begin
      fail($sformatf("partition %0d: unexpected section %s in message %s", p, header_text(p),
                     tag_text(message_tag[p])));
      section_failed[p] = 1'b1;
    end else begin
      for (int k = 0; k < 6; k++)
        if (section_header[p][k] != section_byte(entry[p], k)) begin
          fail($sformatf("partition %0d: %s section header %s, expected %s", p,
                         tag_text(message_tag[p]), header_text(p), section_text(entry[p])));
          section_failed[p] = 1'b1;
          break;
        end
      if (!section_failed[p] && section_length[p] != entry_length(entry[p])) begin
        fail($sformatf("partition %0d: section length %0d, expected %0d", p,
                       section_length[p], entry_length(entry[p])));
        section_failed[p] = 1'b1;
      end
      message_res[p] += entry_res(entry[p]);
    end
    state[p] = ST_PAYLOAD;
    if (section_position[p] == section_length[p])
      end_section(p);
  endfunction

  function automatic void end_section(int p);
    if (entry[p] >= 0) begin
      matched[entry[p]] = 1'b1;
      came[entry[p]] = 1'b1;
      if (!entry_optional(entry[p]))
        epoch_matched[p]++;
      advance_open(p);
    end
    message_sections[p]++;
    state[p] = ST_HEADER;
    header_count[p] = 0;
  endfunction

  function automatic void feed_byte(int p, logic [7:0] b, bit last_word, int position);
    case (state[p])
      ST_MESSAGE: begin
        message_header[p][header_count[p]] = b;
        header_count[p]++;
        word_content[p] = 1'b1;
        if (header_count[p] == 4) begin
          if (message_header[p][0] > 7 || message_header[p][1] > 15
              || message_header[p][2] > 13 || message_header[p][3] != 0)
            fail($sformatf("partition %0d: malformed message header %02x%02x%02x%02x", p,
                           message_header[p][0], message_header[p][1],
                           message_header[p][2], message_header[p][3]));
          message_tag[p] = {message_header[p][0][2:0], message_header[p][1][3:0],
                            message_header[p][2][3:0]};
          state[p] = ST_HEADER;
          header_count[p] = 0;
        end
      end
      ST_HEADER: begin
        if (header_count[p] == 0) begin
          zero_run_here[p] = 1'b1;
          section_header_in_word[p] = 0;
        end
        section_header[p][header_count[p]] = b;
        header_count[p]++;
        section_header_in_word[p]++;
        if (header_count[p] == 6) begin
          if ({section_header[p][0], section_header[p][1], section_header[p][2],
               section_header[p][3], section_header[p][4], section_header[p][5]} == '0) begin
            if (!(last_word && zero_run_here[p]))
              fail($sformatf("partition %0d: zero padding inside message %s before its last word",
                             p, tag_text(message_tag[p])));
            state[p] = ST_PADDING;
          end else begin
            if (section_header_in_word[p] > 0)
              word_content[p] = 1'b1;
            begin_section(p);
          end
        end
      end
      ST_PAYLOAD: begin
        word_content[p] = 1'b1;
        if (!section_failed[p] && b != section_byte(entry[p], section_position[p])) begin
          fail($sformatf("partition %0d: %s section %s byte %0d (word byte %0d): expected %02x, seen %02x",
                         p, tag_text(message_tag[p]), header_text(p), section_position[p],
                         position, section_byte(entry[p], section_position[p]), b));
          section_failed[p] = 1'b1;
        end
        section_position[p]++;
        if (section_position[p] == section_length[p])
          end_section(p);
      end
      default: begin
        if (b != 0) begin
          fail($sformatf("partition %0d: nonzero padding byte %02x in message %s", p, b,
                         tag_text(message_tag[p])));
          state[p] = ST_HEADER;
          header_count[p] = 0;
        end
      end
    endcase
  endfunction

  function automatic void feed_word(int p, logic [127:0] data, bit sop, bit eop);
    words_seen[p]++;
    last_word_cycle = cycle;
    if (sop && in_message[p]) begin
      fail($sformatf("partition %0d: sop inside message %s", p, tag_text(message_tag[p])));
      in_message[p] = 1'b0;
    end
    if (!in_message[p]) begin
      if (!sop) begin
        fail($sformatf("partition %0d: word %h outside a message (no sop)", p, data));
        return;
      end
      in_message[p] = 1'b1;
      state[p] = ST_MESSAGE;
      header_count[p] = 0;
      message_sections[p] = 0;
      message_first[p] = cycle;
      message_res[p] = 0;
      message_bytes[p] = 0;
      message_busy[p] = 0;
      message_word_cycle[p] = -1;
      if (probe_open[p]) begin
        probe_open[p] = 1'b0;
        latency_count++;
        $display("latency probe partition %0d: %0d cycles", p, cycle - probe_cycle[p]);
        if (cycle - probe_cycle[p] > latency_max)
          latency_max = cycle - probe_cycle[p];
      end
    end
    // At the top a partition may send two words in one beat.
    if (cycle != message_word_cycle[p]) begin
      message_busy[p]++;
      message_word_cycle[p] = cycle;
    end
    word_content[p] = 1'b0;
    zero_run_here[p] = 1'b0;
    section_header_in_word[p] = 0;
    for (int k = 0; k < 16; k++)
      feed_byte(p, data[127 - 8 * k -: 8], eop, k);
    if (eop) begin
      if (state[p] == ST_PAYLOAD)
        fail($sformatf("partition %0d: message %s ends inside a section (%0d of %0d bytes)", p,
                       tag_text(message_tag[p]), section_position[p], section_length[p]));
      else if (state[p] == ST_MESSAGE)
        fail($sformatf("partition %0d: message ends inside its header", p));
      else if (state[p] == ST_HEADER && header_count[p] > 0) begin
        for (int k = 0; k < header_count[p]; k++)
          if (section_header[p][k] != 0) begin
            fail($sformatf("partition %0d: message %s ends inside a section header", p,
                           tag_text(message_tag[p])));
            break;
          end
        if (!zero_run_here[p])
          fail($sformatf("partition %0d: padding of message %s starts before its last word", p,
                         tag_text(message_tag[p])));
      end
      if (message_sections[p] == 0)
        fail($sformatf("partition %0d: message %s without a section", p,
                       tag_text(message_tag[p])));
      if (!word_content[p])
        fail($sformatf("partition %0d: last word of message %s is all padding", p,
                       tag_text(message_tag[p])));
      if (measuring && message_count[p] < MAX_MESSAGES) begin
        stat_first[p][message_count[p]] = message_first[p];
        stat_last[p][message_count[p]] = cycle;
        stat_res[p][message_count[p]] = message_res[p];
        stat_bytes[p][message_count[p]] = message_bytes[p];
        stat_idle[p][message_count[p]] = cycle - message_first[p] + 1 - message_busy[p];
        stat_prbs[p][message_count[p]] = message_prbs[p];
        stat_single[p][message_count[p]] = message_single[p];
        message_count[p]++;
      end
      in_message[p] = 1'b0;
    end
  endfunction

  // race descriptors
  localparam int RACE_WAITING = 0;
  localparam int RACE_SENDING = 1;
  localparam int RACE_SENT = 2;

  function automatic void add_race(int address);
    logic [127:0] command;
    logic [127:0] timing;
    int r;
    command = mem[address];
    timing = mem[address + 1];
    if (race_count >= MAX_RACES) begin
      fail($sformatf("more than %0d race descriptors in one case", MAX_RACES));
      return;
    end
    r = race_count++;
    race_address[r] = address;
    race_part[r] = int'(command[111:104]);
    race_filled[r] = int'(timing[127:96]);
    race_later[r] = int'(timing[95:64]);
    race_from_later[r] = timing[56];
    race_delay[r] = int'(timing[47:32]);
    race_entry[r] = list_start[race_part[r]] + int'(timing[31:0]);
    race_state[r] = RACE_WAITING;
    race_sent[r] = -1;
  endfunction

  // cycle in which race descriptor r is due at the cp port, -1 while its
  // reference word has not come
  function automatic longint race_due(int r);
    int p;
    p = race_part[r];
    if (race_from_later[r]) begin
      if (!last_word_at[p].exists(race_later[r]))
        return -1;
      return last_word_at[p][race_later[r]] + race_delay[r];
    end
    if (!first_word_at[p].exists(race_filled[r]))
      return -1;
    return first_word_at[p][race_filled[r]] + race_delay[r];
  endfunction

  // The race descriptor to present now, so that the port accepts it in the
  // next cycle, or -1. The reference word may be seen one cycle late, so a
  // delay below 2 cannot be kept.
  function automatic int race_pick();
    int best;
    longint best_due;
    best = -1;
    best_due = 0;
    for (int r = 0; r < race_count; r++) begin
      longint due;
      if (race_state[r] != RACE_WAITING)
        continue;
      due = race_due(r);
      if (due < 0 || due > cycle + 1)
        continue;
      if (best < 0 || due < best_due) begin
        best = r;
        best_due = due;
      end
    end
    if (best >= 0) begin
      if (best_due < cycle + 1)
        fail($sformatf("partition %0d: race descriptor at script word %0d sent %0d cycles late",
                       race_part[best], race_address[best], cycle + 1 - best_due));
      race_state[best] = RACE_SENDING;
    end
    return best;
  endfunction

  function automatic void race_accepted(int address);
    for (int r = 0; r < race_count; r++)
      if (race_address[r] == address && race_state[r] == RACE_SENDING) begin
        race_state[r] = RACE_SENT;
        race_sent[r] = cycle;
      end
  endfunction

  function automatic bit races_waiting();
    for (int r = 0; r < race_count; r++)
      if (race_state[r] != RACE_SENT)
        return 1'b1;
    return 1'b0;
  endfunction

  // cycles from the last word of the raced layer-symbol to the descriptor
  function automatic longint race_offset(int r);
    return race_sent[r] - last_word_at[race_part[r]][race_filled[r]];
  endfunction

  // A race descriptor accepted before the last word of the layer-symbol it
  // asks for must be served. One accepted `settle` cycles after the last word
  // of the second layer-symbol after that one must not, because the two have
  // each claimed a half by then. Between the two the outcome depends on the
  // cycle in which the writer reclaims the half, which the ports do not show,
  // but it changes only once along a sweep of trials that differ in nothing
  // else: from served to not served as the descriptor comes later. A case
  // holds one sweep for each partition.
  function automatic void check_races(int settle);
    for (int p = 0; p < PARTS; p++) begin
      int members[$];
      longint lost_from;
      bit any_lost;
      string outcomes;

      for (int r = 0; r < race_count; r++)
        if (race_part[r] == p)
          members.push_back(r);
      if (members.size() == 0)
        continue;

      // earliest loss
      any_lost = 1'b0;
      lost_from = 0;
      foreach (members[k]) begin
        int r;
        r = members[k];
        if (race_sent[r] < 0 || !last_word_at[p].exists(race_filled[r])
            || !last_word_at[p].exists(race_later[r])) begin
          fail($sformatf("partition %0d: race descriptor at script word %0d or its layer-symbols never went",
                         p, race_address[r]));
          return;
        end
        if (!came[race_entry[r]] && (!any_lost || race_offset(r) < lost_from)) begin
          lost_from = race_offset(r);
          any_lost = 1'b1;
        end
      end

      // in order of offset
      for (int k = 1; k < members.size(); k++)
        for (int j = k; j > 0 && race_offset(members[j - 1]) > race_offset(members[j]); j--) begin
          int r;
          r = members[j - 1];
          members[j - 1] = members[j];
          members[j] = r;
        end

      outcomes = "";
      foreach (members[k]) begin
        int r;
        longint offset;
        longint after_later;
        bit served;
        r = members[k];
        offset = race_offset(r);
        after_later = race_sent[r] - last_word_at[p][race_later[r]];
        served = came[race_entry[r]];
        outcomes = {outcomes, $sformatf(" %0d:%s", offset, served ? "served" : "lost")};
        if (offset < 0 && !served)
          fail($sformatf("partition %0d: section %s accepted %0d cycles before the last word of its layer-symbol never came",
                         p, section_text(race_entry[r]), -offset));
        if (after_later >= settle && served)
          fail($sformatf("partition %0d: section %s came, although its descriptor was accepted %0d cycles after two later layer-symbols had taken the halves",
                         p, section_text(race_entry[r]), after_later));
        if (served && any_lost && offset >= lost_from)
          fail($sformatf("partition %0d: section %s came with its descriptor %0d cycles after the last word, but one at %0d cycles was lost",
                         p, section_text(race_entry[r]), offset, lost_from));
      end
      $display("race sweep, partition %0d, cycles from the last word:%s", p, outcomes);
    end
  endfunction

  // figures
  function automatic void start_measure(int kind);
    measuring = 1'b1;
    measure_kind = kind;
    for (int p = 0; p < PARTS; p++)
      message_count[p] = 0;
    latency_max = 0;
    latency_count = 0;
  endfunction

  function automatic longint ns(longint cycles);
    return longint'(real'(cycles) * period_ns);
  endfunction

  // REs per 1,000 cycles of a message, taking a cycle for every 16 section bytes
  // and adding the cycles without a word between its first and last word; the
  // message header and the padding of its last word are left out
  function automatic longint spec_rate(int p, int k);
    if (stat_bytes[p][k] + stat_idle[p][k] == 0)
      return 0;
    return stat_res[p][k] * 16000 / (stat_bytes[p][k] + 16 * stat_idle[p][k]);
  endfunction

  function automatic void print_figure(int kind);
    longint best;
    longint window_start;
    longint window_end;
    longint rate;
    longint res;
    int found;
    best = -1;
    found = 0;
    window_start = 0;
    window_end = 0;
    case (kind)
      FIG_DENSE, FIG_PEAK: begin
        // whole layer-symbol periods, from the second message start to the last
        for (int p = 0; p < PARTS; p++) begin
          int m;
          m = message_count[p];
          if (m == 0)
            continue;
          if (m < 3) begin
            fail($sformatf("partition %0d: %0d messages, too few for a rate", p, m));
            continue;
          end
          res = 0;
          for (int k = 1; k < m - 1; k++)
            res += stat_res[p][k];
          rate = res * 1000 / (stat_first[p][m - 1] - stat_first[p][1]);
          $display("rate partition %0d: %0d REs over %0d cycles, %0d per 1000 cycles", p, res,
                   stat_first[p][m - 1] - stat_first[p][1], rate);
          if (best < 0 || rate < best)
            best = rate;
          if (found == 0 || stat_first[p][1] > window_start)
            window_start = stat_first[p][1];
          if (found == 0 || stat_first[p][m - 1] < window_end)
            window_end = stat_first[p][m - 1];
          found++;
        end
        if (found == 0)
          fail("no messages to measure");
        else begin
          $display("FIGURE %s %0d", kind == FIG_DENSE ? "dense_re_per_kcycle" : "peak_re_per_kcycle",
                   best);
          // four REs a cycle, less the hand-over budget of eight cycles a layer-symbol
          if (best < MIN_DENSE_RATE)
            fail($sformatf("dense rate %0d below %0d per 1000 cycles", best, MIN_DENSE_RATE));
          $display("FIGURE window_start_ns %0d", ns(window_start));
          $display("FIGURE window_end_ns %0d", ns(window_end));
        end
      end
      FIG_SPARSE: begin
        // slowest message
        for (int p = 0; p < PARTS; p++)
          for (int k = 0; k < message_count[p]; k++) begin
            rate = spec_rate(p, k);
            if (best < 0 || rate < best) begin
              best = rate;
              $display("slowest so far: partition %0d message %0d, %0d REs in %0d section bytes and %0d cycles without a word",
                       p, k, stat_res[p][k], stat_bytes[p][k], stat_idle[p][k]);
            end
            found++;
          end
        if (found == 0)
          fail("no messages to measure");
        else begin
          $display("sparse messages measured: %0d", found);
          $display("FIGURE sparse_min_re_per_kcycle %0d", best);
          if (best < MIN_SPARSE_RATE)
            fail($sformatf("sparse rate %0d below %0d per 1000 cycles", best, MIN_SPARSE_RATE));
        end
      end
      FIG_SHORT: begin
        // each message from its first to its last word
        for (int p = 0; p < PARTS; p++)
          for (int k = 0; k < message_count[p]; k++) begin
            rate = stat_res[p][k] * 1000 / (stat_last[p][k] - stat_first[p][k] + 1);
            if (best < 0 || rate < best) begin
              best = rate;
              $display("slowest so far: partition %0d message %0d, %0d REs in %0d cycles", p, k,
                       stat_res[p][k], stat_last[p][k] - stat_first[p][k] + 1);
            end
            found++;
          end
        if (found == 0)
          fail("no messages to measure");
        else begin
          $display("FIGURE short_section_re_per_kcycle %0d", best);
          if (best < MIN_SHORT_RATE)
            fail($sformatf("short section rate %0d below %0d per 1000 cycles", best,
                           MIN_SHORT_RATE));
        end
      end
      FIG_SINGLE: begin
        // A message of single-RE 16-bit sections of N PRBs has no cycle without
        // a word and runs at 16N / (6 + 5N) REs a cycle.
        for (int p = 0; p < PARTS; p++)
          for (int k = 0; k < message_count[p]; k++) begin
            longint prbs;
            prbs = longint'(stat_prbs[p][k]);
            found++;
            if (!stat_single[p][k]) begin
              fail($sformatf("partition %0d message %0d: not all single-RE 16-bit sections of one length",
                             p, k));
              continue;
            end
            $display("single-RE message, partition %0d: %0d PRBs x %0d, %0d cycles without a word, %0d REs per 1000 cycles, at least %0d",
                     p, prbs, stat_res[p][k] / prbs, stat_idle[p][k], spec_rate(p, k),
                     16000 * prbs / (6 + 5 * prbs));
            if (stat_idle[p][k] > 0)
              fail($sformatf("partition %0d message %0d: %0d cycles without a word between its first and last word",
                             p, k, stat_idle[p][k]));
            if (stat_res[p][k] * (6 + 5 * prbs) < prbs * (stat_bytes[p][k] + 16 * stat_idle[p][k]))
              fail($sformatf("partition %0d message %0d: below 16N / (6 + 5N) REs a cycle for N = %0d",
                             p, k, prbs));
          end
        if (found == 0)
          fail("no messages to measure");
      end
      FIG_LATENCY: begin
        if (latency_count == 0)
          fail("no latency probe answered");
        else begin
          $display("FIGURE first_payload_cycles %0d", latency_max);
          if (latency_max > max_latency)
            fail($sformatf("first payload after %0d cycles, more than %0d", latency_max,
                           max_latency));
        end
      end
      default: fail($sformatf("unknown figure %0d", kind));
    endcase
    measuring = 1'b0;
  endfunction

endpackage
