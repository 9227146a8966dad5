module pimc_tap_window #(
  parameter int N = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            restart,
  input  logic            active,
  input  logic            pass_start,

  input  logic [31:0]     hold3,
  input  logic [31:0]     hold5,
  input  logic            hold_sat,

  output logic [32*N-1:0] taps,
  output logic            basis_sat
);

  localparam int N3 = (N + 1) / 2;
  localparam int N5 = N / 2;

  logic [N3-1:0][31:0] window3;
  logic [N5-1:0][31:0] window5;
  logic        shift;
  logic        clear_pending;
  logic        window3_clk;
  logic        window5_clk;

  assign shift = pass_start & active;

  // a run change clears the windows at the next shift, because the filter of the pass in flight still reads them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (restart) begin
      clear_pending <= 1'b1;
    end else if (shift) begin
      clear_pending <= 1'b0;
    end
  end

  pimc_clock_gate u_window3_gate (
    .clk(clk),
    .en(shift),
    .test_en(scan_en),
    .gclk(window3_clk)
  );

  pimc_clock_gate u_window5_gate (
    .clk(clk),
    .en(shift),
    .test_en(scan_en),
    .gclk(window5_clk)
  );

  // the holding registers are the basis lines' capture registers
  always_ff @(posedge window3_clk) begin
    for (int i = 0; i < N3; i++) begin
      if (i == 0) begin
        window3[i] <= hold3;
      end else if (clear_pending) begin
        window3[i] <= 32'd0;
      end else begin
        window3[i] <= window3[i - 1];
      end
    end
  end

  always_ff @(posedge window5_clk) begin
    for (int i = 0; i < N5; i++) begin
      if (i == 0) begin
        window5[i] <= hold5;
      end else if (clear_pending) begin
        window5[i] <= 32'd0;
      end else begin
        window5[i] <= window5[i - 1];
      end
    end
  end

  for (genvar i = 0; i < N3; i++) begin : g_taps3
    assign taps[32 * i +: 32] = window3[i];
  end

  for (genvar i = 0; i < N5; i++) begin : g_taps5
    assign taps[32 * (N3 + i) +: 32] = window5[i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_sat <= 1'b0;
    end else begin
      basis_sat <= shift & hold_sat & ~restart;
    end
  end

  // the regressor holds for a whole pass
  window_still: assert property (@(posedge clk) disable iff (!rst_n) !shift |=> $stable(taps));

  // A pass start counts only while no reset has been sampled since, because a reset ends the spacing and
  // $past still returns the passes from before it.
  pass_apart: assert property (@(posedge clk) disable iff (!rst_n) pass_start |-> !(
    $past(pass_start, 1) || $past(rst_n, 1) && (
    $past(pass_start, 2) || $past(rst_n, 2) && (
    $past(pass_start, 3) || $past(rst_n, 3) && (
    $past(pass_start, 4) || $past(rst_n, 4) && (
    $past(pass_start, 5) || $past(rst_n, 5) && (
    $past(pass_start, 6) || $past(rst_n, 6) && $past(pass_start, 7))))))));

endmodule
