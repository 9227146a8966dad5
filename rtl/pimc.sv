module pimc #(
  parameter int N = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tx0_tdata,
  input  logic        s_axis_tx0_tvalid,
  output logic        s_axis_tx0_tready,

  input  logic [31:0] s_axis_tx1_tdata,
  input  logic        s_axis_tx1_tvalid,
  output logic        s_axis_tx1_tready,

  input  logic [31:0] s_axis_ul_tdata,
  input  logic [1:0]  s_axis_ul_tuser,
  input  logic        s_axis_ul_tlast,
  input  logic        s_axis_ul_tvalid,
  output logic        s_axis_ul_tready,

  output logic [31:0] m_axis_out_tdata,
  output logic [1:0]  m_axis_out_tuser,
  output logic        m_axis_out_tlast,
  output logic        m_axis_out_tvalid,
  input  logic        m_axis_out_tready,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int N3 = (N + 1) / 2;
  localparam int N5 = N / 2;

  // chains are stitched by the flow
  assign scan_out = 8'd0;

  // reset
  logic rst_sync_n;

  pimc_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_sync(rst_sync_n)
  );

  // datapath to engine
  logic              ul_smp_valid;
  logic [31:0]       ul_smp_data;
  logic              ul_smp_ready;
  logic              pass_start;
  logic [32*N-1:0]   taps;
  logic              out_smp_valid;
  logic [31:0]       out_smp_data;

  logic              cfg_run;
  logic              cfg_freeze;
  logic [3:0]        cfg_k;
  logic [15:0]       cfg_init_m;
  logic [5:0]        cfg_init_e;
  logic [5:0]        cfg_ceil;
  logic              cfg_reinit;

  logic              eng_commit;
  logic [5:0]        eng_flags;
  logic              eng_overrun;
  logic [15:0]       eng_update_cycles;
  logic [31:0]       eng_update_count;
  logic [5:0]        eng_exponent;
  logic [36*N-1:0]   coef_active;
  logic              basis_sat;

  // register outputs used by the datapath
  logic [8:0]  cfg_delay_tx0;
  logic [8:0]  cfg_delay_tx1;
  logic [8:0]  cfg_delay_b;
  logic [23:0] cfg_freq3;
  logic [23:0] cfg_freq5;
  logic [3:0]  cfg_shift3;
  logic [3:0]  cfg_shift5;

  // ingress
  logic        ul_arrive;
  logic [34:0] ul_arrive_word;
  logic        ul_head_valid;
  logic [34:0] ul_head_word;
  logic        ul_head_ready;
  logic        ul_head_side;
  logic        ul_hold;

  pimc_axis_in #(
    .WIDTH(35),
    .SIDE(1)
  ) u_in_ul (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .s_tdata({s_axis_ul_tlast, s_axis_ul_tuser, s_axis_ul_tdata}),
    .s_tvalid(s_axis_ul_tvalid),
    .s_tready(s_axis_ul_tready),
    .hold(ul_hold),
    .arrive(ul_arrive),
    .arrive_data(ul_arrive_word),
    .arrive_side(1'b0),
    .m_valid(ul_head_valid),
    .m_data(ul_head_word),
    .m_side(ul_head_side),
    .m_ready(ul_head_ready)
  );

  // uplink sample transfers, counted where each carrier transfer is seen
  logic [3:0] ul_moved;
  logic [3:0] carrier_tag;
  logic       ul_arrive_sample;

  assign ul_arrive_sample = ul_arrive & ~ul_arrive_word[32];
  assign carrier_tag = ul_moved + 4'(ul_arrive_sample);

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      ul_moved <= 4'd0;
    end else begin
      ul_moved <= carrier_tag;
    end
  end

  logic        tx0_valid;
  logic [31:0] tx0_data;
  logic [3:0]  tx0_tag;
  logic        tx0_ready;
  logic        tx1_valid;
  logic [31:0] tx1_data;
  logic [3:0]  tx1_tag;
  logic        tx1_ready;

  pimc_axis_in #(
    .WIDTH(32),
    .SIDE(4)
  ) u_in_tx0 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .s_tdata(s_axis_tx0_tdata),
    .s_tvalid(s_axis_tx0_tvalid),
    .s_tready(s_axis_tx0_tready),
    .hold(1'b0),
    .arrive(),
    .arrive_data(),
    .arrive_side(carrier_tag),
    .m_valid(tx0_valid),
    .m_data(tx0_data),
    .m_side(tx0_tag),
    .m_ready(tx0_ready)
  );

  pimc_axis_in #(
    .WIDTH(32),
    .SIDE(4)
  ) u_in_tx1 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .s_tdata(s_axis_tx1_tdata),
    .s_tvalid(s_axis_tx1_tvalid),
    .s_tready(s_axis_tx1_tready),
    .hold(1'b0),
    .arrive(),
    .arrive_data(),
    .arrive_side(carrier_tag),
    .m_valid(tx1_valid),
    .m_data(tx1_data),
    .m_side(tx1_tag),
    .m_ready(tx1_ready)
  );

  // uplink router, in stream order
  logic cfg_in_valid;
  logic cfg_in_ready;
  logic cfg_busy;
  logic ul_config;

  assign ul_config = ul_head_word[32];
  assign cfg_in_valid = ul_head_valid & ul_config;
  assign ul_smp_valid = ul_head_valid & ~ul_config & ~cfg_busy;
  assign ul_smp_data = ul_head_word[31:0];
  assign ul_head_ready = ul_config ? cfg_in_ready : ul_smp_ready & ~cfg_busy;

  // run changes and the sample counts behind them
  logic       restart;
  logic [3:0] slot;
  logic [3:0] slot_next;
  logic       started;
  logic [8:0] pass_index;
  logic       pass_full;
  logic [3:0] since_start;
  logic [3:0] ul_popped;
  logic       run_pass;
  logic       carrier_launch;
  logic       basis_launch;

  logic [2:0] grid;
  logic [2:0] grid_next;

  assign grid_next = grid + 3'd1;
  assign run_pass = pass_start & cfg_run;
  assign slot_next = pass_start ? 4'd1 : slot + 4'(slot != 4'd8);

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      grid <= 3'd0;
      slot <= 4'd8;
      started <= 1'b0;
      pass_index <= 9'd0;
      pass_full <= 1'b0;
      since_start <= 4'd0;
      ul_popped <= 4'd0;
    end else begin
      grid <= grid_next;
      slot <= slot_next;
      if (pass_start) begin
        ul_popped <= ul_popped + 4'd1;
      end
      if (restart) begin
        started <= 1'b0;
        pass_index <= 9'd0;
        pass_full <= 1'b0;
        since_start <= 4'd0;
      end else if (run_pass) begin
        started <= 1'b1;
        if (started) begin
          pass_index <= pass_index + 9'd1;
        end
        if (pass_index == 9'd511) begin
          pass_full <= 1'b1;
        end
        if (since_start != 4'd15) begin
          since_start <= since_start + 4'd1;
        end
      end
    end
  end

  // uplink pacing
  // TREADY is registered, so the word on the port in its transfer cycle is decoded here
  // (port_hold). These are the only uplink inputs that meet logic before a register.
  logic [2:0] sample_age;
  logic       sample_near;
  logic       config_open;
  logic       ul_arrive_config;
  logic       pass_recent;
  logic       pass_owed;
  logic       port_hold;

  assign ul_arrive_config = ul_arrive & ul_arrive_word[32];
  assign sample_near = sample_age < 3'd6;
  assign pass_owed = carrier_tag != ul_popped + 4'(pass_start);
  assign port_hold = s_axis_ul_tvalid & s_axis_ul_tready & (~s_axis_ul_tuser[0] | sample_near);
  assign ul_hold = port_hold | pass_owed | pass_start | pass_recent
                   | (sample_near & (config_open | ul_arrive_config));

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      sample_age <= 3'd7;
      config_open <= 1'b0;
      pass_recent <= 1'b0;
    end else begin
      if (ul_arrive_sample) begin
        sample_age <= 3'd1;
      end else if (sample_age != 3'd7) begin
        sample_age <= sample_age + 3'd1;
      end
      if (ul_arrive_sample) begin
        config_open <= 1'b0;
      end else if (ul_arrive_config) begin
        config_open <= 1'b1;
      end
      pass_recent <= pass_start;
    end
  end

  // the delay lines take the slot after the registered one as slot + 1
  pass_in_last_slot: assert property (@(posedge clk) disable iff (!rst_sync_n) pass_start |-> slot == 4'd8);

  assign carrier_launch = cfg_run & started & ((pass_index != 9'd0) | pass_full);
  assign basis_launch = cfg_run & started;

  // delay lines
  logic        tx0_men;
  logic        tx0_wen;
  logic        tx0_ren;
  logic [8:0]  tx0_addr;
  logic [31:0] tx0_din;
  logic [31:0] tx0_dout;
  logic        tx1_men;
  logic        tx1_wen;
  logic        tx1_ren;
  logic [8:0]  tx1_addr;
  logic [31:0] tx1_din;
  logic [31:0] tx1_dout;
  logic        b3_men;
  logic        b3_wen;
  logic        b3_ren;
  logic [8:0]  b3_addr;
  logic [31:0] b3_din;
  logic [31:0] b3_dout;
  logic        b5_men;
  logic        b5_wen;
  logic        b5_ren;
  logic [8:0]  b5_addr;
  logic [31:0] b5_din;
  logic [31:0] b5_dout;

  logic        x_valid;
  logic [31:0] x0;
  logic [31:0] x1;
  logic        basis_done3;
  logic        basis_done5;
  logic [31:0] basis3;
  logic [31:0] basis5;
  logic        basis_flag;
  logic [31:0] hold3;
  logic [31:0] hold5;
  logic        hold_sat;

  pimc_delay_line #(
    .CARRIER(1'b1),
    .OFFSET(-1),
    .DELAY_MIN(0),
    .READ_SLOT(2),
    .FLAG(1'b0)
  ) u_line_tx0 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .restart(restart),
    .slot(slot),
    .grid_next(grid_next),
    .pass_index(pass_index),
    .pass_full(pass_full),
    .launch(carrier_launch),
    .delay(cfg_delay_tx0),
    .in_valid(tx0_valid),
    .in_data(tx0_data),
    .in_tag(tx0_tag),
    .in_ready(tx0_ready),
    .ul_popped(ul_popped),
    .since_start(since_start),
    .wr_valid(1'b0),
    .wr_data(32'd0),
    .wr_flag(1'b0),
    .rd_valid(x_valid),
    .rd_data(x0),
    .rd_flag(),
    .sram_men(tx0_men),
    .sram_wen(tx0_wen),
    .sram_ren(tx0_ren),
    .sram_addr(tx0_addr),
    .sram_din(tx0_din),
    .sram_dout(tx0_dout)
  );

  pimc_delay_line #(
    .CARRIER(1'b1),
    .OFFSET(-1),
    .DELAY_MIN(0),
    .READ_SLOT(2),
    .FLAG(1'b0)
  ) u_line_tx1 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .restart(restart),
    .slot(slot),
    .grid_next(grid_next),
    .pass_index(pass_index),
    .pass_full(pass_full),
    .launch(carrier_launch),
    .delay(cfg_delay_tx1),
    .in_valid(tx1_valid),
    .in_data(tx1_data),
    .in_tag(tx1_tag),
    .in_ready(tx1_ready),
    .ul_popped(ul_popped),
    .since_start(since_start),
    .wr_valid(1'b0),
    .wr_data(32'd0),
    .wr_flag(1'b0),
    .rd_valid(),
    .rd_data(x1),
    .rd_flag(),
    .sram_men(tx1_men),
    .sram_wen(tx1_wen),
    .sram_ren(tx1_ren),
    .sram_addr(tx1_addr),
    .sram_din(tx1_din),
    .sram_dout(tx1_dout)
  );

  pimc_delay_line #(
    .CARRIER(1'b0),
    .OFFSET(1),
    .DELAY_MIN(8),
    .READ_SLOT(3),
    .FLAG(1'b0)
  ) u_line_b3 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .restart(restart),
    .slot(slot),
    .grid_next(grid_next),
    .pass_index(pass_index),
    .pass_full(pass_full),
    .launch(basis_launch),
    .delay(cfg_delay_b),
    .in_valid(1'b0),
    .in_data(32'd0),
    .in_tag(4'd0),
    .in_ready(),
    .ul_popped(ul_popped),
    .since_start(since_start),
    .wr_valid(basis_done3),
    .wr_data(basis3),
    .wr_flag(1'b0),
    .rd_valid(),
    .rd_data(hold3),
    .rd_flag(),
    .sram_men(b3_men),
    .sram_wen(b3_wen),
    .sram_ren(b3_ren),
    .sram_addr(b3_addr),
    .sram_din(b3_din),
    .sram_dout(b3_dout)
  );

  pimc_delay_line #(
    .CARRIER(1'b0),
    .OFFSET(1),
    .DELAY_MIN(8),
    .READ_SLOT(3),
    .FLAG(1'b1)
  ) u_line_b5 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .restart(restart),
    .slot(slot),
    .grid_next(grid_next),
    .pass_index(pass_index),
    .pass_full(pass_full),
    .launch(basis_launch),
    .delay(cfg_delay_b),
    .in_valid(1'b0),
    .in_data(32'd0),
    .in_tag(4'd0),
    .in_ready(),
    .ul_popped(ul_popped),
    .since_start(since_start),
    .wr_valid(basis_done5),
    .wr_data(basis5),
    .wr_flag(basis_flag),
    .rd_valid(),
    .rd_data(hold5),
    .rd_flag(hold_sat),
    .sram_men(b5_men),
    .sram_wen(b5_wen),
    .sram_ren(b5_ren),
    .sram_addr(b5_addr),
    .sram_din(b5_din),
    .sram_dout(b5_dout)
  );

  // history macros
  pimc_sram_512x32 u_dl_tx0 (
    .clk(clk),
    .men(tx0_men),
    .wen(tx0_wen),
    .ren(tx0_ren),
    .addr(tx0_addr),
    .din(tx0_din),
    .dout(tx0_dout)
  );

  pimc_sram_512x32 u_dl_tx1 (
    .clk(clk),
    .men(tx1_men),
    .wen(tx1_wen),
    .ren(tx1_ren),
    .addr(tx1_addr),
    .din(tx1_din),
    .dout(tx1_dout)
  );

  pimc_sram_512x32 u_dl_b3 (
    .clk(clk),
    .men(b3_men),
    .wen(b3_wen),
    .ren(b3_ren),
    .addr(b3_addr),
    .din(b3_din),
    .dout(b3_dout)
  );

  pimc_sram_512x32 u_dl_b5 (
    .clk(clk),
    .men(b5_men),
    .wen(b5_wen),
    .ren(b5_ren),
    .addr(b5_addr),
    .din(b5_din),
    .dout(b5_dout)
  );

  // basis generator
  pimc_basis_gen u_basis_gen (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .restart(restart),
    .start(x_valid),
    .x0(x0),
    .x1(x1),
    .freq3(cfg_freq3),
    .freq5(cfg_freq5),
    .shift3(cfg_shift3),
    .shift5(cfg_shift5),
    .b3(basis3),
    .b5(basis5),
    .sat(basis_flag),
    .done3(basis_done3),
    .done5(basis_done5)
  );

  // tap windows
  pimc_tap_window #(
    .N(N)
  ) u_tap_window (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .restart(restart),
    .active(cfg_run),
    .pass_start(pass_start),
    .hold3(hold3),
    .hold5(hold5),
    .hold_sat(hold_sat),
    .taps(taps),
    .basis_sat(basis_sat)
  );

  // configuration
  logic        rb_valid;
  logic [31:0] rb_data;
  logic [1:0]  rb_user;
  logic        rb_last;
  logic        rb_ready;
  logic        sample_drop;

  pimc_config #(
    .N(N)
  ) u_config (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .in_valid(cfg_in_valid),
    .in_word(ul_head_word),
    .in_ready(cfg_in_ready),
    .busy(cfg_busy),
    .pass_start(pass_start),
    .basis_sat(basis_sat),
    .sample_drop(sample_drop),
    .eng_commit(eng_commit),
    .eng_flags(eng_flags),
    .eng_overrun(eng_overrun),
    .eng_update_cycles(eng_update_cycles),
    .eng_update_count(eng_update_count),
    .eng_exponent(eng_exponent),
    .coef_active(coef_active),
    .cfg_run(cfg_run),
    .run_change(restart),
    .cfg_freeze(cfg_freeze),
    .cfg_k(cfg_k),
    .cfg_reinit(cfg_reinit),
    .cfg_init_m(cfg_init_m),
    .cfg_init_e(cfg_init_e),
    .cfg_ceil(cfg_ceil),
    .cfg_delay_tx0(cfg_delay_tx0),
    .cfg_delay_tx1(cfg_delay_tx1),
    .cfg_delay_b(cfg_delay_b),
    .cfg_freq3(cfg_freq3),
    .cfg_freq5(cfg_freq5),
    .cfg_shift3(cfg_shift3),
    .cfg_shift5(cfg_shift5),
    .rb_valid(rb_valid),
    .rb_data(rb_data),
    .rb_user(rb_user),
    .rb_last(rb_last),
    .rb_ready(rb_ready)
  );

  // egress
  pimc_axis_out u_out (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .smp_valid(out_smp_valid),
    .smp_data(out_smp_data),
    .rb_valid(rb_valid),
    .rb_data(rb_data),
    .rb_user(rb_user),
    .rb_last(rb_last),
    .rb_ready(rb_ready),
    .drop(sample_drop),
    .m_axis_out_tdata(m_axis_out_tdata),
    .m_axis_out_tuser(m_axis_out_tuser),
    .m_axis_out_tlast(m_axis_out_tlast),
    .m_axis_out_tvalid(m_axis_out_tvalid),
    .m_axis_out_tready(m_axis_out_tready)
  );

  // engine
  logic               issue_valid0;
  logic [2:0]         issue_kind0;
  logic               issue_first0;
  logic               issue_last0;
  logic               issue_conj0;
  logic [5:0]         issue_tag0;
  logic               b_from_file0;
  logic [1:0]         a_source0;
  logic [3:0]         a_index0;
  logic [2:0]         b_source0;
  logic [3:0]         b_index0;
  logic [3:0]         addend_index0;
  logic               issue_valid1;
  logic [2:0]         issue_kind1;
  logic               issue_first1;
  logic               issue_last1;
  logic               issue_conj1;
  logic [5:0]         issue_tag1;
  logic               b_from_file1;
  logic [1:0]         a_source1;
  logic [3:0]         a_index1;
  logic [2:0]         b_source1;
  logic [3:0]         b_index1;
  logic [3:0]         addend_index1;

  logic [5:0]         read_addr0;
  logic [5:0]         read_addr1;
  logic [5:0]         read_addr2;
  logic [5:0]         read_addr3;
  logic [31:0]        read_data0;
  logic [31:0]        read_data1;
  logic [31:0]        read_data2;
  logic [31:0]        read_data3;
  logic               cov_init;
  logic               write_enable;

  logic               sample_advance;
  logic               snap_load;
  logic               error_load;
  logic               error_run;
  logic               error_keep;
  logic               coef_clear;
  logic               coef_hidden;
  logic               coef_commit;
  logic               coef_keep;

  logic               mac_flush;
  logic               chain_clear0;
  logic               pi_written0;
  logic               pi_written1;
  logic               inject_valid0;
  logic               inject_valid1;
  logic [5:0]         inject_tag;
  logic [3:0]         inject_index;
  logic signed [6:0]  entry_shift0;
  logic signed [6:0]  entry_shift1;
  logic signed [6:0]  coef_shift0;
  logic signed [6:0]  coef_shift1;
  logic               divide0;
  logic               divide1;
  logic [3:0]         divide_step0;
  logic [3:0]         divide_step1;
  logic [5:0]         write_shift0;
  logic [5:0]         write_shift1;

  logic [35:0]        a_operand0;
  logic [35:0]        b_operand0;
  logic [35:0]        addend_vector0;
  logic signed [48:0] inject_value0;
  logic [35:0]        a_operand1;
  logic [35:0]        b_operand1;
  logic [35:0]        addend_vector1;
  logic signed [48:0] inject_value1;

  logic [31:0]        held_sample;
  logic [N-1:0]       pi_select0;
  logic [N-1:0]       pi_select1;
  logic [N-1:0]       gain_select0;
  logic [N-1:0]       gain_select1;
  logic [N-1:0]       coef_select0;
  logic [N-1:0]       coef_select1;
  logic signed [39:0] acc0_re;
  logic signed [39:0] acc0_im;
  logic signed [39:0] acc1_re;
  logic signed [39:0] acc1_im;
  logic signed [39:0] acc2_re;
  logic signed [39:0] acc2_im;
  logic signed [39:0] pi_acc_re;
  logic signed [39:0] pi_acc_im;

  logic               chain_valid0;
  logic [2:0]         chain_kind0;
  logic [5:0]         chain_tag0;
  logic [35:0]        pi_value0;
  logic               pi_sat0;
  logic               chain_valid1;
  logic [2:0]         chain_kind1;
  logic [5:0]         chain_tag1;
  logic [35:0]        pi_value1;
  logic               pi_sat1;

  logic               gain_valid0;
  logic [5:0]         gain_tag0;
  logic [35:0]        gain_value0;
  logic               gain_valid1;
  logic [5:0]         gain_tag1;
  logic [35:0]        gain_value1;

  logic               coef_valid0;
  logic [35:0]        coef_value0;
  logic               coef_sat0;
  logic               coef_valid1;
  logic [35:0]        coef_value1;
  logic               coef_sat1;

  logic               diag_valid0;
  logic [5:0]         diag_tag0;
  logic signed [48:0] diag_value0;
  logic               diag_valid1;
  logic [5:0]         diag_tag1;
  logic signed [48:0] diag_value1;

  logic               write_valid0;
  logic [5:0]         write_addr0;
  logic [31:0]        write_data0;
  logic               write_sat0;
  logic               write_valid1;
  logic [5:0]         write_addr1;
  logic [31:0]        write_data1;
  logic               write_sat1;

  logic               recip_setup;
  logic               recip_start;
  logic [5:0]         recip_exponent;
  logic [3:0]         recip_k;
  logic               recip_next;
  logic               recip_floor;
  logic [6:0]         recip_z;
  logic [17:0]        recip_y;

  pimc_seq #(
    .N(N)
  ) u_seq (
    .clk(clk),
    .rst_n(rst_sync_n),
    .ul_smp_valid(ul_smp_valid),
    .ul_smp_ready(ul_smp_ready),
    .pass_start(pass_start),
    .cfg_run(cfg_run),
    .cfg_freeze(cfg_freeze),
    .cfg_k(cfg_k),
    .cfg_init_e(cfg_init_e),
    .cfg_ceil(cfg_ceil),
    .cfg_reinit(cfg_reinit),
    .eng_commit(eng_commit),
    .eng_flags(eng_flags),
    .eng_overrun(eng_overrun),
    .eng_update_cycles(eng_update_cycles),
    .eng_update_count(eng_update_count),
    .eng_exponent(eng_exponent),
    .sample_advance(sample_advance),
    .snap_load(snap_load),
    .error_load(error_load),
    .error_run(error_run),
    .error_keep(error_keep),
    .coef_clear(coef_clear),
    .coef_hidden(coef_hidden),
    .coef_commit(coef_commit),
    .coef_keep(coef_keep),
    .issue_valid0(issue_valid0),
    .issue_kind0(issue_kind0),
    .issue_first0(issue_first0),
    .issue_last0(issue_last0),
    .issue_conj0(issue_conj0),
    .issue_tag0(issue_tag0),
    .b_from_file0(b_from_file0),
    .a_source0(a_source0),
    .a_index0(a_index0),
    .b_source0(b_source0),
    .b_index0(b_index0),
    .addend_index0(addend_index0),
    .issue_valid1(issue_valid1),
    .issue_kind1(issue_kind1),
    .issue_first1(issue_first1),
    .issue_last1(issue_last1),
    .issue_conj1(issue_conj1),
    .issue_tag1(issue_tag1),
    .b_from_file1(b_from_file1),
    .a_source1(a_source1),
    .a_index1(a_index1),
    .b_source1(b_source1),
    .b_index1(b_index1),
    .addend_index1(addend_index1),
    .read_addr0(read_addr0),
    .read_addr1(read_addr1),
    .read_addr2(read_addr2),
    .read_addr3(read_addr3),
    .cov_init(cov_init),
    .write_enable(write_enable),
    .flush(mac_flush),
    .inject_valid0(inject_valid0),
    .inject_valid1(inject_valid1),
    .inject_tag(inject_tag),
    .inject_index(inject_index),
    .entry_shift0(entry_shift0),
    .entry_shift1(entry_shift1),
    .coef_shift0(coef_shift0),
    .coef_shift1(coef_shift1),
    .divide0(divide0),
    .divide1(divide1),
    .divide_step0(divide_step0),
    .divide_step1(divide_step1),
    .write_shift0(write_shift0),
    .write_shift1(write_shift1),
    .chain_clear0(chain_clear0),
    .chain_valid0(chain_valid0),
    .chain_kind0(chain_kind0),
    .chain_tag0(chain_tag0),
    .pi_sat0(pi_sat0),
    .chain_valid1(chain_valid1),
    .chain_kind1(chain_kind1),
    .chain_tag1(chain_tag1),
    .pi_sat1(pi_sat1),
    .gain_valid0(gain_valid0),
    .gain_tag0(gain_tag0),
    .gain_valid1(gain_valid1),
    .gain_tag1(gain_tag1),
    .coef_valid0(coef_valid0),
    .coef_sat0(coef_sat0),
    .coef_valid1(coef_valid1),
    .coef_sat1(coef_sat1),
    .diag_valid0(diag_valid0),
    .diag_value0(diag_value0),
    .diag_valid1(diag_valid1),
    .diag_value1(diag_value1),
    .write_valid0(write_valid0),
    .write_sat0(write_sat0),
    .write_valid1(write_valid1),
    .write_sat1(write_sat1),
    .recip_setup(recip_setup),
    .recip_start(recip_start),
    .recip_exponent(recip_exponent),
    .recip_k(recip_k),
    .recip_next(recip_next),
    .recip_floor(recip_floor),
    .recip_z(recip_z)
  );

  pimc_vectors #(
    .N(N)
  ) u_vectors (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .taps(taps),
    .pass_start(pass_start),
    .ul_smp_data(ul_smp_data),
    .sample_advance(sample_advance),
    .snap_load(snap_load),
    .error_load(error_load),
    .error_run(error_run),
    .error_keep(error_keep),
    .acc0_re(acc0_re),
    .acc0_im(acc0_im),
    .acc1_re(acc2_re),
    .acc1_im(acc2_im),
    .held_sample(held_sample),
    .out_smp_valid(out_smp_valid),
    .out_smp_data(out_smp_data),
    .coef_clear(coef_clear),
    .coef_hidden(coef_hidden),
    .coef_commit(coef_commit),
    .coef_keep(coef_keep),
    .coef_select0(coef_select0),
    .coef_value0(coef_value0),
    .coef_select1(coef_select1),
    .coef_value1(coef_value1),
    .pi_select0(pi_select0),
    .pi_value0(pi_value0),
    .pi_select1(pi_select1),
    .pi_value1(pi_value1),
    .gain_select0(gain_select0),
    .gain_value0(gain_value0),
    .gain_select1(gain_select1),
    .gain_value1(gain_value1),
    .hold_write0(diag_valid0),
    .hold_index0(diag_tag0),
    .hold_value0(diag_value0),
    .hold_write1(diag_valid1),
    .hold_index1(diag_tag1),
    .hold_value1(diag_value1),
    .recip_y(recip_y),
    .a_source0(a_source0),
    .a_index0(a_index0),
    .b_source0(b_source0),
    .b_index0(b_index0),
    .addend_index0(addend_index0),
    .inject_index0(inject_index),
    .a_operand0(a_operand0),
    .b_operand0(b_operand0),
    .addend_vector0(addend_vector0),
    .inject_value0(inject_value0),
    .a_source1(a_source1),
    .a_index1(a_index1),
    .b_source1(b_source1),
    .b_index1(b_index1),
    .addend_index1(addend_index1),
    .inject_index1(inject_index),
    .a_operand1(a_operand1),
    .b_operand1(b_operand1),
    .addend_vector1(addend_vector1),
    .inject_value1(inject_value1),
    .coef_active(coef_active)
  );

  pimc_cov_file #(
    .N(N)
  ) u_cov_file (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .init(cov_init),
    .init_m(cfg_init_m),
    .read_addr0(read_addr0),
    .read_addr1(read_addr1),
    .read_addr2(read_addr2),
    .read_addr3(read_addr3),
    .read_data0(read_data0),
    .read_data1(read_data1),
    .read_data2(read_data2),
    .read_data3(read_data3),
    .write_en0(write_valid0 && write_enable),
    .write_addr0(write_addr0),
    .write_data0(write_data0),
    .write_en1(write_valid1 && write_enable),
    .write_addr1(write_addr1),
    .write_data1(write_data1)
  );

  // a pi element written by one unit squashes the other unit's copy of its row
  assign pi_written0 = chain_valid0 && chain_kind0 == 3'd1;
  assign pi_written1 = chain_valid1 && chain_kind1 == 3'd1;

  pimc_cmac #(
    .N(N),
    .SECOND_ACC(1'b0),
    .PI_ACC(1'b1)
  ) u_mac0 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .flush(mac_flush),
    .squash(pi_written1),
    .squash_tag(chain_tag1),
    .chain_clear(chain_clear0),
    .issue_valid(issue_valid0),
    .issue_kind(issue_kind0),
    .issue_first(issue_first0),
    .issue_last(issue_last0),
    .issue_conj(issue_conj0),
    .issue_tag(issue_tag0),
    .a_operand(a_operand0),
    .b_operand(b_operand0),
    .b_from_file(b_from_file0),
    .file_word(read_data0),
    .addend_word(read_data1),
    .filter_sample(held_sample),
    .addend_vector(addend_vector0),
    .inject_valid(inject_valid0),
    .inject_tag(inject_tag),
    .inject_value(inject_value0),
    .entry_shift(entry_shift0),
    .coef_shift(coef_shift0),
    .divide(divide0),
    .divide_step(divide_step0),
    .write_shift(write_shift0),
    .acc_re(acc0_re),
    .acc_im(acc0_im),
    .acc2_re(pi_acc_re),
    .acc2_im(pi_acc_im),
    .chain_valid(chain_valid0),
    .chain_kind(chain_kind0),
    .chain_tag(chain_tag0),
    .pi_value(pi_value0),
    .pi_sat(pi_sat0),
    .pi_select(pi_select0),
    .gain_valid(gain_valid0),
    .gain_tag(gain_tag0),
    .gain_value(gain_value0),
    .gain_select(gain_select0),
    .coef_valid(coef_valid0),
    .coef_value(coef_value0),
    .coef_sat(coef_sat0),
    .coef_select(coef_select0),
    .diag_valid(diag_valid0),
    .diag_tag(diag_tag0),
    .diag_value(diag_value0),
    .write_valid(write_valid0),
    .write_addr(write_addr0),
    .write_data(write_data0),
    .write_sat(write_sat0)
  );

  pimc_cmac #(
    .N(N),
    .SECOND_ACC(N > 8),
    .PI_ACC(1'b0)
  ) u_mac1 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .flush(mac_flush),
    .squash(pi_written0),
    .squash_tag(chain_tag0),
    .chain_clear(1'b0),
    .issue_valid(issue_valid1),
    .issue_kind(issue_kind1),
    .issue_first(issue_first1),
    .issue_last(issue_last1),
    .issue_conj(issue_conj1),
    .issue_tag(issue_tag1),
    .a_operand(a_operand1),
    .b_operand(b_operand1),
    .b_from_file(b_from_file1),
    .file_word(read_data2),
    .addend_word(read_data3),
    .filter_sample(32'd0),
    .addend_vector(addend_vector1),
    .inject_valid(inject_valid1),
    .inject_tag(inject_tag),
    .inject_value(inject_value1),
    .entry_shift(entry_shift1),
    .coef_shift(coef_shift1),
    .divide(divide1),
    .divide_step(divide_step1),
    .write_shift(write_shift1),
    .acc_re(acc1_re),
    .acc_im(acc1_im),
    .acc2_re(acc2_re),
    .acc2_im(acc2_im),
    .chain_valid(chain_valid1),
    .chain_kind(chain_kind1),
    .chain_tag(chain_tag1),
    .pi_value(pi_value1),
    .pi_sat(pi_sat1),
    .pi_select(pi_select1),
    .gain_valid(gain_valid1),
    .gain_tag(gain_tag1),
    .gain_value(gain_value1),
    .gain_select(gain_select1),
    .coef_valid(coef_valid1),
    .coef_value(coef_value1),
    .coef_sat(coef_sat1),
    .coef_select(coef_select1),
    .diag_valid(diag_valid1),
    .diag_tag(diag_tag1),
    .diag_value(diag_value1),
    .write_valid(write_valid1),
    .write_addr(write_addr1),
    .write_data(write_data1),
    .write_sat(write_sat1)
  );

  pimc_recip u_recip (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .flush(mac_flush),
    .setup(recip_setup),
    .exponent(recip_exponent),
    .lambda_k(recip_k),
    .start(recip_start),
    .q(acc1_re),
    .result_next(recip_next),
    .result_floor(recip_floor),
    .result_z(recip_z),
    .y(recip_y)
  );
  // end of engine

endmodule
