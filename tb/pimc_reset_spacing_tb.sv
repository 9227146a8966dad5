module pimc_reset_spacing_tb;

  localparam int SAMPLE_LIMIT = 4096;
  localparam int RESET_CYCLES = 2;
  localparam int READY_AFTER_RESET = 5;
  localparam int DRAIN_CYCLES = 64;
  localparam int PRINT_LIMIT = 10;
  localparam int NONE = -1;

  // The directed run resets the block one cycle after a pass start, and the sample offered at the release
  // transfers in the first cycle with TREADY high.
  localparam int DIRECTED_FIRST = 10;
  localparam int DIRECTED_TRANSFER = 42;
  localparam int DIRECTED_RESET = 44;
  localparam int DIRECTED_AFTER = 12;

  // random resets fall 1 to 9 cycles after a sample transfer, and at 2 its pass starts in the cycle before
  localparam int OFFSET_MAX = 9;

  // clock and reset
  real period_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  initial begin
    period_ns = 8.138;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // dut
  logic [31:0] tx0_tdata = '0;
  logic tx0_tvalid = 1'b0;
  wire tx0_tready;
  logic [31:0] tx1_tdata = '0;
  logic tx1_tvalid = 1'b0;
  wire tx1_tready;
  logic [31:0] ul_tdata = '0;
  logic [1:0] ul_tuser = '0;
  logic ul_tlast = 1'b0;
  logic ul_tvalid = 1'b0;
  wire ul_tready;
  wire [31:0] out_tdata;
  wire [1:0] out_tuser;
  wire out_tlast;
  wire out_tvalid;
  logic out_tready = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  pimc dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tx0_tdata(tx0_tdata),
    .s_axis_tx0_tvalid(tx0_tvalid),
    .s_axis_tx0_tready(tx0_tready),
    .s_axis_tx1_tdata(tx1_tdata),
    .s_axis_tx1_tvalid(tx1_tvalid),
    .s_axis_tx1_tready(tx1_tready),
    .s_axis_ul_tdata(ul_tdata),
    .s_axis_ul_tuser(ul_tuser),
    .s_axis_ul_tlast(ul_tlast),
    .s_axis_ul_tvalid(ul_tvalid),
    .s_axis_ul_tready(ul_tready),
    .m_axis_out_tdata(out_tdata),
    .m_axis_out_tuser(out_tuser),
    .m_axis_out_tlast(out_tlast),
    .m_axis_out_tvalid(out_tvalid),
    .m_axis_out_tready(out_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  logic [34:0] ul_mem [0:SAMPLE_LIMIT-1];
  logic [31:0] tx0_mem [0:SAMPLE_LIMIT-1];
  logic [31:0] tx1_mem [0:SAMPLE_LIMIT-1];
  logic [31:0] out_mem [0:SAMPLE_LIMIT-1];
  logic [31:0] count_mem [0:3];
  int sample_count;

  // options
  string case_name;
  string case_dir;
  bit random_run;
  int seed;
  int stop_cycle;

  // run state
  int cycle = 0;
  int errors = 0;
  int error_kinds[string];
  bit finished = 1'b0;
  bit sending = 1'b0;
  int watchdog_cycles;

  // reset
  int reset_due = NONE;
  int reset_cycle = NONE;
  int resets = 0;
  int resets_tight = 0;
  bit pass_before = 1'b0;
  int offsets[$];

  // uplink
  int next_sample = 0;
  int offer_due = NONE;
  bit ul_sent = 1'b0;
  int ul_index;
  int last_transfer = NONE;
  int in_flight[$];
  int directed_return = NONE;

  // carriers
  int carrier0_queue[$];
  int carrier1_queue[$];
  int carrier0_due[$];
  int carrier1_due[$];
  bit tx0_sent = 1'b0;
  bit tx1_sent = 1'b0;

  // outputs
  int outputs = 0;
  int lost = 0;

  function automatic void fail(string kind, string text);
    errors++;
    if (!error_kinds.exists(kind)) begin
      error_kinds[kind] = 0;
    end
    error_kinds[kind]++;
    if (error_kinds[kind] <= PRINT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic int next_offset();
    int pick;

    if (offsets.size() == 0) begin
      for (int offset = 1; offset <= OFFSET_MAX; offset++) begin
        offsets.push_back(offset);
      end
      offsets.shuffle();
    end
    pick = offsets.pop_front();
    return pick;
  endfunction

  // gap from a transfer to the next offer, below 8 meeting the block's hold
  function automatic int next_gap();
    case ($urandom_range(3))
      0, 1: return 8;
      2: return $urandom_range(7, 1);
      default: return $urandom_range(24, 9);
    endcase
  endfunction

  function automatic void assert_reset();
    rst_n = 1'b0;
    reset_cycle = cycle;
    reset_due = NONE;
    resets++;
    pass_before = last_transfer == cycle - 2;

    // words in the block are lost, words on the ports stay offered
    lost += in_flight.size();
    in_flight.delete();
    carrier0_queue.delete();
    carrier0_due.delete();
    carrier1_queue.delete();
    carrier1_due.delete();

    if (random_run && !ul_tvalid) begin
      offer_due = cycle + RESET_CYCLES + ($urandom_range(1) == 0 ? 0 : $urandom_range(8));
    end
  endfunction

  function automatic void reset_step();
    if (reset_cycle == NONE) begin
      return;
    end
    if (cycle == reset_cycle + RESET_CYCLES) begin
      rst_n = 1'b1;
    end
    if (cycle > reset_cycle && cycle < reset_cycle + READY_AFTER_RESET && ul_tready !== 1'b0) begin
      fail("reset", $sformatf("uplink TREADY high %0d cycles after the reset fell", cycle - reset_cycle));
    end
    if (cycle == reset_cycle + READY_AFTER_RESET && ul_tready !== 1'b1) begin
      fail("reset", $sformatf("uplink TREADY low %0d cycles after the reset fell", cycle - reset_cycle));
    end
  endfunction

  function automatic void output_step();
    int index;

    if (out_tvalid === 1'b0) begin
      return;
    end
    if (out_tvalid !== 1'b1) begin
      fail("output", "output TVALID unknown");
      return;
    end
    outputs++;
    if (out_tuser !== 2'b00 || out_tlast !== 1'b0) begin
      fail("output", $sformatf("output sample has TUSER %b TLAST %b", out_tuser, out_tlast));
    end
    if (in_flight.size() == 0) begin
      fail("output", $sformatf("output word %08h with no sample in flight", out_tdata));
      return;
    end
    index = in_flight.pop_front();
    if (out_tdata !== out_mem[index]) begin
      fail("output", $sformatf("output for sample %0d: got %08h, expected %08h", index, out_tdata, out_mem[index]));
    end
  endfunction

  // a word leaves the port in the cycle after its transfer
  function automatic void retire_step();
    if (ul_sent) begin
      ul_sent = 1'b0;
      ul_tvalid = 1'b0;
    end
    if (tx0_sent) begin
      tx0_sent = 1'b0;
      tx0_tvalid = 1'b0;
    end
    if (tx1_sent) begin
      tx1_sent = 1'b0;
      tx1_tvalid = 1'b0;
    end
  endfunction

  function automatic void uplink_step();
    if (!ul_tvalid && sending && offer_due != NONE && cycle >= offer_due && next_sample < sample_count) begin
      ul_index = next_sample;
      next_sample++;
      ul_tdata = ul_mem[ul_index][31:0];
      ul_tuser = ul_mem[ul_index][33:32];
      ul_tlast = ul_mem[ul_index][34];
      ul_tvalid = 1'b1;
      offer_due = NONE;
    end

    if (!(ul_tvalid && ul_tready === 1'b1)) begin
      return;
    end
    ul_sent = 1'b1;
    in_flight.push_back(ul_index);
    if (pass_before && cycle == reset_cycle + READY_AFTER_RESET) begin
      resets_tight++;
    end
    last_transfer = cycle;
    carrier0_queue.push_back(ul_index);
    carrier0_due.push_back(cycle + $urandom_range(7));
    carrier1_queue.push_back(ul_index);
    carrier1_due.push_back(cycle + $urandom_range(7));

    if (!random_run) begin
      if (ul_index == (DIRECTED_TRANSFER - DIRECTED_FIRST) / 8 && cycle != DIRECTED_TRANSFER) begin
        fail("directed", $sformatf("sample %0d transferred in cycle %0d, not %0d", ul_index, cycle, DIRECTED_TRANSFER));
      end
      if (cycle == DIRECTED_TRANSFER) begin
        reset_due = DIRECTED_RESET;
        offer_due = DIRECTED_RESET + RESET_CYCLES;
      end else begin
        offer_due = cycle + 8;
      end
      if (reset_cycle != NONE && directed_return == NONE) begin
        directed_return = cycle;
      end
      return;
    end

    offer_due = cycle + next_gap();
    if (reset_due == NONE && (reset_cycle == NONE || cycle > reset_cycle + READY_AFTER_RESET)
        && $urandom_range(3) == 0) begin
      reset_due = cycle + next_offset();
    end
  endfunction

  // carrier word k is offered 0 to 7 cycles after uplink sample k, and run low drops it
  function automatic void carrier_step();
    if (!tx0_tvalid && carrier0_queue.size() != 0 && carrier0_due[0] <= cycle) begin
      tx0_tdata = tx0_mem[carrier0_queue.pop_front()];
      void'(carrier0_due.pop_front());
      tx0_tvalid = 1'b1;
    end
    if (tx0_tvalid && tx0_tready === 1'b1) begin
      tx0_sent = 1'b1;
    end

    if (!tx1_tvalid && carrier1_queue.size() != 0 && carrier1_due[0] <= cycle) begin
      tx1_tdata = tx1_mem[carrier1_queue.pop_front()];
      void'(carrier1_due.pop_front());
      tx1_tvalid = 1'b1;
    end
    if (tx1_tvalid && tx1_tready === 1'b1) begin
      tx1_sent = 1'b1;
    end
  endfunction

  // inputs change and transfers are judged at the falling edge, cycle N starting at the N-th one
  always @(negedge clk) begin
    if (!finished) begin
      cycle++;
      retire_step();
      reset_step();
      if (cycle == reset_due) begin
        assert_reset();
      end else begin
        output_step();
        uplink_step();
        carrier_step();
      end
      if (cycle > watchdog_cycles) begin
        fail("watchdog", $sformatf("no verdict after %0d cycles", watchdog_cycles));
        finish();
      end
    end
  end

  function automatic bit load_case();
    string path;

    path = {case_dir, "/", case_name, "/"};
    $readmemh({path, "count.mem"}, count_mem);
    sample_count = count_mem[1];
    if (sample_count <= 0 || sample_count > SAMPLE_LIMIT || count_mem[0] != count_mem[1] || count_mem[2] != count_mem[1]) begin
      fail("case", $sformatf("case %s: counts %0d %0d %0d, expected equal sample, carrier and output counts",
                     case_name, count_mem[0], count_mem[1], count_mem[2]));
      return 1'b0;
    end
    $readmemh({path, "ul.mem"}, ul_mem, 0, sample_count - 1);
    $readmemh({path, "tx0.mem"}, tx0_mem, 0, sample_count - 1);
    $readmemh({path, "tx1.mem"}, tx1_mem, 0, sample_count - 1);
    $readmemh({path, "out.mem"}, out_mem, 0, sample_count - 1);
    for (int i = 0; i < sample_count; i++) begin
      if (ul_mem[i][32] !== 1'b0) begin
        fail("case", $sformatf("case %s: uplink word %0d is not a sample", case_name, i));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void finish();
    finished = 1'b1;
    if (!random_run && directed_return != DIRECTED_RESET + READY_AFTER_RESET) begin
      fail("directed", $sformatf("the first sample after the reset transferred in cycle %0d, not %0d",
                     directed_return, DIRECTED_RESET + READY_AFTER_RESET));
    end
    if (in_flight.size() != 0) begin
      fail("output", $sformatf("%0d samples sent after the last reset did not leave", in_flight.size()));
    end
    $display("summary: case %s, %0d samples sent, %0d output words checked, %0d lost in %0d resets (%0d with a pass start in the cycle before and a sample in the first ready cycle after), %0d cycles, %0d errors",
             case_name, next_sample, outputs, lost, resets, resets_tight, cycle, errors);
    foreach (error_kinds[kind]) begin
      $display("errors of kind %s: %0d", kind, error_kinds[kind]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "reset_spacing";
    end
    if (!$value$plusargs("dir=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    random_run = $value$plusargs("seed=%d", seed);
    if (random_run) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("cycles=%d", stop_cycle)) begin
      stop_cycle = 4000;
    end
    if (!random_run) begin
      stop_cycle = DIRECTED_RESET + READY_AFTER_RESET + 8 * DIRECTED_AFTER;
    end
    watchdog_cycles = stop_cycle + 4 * DRAIN_CYCLES;

    // power-on reset before the first rising edge
    #(period_ns / 8.0);
    rst_n = 1'b0;
    if (!load_case()) begin
      finish();
    end
    wait (cycle == 3);
    rst_n = 1'b1;

    sending = 1'b1;
    offer_due = DIRECTED_FIRST;
    wait (cycle >= stop_cycle);
    sending = 1'b0;
    offer_due = NONE;
    reset_due = NONE;
    wait (cycle >= stop_cycle + DRAIN_CYCLES);
    if (!finished) begin
      finish();
    end
  end

endmodule
