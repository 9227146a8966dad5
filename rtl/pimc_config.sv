module pimc_config #(
  parameter int N = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            in_valid,
  input  logic [34:0]     in_word,
  output logic            in_ready,
  output logic            busy,
  input  logic            pass_start,

  input  logic            basis_sat,
  input  logic            sample_drop,
  input  logic            eng_commit,
  input  logic [5:0]      eng_flags,
  input  logic            eng_overrun,
  input  logic [15:0]     eng_update_cycles,
  input  logic [31:0]     eng_update_count,
  input  logic [5:0]      eng_exponent,
  input  logic [36*N-1:0] coef_active,

  output logic            cfg_run,
  output logic            run_change,
  output logic            cfg_freeze,
  output logic [3:0]      cfg_k,
  output logic            cfg_reinit,
  output logic [15:0]     cfg_init_m,
  output logic [5:0]      cfg_init_e,
  output logic [5:0]      cfg_ceil,
  output logic [8:0]      cfg_delay_tx0,
  output logic [8:0]      cfg_delay_tx1,
  output logic [8:0]      cfg_delay_b,
  output logic [23:0]     cfg_freq3,
  output logic [23:0]     cfg_freq5,
  output logic [3:0]      cfg_shift3,
  output logic [3:0]      cfg_shift5,

  output logic            rb_valid,
  output logic [31:0]     rb_data,
  output logic [1:0]      rb_user,
  output logic            rb_last,
  input  logic            rb_ready
);

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam int DEPTH = 2 * N;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h03;
  localparam logic [7:0] ADDR_UPDATE_CYCLES = 8'h04;
  localparam logic [7:0] ADDR_UPDATE_COUNT = 8'h05;
  localparam logic [7:0] ADDR_EXPONENT = 8'h06;
  localparam logic [7:0] ADDR_DELAY_TX0 = 8'h08;
  localparam logic [7:0] ADDR_DELAY_TX1 = 8'h09;
  localparam logic [7:0] ADDR_DELAY_B = 8'h0A;
  localparam logic [7:0] ADDR_FREQ3 = 8'h0B;
  localparam logic [7:0] ADDR_FREQ5 = 8'h0C;
  localparam logic [7:0] ADDR_SHIFT = 8'h0D;
  localparam logic [7:0] ADDR_COV_INIT = 8'h0E;
  localparam logic [7:0] ADDR_COV_CEIL = 8'h0F;
  localparam logic [7:0] ADDR_COEF = 8'h10;

  // parser, decoding the word at the head of the uplink
  logic [34:0] word;
  logic        word_header;
  logic [7:0]  word_opcode;
  logic [7:0]  word_count;
  logic [7:0]  word_start;
  logic        word_read;
  logic        quiet;
  logic        take;
  logic        processed_1;
  logic        processed_2;
  logic        pass_1;
  logic        pass_2;

  assign word = in_word;
  assign word_header = word[33];
  assign word_opcode = word[31:24];
  assign word_count = word[23:16];
  assign word_start = word[7:0];
  assign word_read = word_header & (word_opcode == OP_READ);

  // a read waits until earlier words and passes have reached every register
  assign quiet = ~processed_1 & ~processed_2 & ~pass_1 & ~pass_2;
  assign take = in_valid & (~word_read | quiet);
  assign in_ready = take;

  // a sample behind a word starts its pass once the registers show the word
  assign busy = processed_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      processed_1 <= 1'b0;
      processed_2 <= 1'b0;
      pass_1 <= 1'b0;
      pass_2 <= 1'b0;
    end else begin
      processed_1 <= take;
      processed_2 <= processed_1;
      pass_1 <= pass_start;
      pass_2 <= pass_1;
    end
  end

  // packet state
  logic       packet_open;
  logic [7:0] packet_addr;
  logic [7:0] packet_left;
  logic       header_write;
  logic       header_read;
  logic       header_bad;
  logic       data_write;
  logic       data_orphan;
  logic       read_accept;
  logic       read_drop;

  assign header_write = take & word_header & (word_opcode == OP_WRITE) & (word_count != 8'd0);
  assign header_read = take & word_read & (word_count != 8'd0) & (word_count <= 8'(DEPTH));
  assign header_bad = take & word_header & ~header_write & ~header_read;
  assign data_write = take & ~word_header & packet_open;
  assign data_orphan = take & ~word_header & ~packet_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_addr <= 8'd0;
      packet_left <= 8'd0;
    end else begin
      if (header_write) begin
        packet_open <= 1'b1;
        packet_addr <= word_start;
        packet_left <= word_count;
      end else if (take & word_header) begin
        packet_open <= 1'b0;
      end else if (data_write) begin
        packet_addr <= packet_addr + 8'd1;
        packet_left <= packet_left - 8'd1;
        if (packet_left == 8'd1) begin
          packet_open <= 1'b0;
        end
      end
    end
  end

  // register writes
  logic        write_ctrl;
  logic        write_status;
  logic        write_drop;
  logic        write_locked;
  logic        write_refused;
  logic        locked_clk;
  logic [31:0] data;

  assign data = word[31:0];
  assign write_ctrl = data_write & (packet_addr == ADDR_CTRL);
  assign write_status = data_write & (packet_addr == ADDR_STATUS);
  assign write_drop = data_write & (packet_addr == ADDR_DROP_COUNT);
  assign write_locked = data_write & (packet_addr >= ADDR_DELAY_TX0) & (packet_addr <= ADDR_COV_CEIL);
  assign write_refused = write_locked & cfg_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run <= 1'b0;
      run_change <= 1'b0;
      cfg_freeze <= 1'b0;
      cfg_k <= 4'd8;
      cfg_reinit <= 1'b0;
    end else begin
      cfg_reinit <= write_ctrl & data[2];
      run_change <= write_ctrl & (data[0] != cfg_run);
      if (write_ctrl) begin
        cfg_run <= data[0];
        cfg_freeze <= data[1];
        cfg_k <= data[7:4];
      end
    end
  end

  pimc_clock_gate u_locked_gate (
    .clk(clk),
    .en(write_locked & ~cfg_run),
    .test_en(scan_en),
    .gclk(locked_clk)
  );

  always_ff @(posedge locked_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_delay_tx0 <= 9'd0;
      cfg_delay_tx1 <= 9'd0;
      cfg_delay_b <= 9'd8;
      cfg_freq3 <= 24'd0;
      cfg_freq5 <= 24'd0;
      cfg_shift3 <= 4'd0;
      cfg_shift5 <= 4'd0;
      cfg_init_m <= 16'h4000;
      cfg_init_e <= 6'd40;
      cfg_ceil <= 6'd44;
    end else begin
      case (packet_addr)
        ADDR_DELAY_TX0: cfg_delay_tx0 <= data[8:0];
        ADDR_DELAY_TX1: cfg_delay_tx1 <= data[8:0];
        ADDR_DELAY_B: cfg_delay_b <= data[8:0];
        ADDR_FREQ3: cfg_freq3 <= data[23:0];
        ADDR_FREQ5: cfg_freq5 <= data[23:0];
        ADDR_SHIFT: {cfg_shift5, cfg_shift3} <= data[7:0];
        ADDR_COV_INIT: {cfg_init_e, cfg_init_m} <= data[21:0];
        ADDR_COV_CEIL: cfg_ceil <= data[5:0];
        default: ;
      endcase
    end
  end

  // status and drop count
  logic [11:0] status;
  logic [11:0] status_set;
  logic [15:0] drop_count;

  assign read_accept = header_read & ~rb_valid;
  assign read_drop = header_read & rb_valid;

  assign status_set[5:0] = eng_commit ? eng_flags : 6'd0;
  assign status_set[6] = basis_sat;
  assign status_set[7] = eng_overrun;
  assign status_set[8] = write_refused;
  assign status_set[9] = read_drop;
  assign status_set[10] = sample_drop;
  assign status_set[11] = header_bad | data_orphan | (take & word_header & packet_open);

  // a flag raised in the cycle of a clearing write stays set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 12'd0;
      drop_count <= 16'd0;
    end else begin
      if (write_status) begin
        status <= (status & ~data[11:0]) | status_set;
      end else begin
        status <= status | status_set;
      end
      if (write_drop) begin
        drop_count <= {15'd0, sample_drop};
      end else if (sample_drop & (drop_count != 16'hFFFF)) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // readback snapshot, taken as the request is processed
  // a request that closes an open write reports its own BAD_PACKET, which reaches status only at this edge
  logic            snap_clk;
  logic            snap_run;
  logic            snap_freeze;
  logic [3:0]      snap_k;
  logic [11:0]     snap_status;
  logic [15:0]     snap_drop_count;
  logic [15:0]     snap_update_cycles;
  logic [31:0]     snap_update_count;
  logic [5:0]      snap_exponent;
  logic [8:0]      snap_delay_tx0;
  logic [8:0]      snap_delay_tx1;
  logic [8:0]      snap_delay_b;
  logic [23:0]     snap_freq3;
  logic [23:0]     snap_freq5;
  logic [7:0]      snap_shift;
  logic [21:0]     snap_cov_init;
  logic [5:0]      snap_ceil;
  logic [36*N-1:0] snap_coef;

  pimc_clock_gate u_snap_gate (
    .clk(clk),
    .en(read_accept),
    .test_en(scan_en),
    .gclk(snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_run <= cfg_run;
    snap_freeze <= cfg_freeze;
    snap_k <= cfg_k;
    snap_status <= {status[11] | packet_open, status[10:0]};
    snap_drop_count <= drop_count;
    snap_update_cycles <= eng_update_cycles;
    snap_update_count <= eng_update_count;
    snap_exponent <= eng_exponent;
    snap_delay_tx0 <= cfg_delay_tx0;
    snap_delay_tx1 <= cfg_delay_tx1;
    snap_delay_b <= cfg_delay_b;
    snap_freq3 <= cfg_freq3;
    snap_freq5 <= cfg_freq5;
    snap_shift <= {cfg_shift5, cfg_shift3};
    snap_cov_init <= {cfg_init_e, cfg_init_m};
    snap_ceil <= cfg_ceil;
    snap_coef <= coef_active;
  end

  // reply
  logic [7:0]  reply_count;
  logic [7:0]  reply_index;
  logic [7:0]  reply_addr;
  logic [7:0]  reply_ahead;
  logic [7:0]  lookup_addr;
  logic        reply_clk;
  logic [31:0] reply_value;

  pimc_clock_gate u_reply_gate (
    .clk(clk),
    .en(read_accept),
    .test_en(scan_en),
    .gclk(reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_count <= word_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
      reply_index <= 8'd0;
      reply_addr <= 8'd0;
      reply_ahead <= 8'd0;
    end else begin
      if (read_accept) begin
        rb_valid <= 1'b1;
        reply_index <= 8'd0;
        reply_addr <= word_start;
      end else if (rb_valid & rb_ready) begin
        if (rb_last) begin
          rb_valid <= 1'b0;
        end
        reply_index <= reply_index + 8'd1;
        reply_ahead <= lookup_addr + 8'd1;
        if (reply_index != 8'd0) begin
          reply_addr <= reply_addr + 8'd1;
        end
      end
    end
  end

  // the word after each transfer is looked up a cycle early and held in rb_data,
  // so that the output register sees a flop rather than the register select
  assign lookup_addr = (reply_index == 8'd0) ? reply_addr : reply_ahead;

  always_comb begin
    reply_value = 32'd0;
    case (lookup_addr)
      ADDR_ID: reply_value = 32'h504D4300 | 32'(N);
      ADDR_CTRL: reply_value = {24'd0, snap_k, 2'b00, snap_freeze, snap_run};
      ADDR_STATUS: reply_value = {20'd0, snap_status};
      ADDR_DROP_COUNT: reply_value = {16'd0, snap_drop_count};
      ADDR_UPDATE_CYCLES: reply_value = {16'd0, snap_update_cycles};
      ADDR_UPDATE_COUNT: reply_value = snap_update_count;
      ADDR_EXPONENT: reply_value = {26'd0, snap_exponent};
      ADDR_DELAY_TX0: reply_value = {23'd0, snap_delay_tx0};
      ADDR_DELAY_TX1: reply_value = {23'd0, snap_delay_tx1};
      ADDR_DELAY_B: reply_value = {23'd0, snap_delay_b};
      ADDR_FREQ3: reply_value = {8'd0, snap_freq3};
      ADDR_FREQ5: reply_value = {8'd0, snap_freq5};
      ADDR_SHIFT: reply_value = {24'd0, snap_shift};
      ADDR_COV_INIT: reply_value = {10'd0, snap_cov_init};
      ADDR_COV_CEIL: reply_value = {26'd0, snap_ceil};
      default: ;
    endcase
    for (int i = 0; i < 2 * N; i++) begin
      if (lookup_addr == ADDR_COEF + 8'(i)) begin
        reply_value = 32'(signed'(snap_coef[36 * (i / 2) + 18 * (i % 2) +: 18]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      rb_data <= {OP_READ, word_count, word[15:8], word_start};
    end else if (rb_valid & rb_ready) begin
      rb_data <= reply_value;
    end
  end

  assign rb_user = (reply_index == 8'd0) ? 2'b11 : 2'b01;
  assign rb_last = reply_index == reply_count;

endmodule
