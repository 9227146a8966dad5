module pimc_vectors #(
  parameter int N = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [32*N-1:0]    taps,
  input  logic               pass_start,
  input  logic [31:0]        ul_smp_data,
  input  logic               sample_advance,
  input  logic               snap_load,

  input  logic               error_load,
  input  logic               error_run,
  input  logic               error_keep,
  input  logic signed [39:0] acc0_re,
  input  logic signed [39:0] acc0_im,
  input  logic signed [39:0] acc1_re,
  input  logic signed [39:0] acc1_im,
  output logic [31:0]        held_sample,
  output logic               out_smp_valid,
  output logic [31:0]        out_smp_data,

  input  logic               coef_clear,
  input  logic               coef_hidden,
  input  logic               coef_commit,
  input  logic               coef_keep,
  input  logic [N-1:0]       coef_select0,
  input  logic [35:0]        coef_value0,
  input  logic [N-1:0]       coef_select1,
  input  logic [35:0]        coef_value1,

  input  logic [N-1:0]       pi_select0,
  input  logic [35:0]        pi_value0,
  input  logic [N-1:0]       pi_select1,
  input  logic [35:0]        pi_value1,

  input  logic [N-1:0]       gain_select0,
  input  logic [35:0]        gain_value0,
  input  logic [N-1:0]       gain_select1,
  input  logic [35:0]        gain_value1,

  input  logic               hold_write0,
  input  logic [5:0]         hold_index0,
  input  logic signed [48:0] hold_value0,
  input  logic               hold_write1,
  input  logic [5:0]         hold_index1,
  input  logic signed [48:0] hold_value1,

  input  logic [17:0]        recip_y,

  input  logic [1:0]         a_source0,
  input  logic [3:0]         a_index0,
  input  logic [2:0]         b_source0,
  input  logic [3:0]         b_index0,
  input  logic [3:0]         addend_index0,
  input  logic [3:0]         inject_index0,
  output logic [35:0]        a_operand0,
  output logic [35:0]        b_operand0,
  output logic [35:0]        addend_vector0,
  output logic signed [48:0] inject_value0,

  input  logic [1:0]         a_source1,
  input  logic [3:0]         a_index1,
  input  logic [2:0]         b_source1,
  input  logic [3:0]         b_index1,
  input  logic [3:0]         addend_index1,
  input  logic [3:0]         inject_index1,
  output logic [35:0]        a_operand1,
  output logic [35:0]        b_operand1,
  output logic [35:0]        addend_vector1,
  output logic signed [48:0] inject_value1,

  output logic [36*N-1:0]    coef_active
);

  localparam logic [1:0] A_TAPS     = 2'd0;
  localparam logic [1:0] A_SNAPSHOT = 2'd1;
  localparam logic [1:0] A_PI       = 2'd2;
  localparam logic [1:0] A_GAIN     = 2'd3;

  localparam logic [2:0] B_COEF     = 3'd0;
  localparam logic [2:0] B_PI       = 3'd1;
  localparam logic [2:0] B_SNAPSHOT = 3'd2;
  localparam logic [2:0] B_RECIP    = 3'd3;
  localparam logic [2:0] B_ERROR    = 3'd4;

  function automatic logic [35:0] widen(input logic [31:0] word);
    widen = {{2{word[31]}}, word[31:16], {2{word[15]}}, word[15:0]};
  endfunction

  // the residual already holds the half LSB, so the rounding takes the quotient and clears its LSB on a tie
  function automatic logic [16:0] round16(input logic signed [41:0] value);
    logic signed [25:0] quot;
    logic               tie;
    quot = value[41:16];
    tie = value[15:0] == 16'd0;
    if (quot[25:15] != {11{quot[15]}}) begin
      round16 = quot[25] ? {1'b1, 16'h8000} : {1'b1, 16'h7fff};
    end else begin
      round16 = {1'b0, quot[15:1], quot[0] & !tie};
    end
  endfunction

  logic [35:0]        active [N];
  logic [35:0]        staged [N];
  logic [35:0]        pi [N];
  logic [35:0]        gain [N];
  logic signed [48:0] hold [N];
  logic [31:0]        snapshot [N];
  logic [31:0]        tap [N];

  for (genvar i = 0; i < N; i++) begin : g_tap
    assign tap[i] = taps[32*i +: 32];
    assign coef_active[36*i +: 36] = coef_hidden ? 36'd0 : active[i];
  end

  // uplink sample, held until its error is formed
  logic [31:0] sample_hold;
  logic [31:0] sample_error;
  logic        sample_clk;
  logic        advance_clk;

  pimc_clock_gate u_gate_sample (
    .clk(clk),
    .en(pass_start),
    .test_en(scan_en),
    .gclk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_hold <= ul_smp_data;
  end

  assign held_sample = sample_hold;

  pimc_clock_gate u_gate_advance (
    .clk(clk),
    .en(sample_advance),
    .test_en(scan_en),
    .gclk(advance_clk)
  );

  always_ff @(posedge advance_clk) begin
    sample_error <= sample_hold;
  end

  // error e = R(d * 2^16 - y, 16, 16), where acc0 holds d * 2^16 - y and the half LSB
  logic signed [41:0] residual_re;
  logic signed [41:0] residual_im;
  logic [16:0]        error_re;
  logic [16:0]        error_im;
  logic [31:0]        error_word;
  logic [31:0]        error_kept;
  logic               out_clk;
  logic               kept_clk;

  always_comb begin
    residual_re = 42'(acc0_re);
    residual_im = 42'(acc0_im);
    if (N > 8) begin
      residual_re = residual_re - 42'(acc1_re);
      residual_im = residual_im - 42'(acc1_im);
    end
  end

  assign error_re = round16(residual_re);
  assign error_im = round16(residual_im);
  assign error_word = {error_im[15:0], error_re[15:0]};

  pimc_clock_gate u_gate_out (
    .clk(clk),
    .en(error_load),
    .test_en(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_smp_data <= error_run ? error_word : sample_error;
  end

  pimc_clock_gate u_gate_kept (
    .clk(clk),
    .en(error_load && error_keep),
    .test_en(scan_en),
    .gclk(kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    error_kept <= error_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_smp_valid <= 1'b0;
    end else begin
      out_smp_valid <= error_load;
    end
  end

  // snapshot of u
  logic snapshot_clk;

  pimc_clock_gate u_gate_snapshot (
    .clk(clk),
    .en(snap_load),
    .test_en(scan_en),
    .gclk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= tap;
  end

  // active coefficient set
  logic active_clk;

  pimc_clock_gate u_gate_active (
    .clk(clk),
    .en(coef_commit),
    .test_en(scan_en),
    .gclk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    for (int i = 0; i < N; i++) begin
      active[i] <= staged[i];
    end
  end

  // per-entry registers
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic staged_hit0;
    logic staged_hit1;
    logic staged_clk;
    logic pi_clk;
    logic gain_hit0;
    logic gain_hit1;
    logic gain_clk;
    logic hold_hit0;
    logic hold_hit1;
    logic hold_clk;
    logic [35:0]        staged_value;
    logic [35:0]        pi_entry;
    logic [35:0]        gain_entry;
    logic signed [48:0] hold_entry;

    assign staged_hit0 = coef_select0[i];
    assign staged_hit1 = coef_select1[i];

    pimc_clock_gate u_gate_staged (
      .clk(clk),
      .en(coef_clear || coef_keep || staged_hit0 || staged_hit1),
      .test_en(scan_en),
      .gclk(staged_clk)
    );

    always_ff @(posedge staged_clk) begin
      if (coef_clear) begin
        staged_value <= 36'd0;
      end else if (coef_keep) begin
        staged_value <= active[i];
      end else if (staged_hit0) begin
        staged_value <= coef_value0;
      end else begin
        staged_value <= coef_value1;
      end
    end

    assign staged[i] = staged_value;

    // both copies of a row can finish together, and then u_mac1's value is taken
    pimc_clock_gate u_gate_pi (
      .clk(clk),
      .en(pi_select0[i] || pi_select1[i]),
      .test_en(scan_en),
      .gclk(pi_clk)
    );

    always_ff @(posedge pi_clk) begin
      if (pi_select1[i]) begin
        pi_entry <= pi_value1;
      end else begin
        pi_entry <= pi_value0;
      end
    end

    assign pi[i] = pi_entry;

    assign gain_hit0 = gain_select0[i];
    assign gain_hit1 = gain_select1[i];

    pimc_clock_gate u_gate_gain (
      .clk(clk),
      .en(gain_hit0 || gain_hit1),
      .test_en(scan_en),
      .gclk(gain_clk)
    );

    always_ff @(posedge gain_clk) begin
      gain_entry <= gain_hit0 ? gain_value0 : gain_value1;
    end

    assign gain[i] = gain_entry;

    assign hold_hit0 = hold_write0 && hold_index0 == 6'(i);
    assign hold_hit1 = hold_write1 && hold_index1 == 6'(i);

    pimc_clock_gate u_gate_hold (
      .clk(clk),
      .en(hold_hit0 || hold_hit1),
      .test_en(scan_en),
      .gclk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_entry <= hold_hit0 ? hold_value0 : hold_value1;
    end

    assign hold[i] = hold_entry;
  end

  // operand selection for both units
  always_comb begin
    case (a_source0)
      A_TAPS: a_operand0 = widen(tap[a_index0]);
      A_SNAPSHOT: a_operand0 = widen(snapshot[a_index0]);
      A_PI: a_operand0 = pi[a_index0];
      A_GAIN: a_operand0 = gain[a_index0];
    endcase
    case (a_source1)
      A_TAPS: a_operand1 = widen(tap[a_index1]);
      A_SNAPSHOT: a_operand1 = widen(snapshot[a_index1]);
      A_PI: a_operand1 = pi[a_index1];
      A_GAIN: a_operand1 = gain[a_index1];
    endcase
    case (b_source0)
      B_COEF: b_operand0 = active[b_index0];
      B_PI: b_operand0 = pi[b_index0];
      B_SNAPSHOT: b_operand0 = widen(snapshot[b_index0]);
      B_RECIP: b_operand0 = {18'd0, recip_y};
      B_ERROR: b_operand0 = widen(error_kept);
      default: b_operand0 = 36'd0;
    endcase
    case (b_source1)
      B_COEF: b_operand1 = active[b_index1];
      B_PI: b_operand1 = pi[b_index1];
      B_SNAPSHOT: b_operand1 = widen(snapshot[b_index1]);
      B_RECIP: b_operand1 = {18'd0, recip_y};
      B_ERROR: b_operand1 = widen(error_kept);
      default: b_operand1 = 36'd0;
    endcase
  end

  assign addend_vector0 = active[addend_index0];
  assign addend_vector1 = active[addend_index1];
  assign inject_value0 = hold[inject_index0];
  assign inject_value1 = hold[inject_index1];

endmodule
