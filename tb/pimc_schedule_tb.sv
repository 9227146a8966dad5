module pimc_schedule_tb;

  localparam int WORD_LIMIT = 65536;
  localparam int REPLY_LIMIT = 16384;
  localparam int LATENCY_LIMIT = 16;
  localparam int STALL_LIMIT = 6000;
  localparam int HOLD_LIMIT = 3000;
  localparam int STOP_DEFAULT = 400;
  localparam int DRAIN_CYCLES = 64;
  localparam int COLUMNS = 16;
  localparam int PRINT_LIMIT = 8;

  localparam logic [2:0] KIND_PI = 3'd1;
  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;

  // uplink word roles
  localparam byte ROLE_SAMPLE = 0;
  localparam byte ROLE_CONFIG = 1;
  localparam byte ROLE_RUN_CLEAR = 2;
  localparam byte ROLE_REINIT = 3;

  // options
  //   +case=NAME +dir=DIR
  //   +gaps=G,G,...
  //   +shift=K
  //   +phase=P
  //   +after_sample=I:C,...
  //   +after_snapshot=U:C,...
  //   +stop=U[:C]
  //   +restart=mac0|mac1|any,...
  //   +reinit=mac0|mac1|any,...
  //   +expect_phase1=C +expect_update=C

  // release 1.0 schedule and the update interval, by N
  function automatic int release_cycles(int n);
    case (n)
      6: return 95;
      7: return 114;
      8: return 144;
      9: return 195;
      default: return 269;
    endcase
  endfunction

  function automatic int interval_cycles(int n);
    case (n)
      6: return 96;
      7: return 128;
      8: return 160;
      9: return 216;
      default: return 280;
    endcase
  endfunction

  // ports, named as on the block
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] carrier_data [2];
  logic carrier_valid [2];
  wire [31:0] s_axis_tx0_tdata = carrier_data[0];
  wire s_axis_tx0_tvalid = carrier_valid[0];
  wire s_axis_tx0_tready;
  wire [31:0] s_axis_tx1_tdata = carrier_data[1];
  wire s_axis_tx1_tvalid = carrier_valid[1];
  wire s_axis_tx1_tready;
  logic [31:0] s_axis_ul_tdata = '0;
  logic [1:0] s_axis_ul_tuser = '0;
  logic s_axis_ul_tlast = 1'b0;
  logic s_axis_ul_tvalid = 1'b0;
  wire s_axis_ul_tready;
  wire [31:0] m_axis_out_tdata;
  wire [1:0] m_axis_out_tuser;
  wire m_axis_out_tlast;
  wire m_axis_out_tvalid;
  logic m_axis_out_tready = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  pimc dut (.*);

  always #4.069 clk = ~clk;

  wire carrier_ready [2];
  assign carrier_ready[0] = s_axis_tx0_tready;
  assign carrier_ready[1] = s_axis_tx1_tready;

  // sequencer probes
  int N = $bits(dut.u_seq.pi_ready);

  wire pass_start = dut.u_seq.pass_start;
  wire take_q = dut.u_seq.take_q;
  wire pi_done = &dut.u_seq.pi_ready;
  wire [15:0] update_cycles = dut.u_seq.eng_update_cycles;
  wire run_now = dut.u_seq.cfg_run;
  wire reinit_now = dut.u_seq.cfg_reinit;
  wire pi_op0 = dut.u_seq.issue_valid0 && dut.u_seq.issue_kind0 == KIND_PI;
  wire pi_op1 = dut.u_seq.issue_valid1 && dut.u_seq.issue_kind1 == KIND_PI;
  wire row0_held = dut.u_seq.row0_held;
  wire row1_held = dut.u_seq.row1_held;
  wire [7:0] row0 = 8'(dut.u_seq.row0);
  wire [7:0] row1 = 8'(dut.u_seq.row1);
  wire [7:0] column0 = 8'(dut.u_seq.col0);
  wire [7:0] column1 = 8'(dut.u_seq.col1);
  wire [7:0] next_row = 8'(dut.u_seq.next_row);
  wire take_over = dut.u_seq.take_over;
  wire squash0 = dut.u_seq.squash0;
  wire squash1 = dut.u_seq.squash1;

  // case contents
  logic [34:0] uplink_words [WORD_LIMIT];
  byte uplink_role [WORD_LIMIT];
  logic [31:0] carrier0_words [WORD_LIMIT];
  logic [31:0] carrier1_words [WORD_LIMIT];
  logic [31:0] expected_samples [WORD_LIMIT];
  logic [34:0] expected_replies [REPLY_LIMIT];
  logic [31:0] reply_masks [REPLY_LIMIT];
  logic [31:0] counts [4];
  logic [31:0] reset_index [1];
  int word_total;
  int sample_total;
  int output_total;
  int reply_total;

  // pacing
  string case_name;
  int gaps[$];
  int shift = 0;
  int phase [2];
  int after_sample [int];
  int after_snapshot [int];
  int stop_update = 0;
  int stop_cycles = STOP_DEFAULT;
  string restart_when[$];
  string reinit_when[$];
  int expect_phase1 = -1;
  int expect_update = -1;

  // run state
  bit running = 1'b0;
  int cycle = 0;
  int errors = 0;
  int messages [string];
  int watchdog = 0;
  int last_transfer = 0;

  // uplink
  int next_word = 0;
  bit uplink_sent = 1'b0;
  int samples_sent = 0;
  int sample_cycle [WORD_LIMIT];
  bit config_between = 1'b0;
  int offer_cycle = 0;
  int holds_used [byte];
  string pending_when [byte];
  int hold_start = -1;

  // carriers
  int carrier_queue [2][$];
  int carrier_index [2];
  bit carrier_sent [2];

  // passes and updates
  int passes = 0;
  int pass_cycle [WORD_LIMIT];
  int snapshot_of [int];
  int updates = 0;
  int origin = 0;
  bit in_phase1 = 1'b0;
  bit after_phase1 = 1'b0;
  int phase1_end = 0;
  int phase1_min = -1;
  int phase1_max = -1;
  int stop_phase1 = -1;
  int stop_length = -1;
  bit run_seen = 1'b0;
  logic run_previous;
  int update_cycles_max = 0;

  // schedule counts
  int take_overs = 0;
  int partial_take_overs = 0;
  int squashes [2];
  int pi_ops [2];
  int ops_before [2];
  int overs_before;
  int squashes_before [2];
  int column_hits [COLUMNS];
  bit take_watch = 1'b0;

  // outputs
  int outputs_seen = 0;
  int replies_seen = 0;
  int latency_max = 0;
  int latency_samples = 0;
  int last_reply_cycle = -1;

  function automatic void error(string kind, string text);
    errors++;
    if (!messages.exists(kind)) begin
      messages[kind] = 0;
    end
    messages[kind]++;
    if (messages[kind] <= PRINT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // option parsing
  function automatic void split(string text, ref string items[$]);
    int first;

    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > first) begin
          items.push_back(text.substr(first, i - 1));
        end
        first = i + 1;
      end
    end
  endfunction

  function automatic void read_pairs(string name, ref int table_out [int], input int fallback);
    string text;
    string items[$];
    int colon;

    if (!$value$plusargs({name, "=%s"}, text)) begin
      return;
    end
    split(text, items);
    foreach (items[i]) begin
      colon = -1;
      for (int j = 0; j < items[i].len(); j++) begin
        if (items[i][j] == ":") begin
          colon = j;
        end
      end
      if (colon < 0 && fallback < 0) begin
        error("option", $sformatf("+%s entry '%s' needs the form index:cycles", name, items[i]));
      end else if (colon < 0) begin
        table_out[items[i].atoi()] = fallback;
      end else begin
        table_out[items[i].substr(0, colon - 1).atoi()] = items[i].substr(colon + 1, items[i].len() - 1).atoi();
      end
    end
  endfunction

  function automatic void read_conditions(string name, ref string items[$]);
    string text;

    if ($value$plusargs({name, "=%s"}, text)) begin
      split(text, items);
    end
    foreach (items[i]) begin
      if (items[i] != "mac0" && items[i] != "mac1" && items[i] != "any") begin
        error("option", $sformatf("+%s condition '%s' is not mac0, mac1 or any", name, items[i]));
      end
    end
  endfunction

  function automatic void read_options();
    string text;
    string items[$];
    int stops [int];

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "workload";
    end

    if ($value$plusargs("gaps=%s", text)) begin
      split(text, items);
      foreach (items[i]) begin
        gaps.push_back(items[i].atoi());
      end
    end
    if (gaps.size() == 0) begin
      gaps.push_back(8);
    end
    foreach (gaps[i]) begin
      if (gaps[i] < 4) begin
        error("option", $sformatf("uplink gap %0d is below 4 cycles", gaps[i]));
      end
    end

    void'($value$plusargs("shift=%d", shift));
    phase[0] = 3;
    void'($value$plusargs("phase=%d", phase[0]));
    if (phase[0] < 0 || phase[0] > 7) begin
      error("option", "carrier phase outside 0..7");
      phase[0] = 3;
    end
    phase[1] = 7 - phase[0];

    read_pairs("after_sample", after_sample, -1);
    read_pairs("after_snapshot", after_snapshot, -1);
    read_pairs("stop", stops, STOP_DEFAULT);
    if (stops.size() > 1) begin
      error("option", "+stop takes one update");
    end
    foreach (stops[update]) begin
      stop_update = update;
      stop_cycles = stops[update];
    end
    read_conditions("restart", restart_when);
    read_conditions("reinit", reinit_when);
    void'($value$plusargs("expect_phase1=%d", expect_phase1));
    void'($value$plusargs("expect_update=%d", expect_update));
  endfunction

  // case files, and the CTRL writes that the pacing may hold
  function automatic bit load_case();
    string folder;
    string dir;
    int samples;
    int open_count;
    logic [7:0] address;
    bit run;

    if (!$value$plusargs("dir=%s", dir)) begin
      dir = "tests/cases";
    end
    folder = {dir, "/", case_name, "/"};
    $readmemh({folder, "count.mem"}, counts);
    $readmemh({folder, "reset.mem"}, reset_index);
    word_total = int'(counts[0]);
    sample_total = int'(counts[1]);
    output_total = int'(counts[2]);
    reply_total = int'(counts[3]);
    if (word_total <= 0 || word_total > WORD_LIMIT || sample_total > WORD_LIMIT || reply_total > REPLY_LIMIT) begin
      error("case", $sformatf("case %s: counts %0d %0d %0d %0d do not fit", case_name, word_total, sample_total,
                              output_total, reply_total));
      return 1'b0;
    end
    if (reset_index[0] != 32'hffff_ffff) begin
      error("case", $sformatf("case %s has a reset, which this testbench does not replay", case_name));
      return 1'b0;
    end

    $readmemh({folder, "ul.mem"}, uplink_words, 0, word_total - 1);
    if (sample_total > 0) begin
      $readmemh({folder, "tx0.mem"}, carrier0_words, 0, sample_total - 1);
      $readmemh({folder, "tx1.mem"}, carrier1_words, 0, sample_total - 1);
    end
    if (output_total > 0) begin
      $readmemh({folder, "out.mem"}, expected_samples, 0, output_total - 1);
    end
    if (reply_total > 0) begin
      $readmemh({folder, "rb.mem"}, expected_replies, 0, reply_total - 1);
      $readmemh({folder, "rb_mask.mem"}, reply_masks, 0, reply_total - 1);
    end

    samples = 0;
    open_count = 0;
    address = '0;
    run = 1'b0;
    for (int i = 0; i < word_total; i++) begin
      uplink_role[i] = ROLE_SAMPLE;
      if (!uplink_words[i][32]) begin
        samples++;
        continue;
      end
      uplink_role[i] = ROLE_CONFIG;
      if (uplink_words[i][33]) begin
        open_count = uplink_words[i][31:24] == OPCODE_WRITE ? int'(uplink_words[i][23:16]) : 0;
        address = uplink_words[i][7:0];
      end else if (open_count > 0) begin
        if (address == ADDRESS_CTRL) begin
          if (run && !uplink_words[i][0]) begin
            uplink_role[i] = ROLE_RUN_CLEAR;
          end else if (uplink_words[i][2]) begin
            uplink_role[i] = ROLE_REINIT;
          end
          run = uplink_words[i][0];
        end
        address++;
        open_count--;
      end
    end
    if (samples != sample_total) begin
      error("case", $sformatf("case %s: %0d sample words against %0d carrier words", case_name, samples, sample_total));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // probe conditions for a held CTRL word
  function automatic bit condition(string when);
    case (when)
      "mac0": return row0_held && column0 != 0;
      "mac1": return row1_held && column1 != 0 && !row0_held;
      default: return 1'b1;
    endcase
  endfunction

  function automatic string mac_state();
    return $sformatf("u_mac0 %s, u_mac1 %s, next row %0d",
                     row0_held ? $sformatf("row %0d column %0d", row0, column0) : "free",
                     row1_held ? $sformatf("row %0d column %0d", row1, column1) : "free", next_row);
  endfunction

  // a run change or re-initialize lands, judged against the condition its word was held for
  function automatic void landed(byte role, string what);
    string when;

    if (!pending_when.exists(role)) begin
      return;
    end
    when = pending_when[role];
    pending_when.delete(role);
    $display("%s %0d (%s) lands in cycle %0d, update %0d at cycle %0d: %s", what, holds_used[role], when, cycle,
             updates, cycle - origin, mac_state());
    if (!condition(when)) begin
      error("target", $sformatf("%s %0d landed outside its target %s: %s", what, holds_used[role], when, mac_state()));
    end
  endfunction

  // outputs
  function automatic void watch_output();
    logic [34:0] word;
    int latency;
    bit waited;

    if (m_axis_out_tvalid !== 1'b1) begin
      return;
    end
    last_transfer = cycle;
    word = {m_axis_out_tlast, m_axis_out_tuser, m_axis_out_tdata};

    if (m_axis_out_tuser[0]) begin
      last_reply_cycle = cycle;
      if (replies_seen >= reply_total) begin
        error("reply", $sformatf("readback word %09h beyond the %0d expected", word, reply_total));
      end else if (word[34:32] !== expected_replies[replies_seen][34:32]
                   || ((word[31:0] ^ expected_replies[replies_seen][31:0]) & reply_masks[replies_seen]) != 0) begin
        error("reply", $sformatf("readback word %0d is %09h, expected %09h under mask %08h", replies_seen, word,
                                 expected_replies[replies_seen], reply_masks[replies_seen]));
      end
      replies_seen++;
      return;
    end

    if (outputs_seen >= output_total || outputs_seen >= samples_sent) begin
      error("sample", $sformatf("output sample %08h beyond the %0d expected or ahead of its uplink sample",
                                m_axis_out_tdata, output_total));
      outputs_seen++;
      return;
    end
    if (word !== {3'b000, expected_samples[outputs_seen]}) begin
      error("sample", $sformatf("output sample %0d is %09h, expected %08h", outputs_seen, word,
                                expected_samples[outputs_seen]));
    end

    // A readback word ahead of the sample, or a pass held back by the one before, is contention. The pass
    // of a sample at 9 then 7 starts 2 cycles after it, and that sample is measured.
    latency = cycle - sample_cycle[outputs_seen];
    waited = outputs_seen > 0 && pass_cycle[outputs_seen] > sample_cycle[outputs_seen] + 2
             && pass_cycle[outputs_seen] == pass_cycle[outputs_seen - 1] + 8;
    if (last_reply_cycle < sample_cycle[outputs_seen] && !waited) begin
      latency_samples++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        error("latency", $sformatf("sample %0d left %0d cycles after it entered", outputs_seen, latency));
      end
    end
    outputs_seen++;
  endfunction

  // sequencer schedule
  function automatic void watch_schedule();
    if (run_seen && run_now !== run_previous) begin
      if (in_phase1) begin
        $display("update %0d: aborted at cycle %0d before the end of phase 1", updates, cycle - origin);
      end
      in_phase1 = 1'b0;
      after_phase1 = 1'b0;
      if (!run_now) begin
        landed(ROLE_RUN_CLEAR, "restart");
      end
    end
    if (reinit_now) begin
      landed(ROLE_REINIT, "reinit");
    end

    // A pass start takes the op register from u_mac0's next pi op. That op is at the column of the row it
    // holds, or at column 0 of a row taken in the same cycle, which shows as held from the next cycle.
    if (take_watch && row0_held && column0 == 0) begin
      column_hits[0]++;
    end
    take_watch = 1'b0;
    if (pass_start) begin
      pass_cycle[passes] = cycle;
      passes++;
      take_watch = !row0_held;
      if (row0_held) begin
        if (column0 < COLUMNS) begin
          column_hits[column0]++;
        end
        if (column0 >= N) begin
          error("schedule", $sformatf("u_mac0 holds row %0d at column %0d", row0, column0));
        end
      end
    end

    if (take_q) begin
      updates++;
      origin = cycle - 1;
      in_phase1 = 1'b1;
      after_phase1 = 1'b0;
      snapshot_of[passes - 1] = updates;
      ops_before = pi_ops;
      overs_before = partial_take_overs;
      squashes_before = squashes;
    end else if (in_phase1 && pi_done) begin
      in_phase1 = 1'b0;
      after_phase1 = 1'b1;
      phase1_end = cycle;
      $display("update %0d: phase 1 ended at cycle %0d, pi ops %0d/%0d, started rows taken over %0d, squashes %0d/%0d",
               updates, cycle - origin, pi_ops[0] - ops_before[0], pi_ops[1] - ops_before[1],
               partial_take_overs - overs_before, squashes[0] - squashes_before[0], squashes[1] - squashes_before[1]);
      if (phase1_min < 0 || cycle - origin < phase1_min) begin
        phase1_min = cycle - origin;
      end
      if (cycle - origin > phase1_max) begin
        phase1_max = cycle - origin;
      end
      if (updates == stop_update) begin
        stop_phase1 = cycle - origin;
      end
    end

    // no row outlives phase 1 of its update, and none is carried over a snapshot
    if (after_phase1 && cycle >= phase1_end) begin
      if (row0_held || row1_held) begin
        error("chain", $sformatf("update %0d: a pi row is held %0d cycles after phase 1 ended: %s", updates,
                                 cycle - phase1_end, mac_state()));
      end
      if (pi_op0 || pi_op1) begin
        error("chain", $sformatf("update %0d: pi op in an op register %0d cycles after phase 1 ended", updates,
                                 cycle - phase1_end));
      end
    end
    if (updates > 0 && cycle == origin + 2 && row0_held) begin
      error("chain", $sformatf("update %0d: u_mac0 holds row %0d in the filter of its snapshot pass", updates, row0));
    end

    if (take_over) begin
      take_overs++;
      if (column0 != 0) begin
        partial_take_overs++;
      end
    end
    if (squash0) begin
      squashes[0]++;
    end
    if (squash1) begin
      squashes[1]++;
    end
    if (pi_op0) begin
      pi_ops[0]++;
    end
    if (pi_op1) begin
      pi_ops[1]++;
    end
    if (update_cycles > update_cycles_max) begin
      update_cycles_max = update_cycles;
    end
    run_seen = 1'b1;
    run_previous = run_now;
  endfunction

  // spacing in cycles after sample k, known once its pass has started
  function automatic int spacing_after(int k);
    int gap;
    int update;

    gap = gaps[k % gaps.size()];
    if (after_sample.exists(k)) begin
      return after_sample[k];
    end
    if (!snapshot_of.exists(k)) begin
      return gap;
    end
    update = snapshot_of[k];
    if (after_snapshot.exists(update)) begin
      return after_snapshot[update];
    end
    if (update == stop_update) begin
      return stop_cycles;
    end
    return gap + shift;
  endfunction

  // uplink: configuration words as soon as they may go, samples on their schedule
  function automatic void drive_uplink();
    byte role;
    int spacing;

    if (uplink_sent) begin
      s_axis_ul_tvalid = 1'b0;
      uplink_sent = 1'b0;
      next_word++;
    end

    if (!s_axis_ul_tvalid && next_word < word_total) begin
      role = uplink_role[next_word];
      if (role == ROLE_SAMPLE && samples_sent > 0) begin
        if (passes < samples_sent || cycle <= pass_cycle[samples_sent - 1]) begin
          return;
        end
        spacing = spacing_after(samples_sent - 1);
        if (cycle < sample_cycle[samples_sent - 1] + spacing) begin
          return;
        end
        if (samples_sent - 1 == stop_update_sample()) begin
          stop_length = update_cycles;
          if (stop_phase1 < 0 || update_cycles == 0) begin
            error("stop", $sformatf("update %0d had not ended after the stop of %0d cycles", stop_update, stop_cycles));
          end
        end
      end
      if (role == ROLE_RUN_CLEAR || role == ROLE_REINIT) begin
        if (!hold_ready(role)) begin
          return;
        end
      end
      s_axis_ul_tdata = uplink_words[next_word][31:0];
      s_axis_ul_tuser = uplink_words[next_word][33:32];
      s_axis_ul_tlast = uplink_words[next_word][34];
      s_axis_ul_tvalid = 1'b1;
      offer_cycle = cycle;
    end

    if (s_axis_ul_tvalid && s_axis_ul_tready === 1'b1) begin
      uplink_sent = 1'b1;
      last_transfer = cycle;
      if (uplink_role[next_word] != ROLE_SAMPLE) begin
        config_between = 1'b1;
        return;
      end
      uplink_sample();
    end
  endfunction

  function automatic int stop_update_sample();
    foreach (snapshot_of[k]) begin
      if (snapshot_of[k] == stop_update) begin
        return k;
      end
    end
    return -1;
  endfunction

  // a held CTRL word goes once its condition holds, and the word's effect is judged when it lands
  function automatic bit hold_ready(byte role);
    string when;
    int used;

    used = holds_used.exists(role) ? holds_used[role] : 0;
    if (role == ROLE_RUN_CLEAR) begin
      when = used < restart_when.size() ? restart_when[used] : "any";
    end else begin
      when = used < reinit_when.size() ? reinit_when[used] : "any";
    end
    if (hold_start < 0) begin
      hold_start = cycle;
    end
    if (!condition(when)) begin
      if (cycle - hold_start > HOLD_LIMIT) begin
        error("target", $sformatf("%s word %0d: condition %s not met in %0d cycles", role == ROLE_RUN_CLEAR ? "restart" : "reinit",
                                  next_word, when, HOLD_LIMIT));
        hold_start = cycle;
        return 1'b1;
      end
      return 1'b0;
    end
    hold_start = -1;
    holds_used[role] = used + 1;
    pending_when[role] = when;
    return 1'b1;
  endfunction

  function automatic void uplink_sample();
    int k;

    k = samples_sent;
    sample_cycle[k] = cycle;

    // with no configuration word between, TREADY is due 4 cycles after the last sample and 3 after its pass
    if (k > 0 && !config_between && cycle != offer_cycle && offer_cycle >= sample_cycle[k - 1] + 4
        && offer_cycle >= pass_cycle[k - 1] + 3) begin
      error("uplink", $sformatf("sample %0d held %0d cycles, offered %0d cycles after the last sample and %0d after its pass",
                                k, cycle - offer_cycle, offer_cycle - sample_cycle[k - 1], offer_cycle - pass_cycle[k - 1]));
    end
    config_between = 1'b0;
    samples_sent++;
    for (int w = 0; w < 2; w++) begin
      carrier_queue[w].push_back(k);
    end
  endfunction

  // carriers: word k at its phase after uplink sample k, and within 7 cycles of it
  function automatic void drive_carriers();
    int k;

    for (int w = 0; w < 2; w++) begin
      if (carrier_sent[w]) begin
        carrier_valid[w] = 1'b0;
        carrier_sent[w] = 1'b0;
      end
      if (!carrier_valid[w] && carrier_queue[w].size() != 0
          && cycle >= sample_cycle[carrier_queue[w][0]] + phase[w]) begin
        carrier_index[w] = carrier_queue[w].pop_front();
        carrier_data[w] = w == 0 ? carrier0_words[carrier_index[w]] : carrier1_words[carrier_index[w]];
        carrier_valid[w] = 1'b1;
      end
      if (carrier_valid[w] && carrier_ready[w] === 1'b1) begin
        carrier_sent[w] = 1'b1;
        k = carrier_index[w];
        if (cycle - sample_cycle[k] > 7) begin
          error("carrier", $sformatf("carrier %0d word %0d transferred %0d cycles after its uplink sample", w, k,
                                     cycle - sample_cycle[k]));
        end
      end
    end
  endfunction

  // every input changes at the falling edge, after the cycle's probes and outputs are read
  always @(negedge clk) begin
    if (running) begin
      cycle++;
      watch_output();
      watch_schedule();
      drive_uplink();
      drive_carriers();
    end
  end

  always @(posedge clk) begin
    if (running && cycle > watchdog) begin
      error("watchdog", $sformatf("no verdict after %0d cycles", watchdog));
      finish();
    end
  end

  function automatic void report();
    $display("case %s at N = %0d: %0d uplink words, %0d samples, %0d updates, %0d cycles", case_name, N, word_total,
             samples_sent, updates, cycle);
    $display("FIGURE taps %0d", N);
    $display("FIGURE updates %0d", updates);
    $display("FIGURE take_overs %0d", take_overs);
    $display("FIGURE take_overs_started %0d", partial_take_overs);
    $display("FIGURE squashes_mac0 %0d", squashes[0]);
    $display("FIGURE squashes_mac1 %0d", squashes[1]);
    $display("FIGURE pi_ops_mac0 %0d", pi_ops[0]);
    $display("FIGURE pi_ops_mac1 %0d", pi_ops[1]);
    for (int c = 0; c < N; c++) begin
      $display("FIGURE pass_start_column_%0d %0d", c, column_hits[c]);
    end
    $display("FIGURE phase1_end_min %0d", phase1_min);
    $display("FIGURE phase1_end_max %0d", phase1_max);
    if (stop_update > 0) begin
      $display("FIGURE stopped_phase1_end %0d", stop_phase1);
      $display("FIGURE stopped_update_cycles %0d", stop_length);
    end
    $display("FIGURE update_cycles %0d", update_cycles_max);
    $display("FIGURE latency_cycles %0d", latency_max);
  endfunction

  function automatic void judge();
    if (outputs_seen != output_total || replies_seen != reply_total) begin
      error("count", $sformatf("%0d of %0d output samples and %0d of %0d readback words seen", outputs_seen,
                               output_total, replies_seen, reply_total));
    end
    if (next_word != word_total) begin
      error("count", $sformatf("%0d of %0d uplink words sent", next_word, word_total));
    end
    if (latency_samples == 0) begin
      error("latency", "no sample was measured");
    end
    if (update_cycles_max > release_cycles(N) || update_cycles_max > interval_cycles(N)) begin
      error("update", $sformatf("UPDATE_CYCLES reached %0d, against %0d in release 1.0 and an interval of %0d",
                                update_cycles_max, release_cycles(N), interval_cycles(N)));
    end
    if (stop_update > 0 && stop_length < 0) begin
      error("stop", $sformatf("update %0d was never stopped", stop_update));
    end
    if (expect_phase1 >= 0 && stop_phase1 != expect_phase1) begin
      error("expected", $sformatf("phase 1 of the stopped update ended at cycle %0d, expected %0d", stop_phase1,
                                  expect_phase1));
    end
    if (expect_update >= 0 && stop_length != expect_update) begin
      error("expected", $sformatf("the stopped update took %0d cycles, expected %0d", stop_length, expect_update));
    end
    foreach (restart_when[i]) begin
      if (i >= (holds_used.exists(ROLE_RUN_CLEAR) ? holds_used[ROLE_RUN_CLEAR] : 0)) begin
        error("target", $sformatf("restart %0d (%s) has no run-clearing word in the case", i + 1, restart_when[i]));
      end
    end
    foreach (reinit_when[i]) begin
      if (i >= (holds_used.exists(ROLE_REINIT) ? holds_used[ROLE_REINIT] : 0)) begin
        error("target", $sformatf("reinit %0d (%s) has no re-initialize word in the case", i + 1, reinit_when[i]));
      end
    end
  endfunction

  function automatic void finish();
    running = 1'b0;
    report();
    foreach (messages[kind]) begin
      $display("errors of kind %s: %0d", kind, messages[kind]);
    end
    $display("summary: case %s, N %0d, %0d errors", case_name, N, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    carrier_valid[0] = 1'b0;
    carrier_valid[1] = 1'b0;
    carrier_data[0] = '0;
    carrier_data[1] = '0;
    read_options();
    if (!load_case()) begin
      finish();
    end
    watchdog = 20000 + 32 * word_total + stop_cycles;
    foreach (after_sample[k]) begin
      watchdog += after_sample[k];
    end
    foreach (after_snapshot[u]) begin
      watchdog += after_snapshot[u];
    end

    // reset for longer than its minimum, then the replay
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    running = 1'b1;
    while (next_word < word_total || outputs_seen < output_total || replies_seen < reply_total) begin
      @(posedge clk);
      if (cycle - last_transfer > STALL_LIMIT) begin
        error("stall", $sformatf("no transfer for %0d cycles, word %0d of %0d, %0d of %0d samples out", STALL_LIMIT,
                                 next_word, word_total, outputs_seen, output_total));
        break;
      end
    end
    repeat (DRAIN_CYCLES) @(posedge clk);
    judge();
    finish();
  end

endmodule
