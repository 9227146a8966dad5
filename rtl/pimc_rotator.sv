module pimc_rotator (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               restart,
  input  logic [23:0]        freq,
  input  logic               lookup,
  output logic [6:0]         index,
  input  logic [14:0]        table_low,
  input  logic [14:0]        table_high,
  output logic signed [15:0] sine,
  output logic signed [15:0] sine_negated,
  output logic signed [15:0] cosine
);

  logic [23:0]        phase;
  logic [1:0]         quad;
  logic signed [15:0] low;
  logic signed [15:0] high;
  logic signed [15:0] sine_next;
  logic signed [15:0] sine_negated_next;
  logic signed [15:0] cosine_next;
  logic               rotator_clk;

  assign quad = phase[23:22];
  assign index = phase[21:15];
  assign low = signed'({1'b0, table_low});
  assign high = signed'({1'b0, table_high});

  always_comb begin
    case (quad)
      2'd0: begin
        sine_next = low;
        sine_negated_next = -low;
        cosine_next = high;
      end
      2'd1: begin
        sine_next = high;
        sine_negated_next = -high;
        cosine_next = -low;
      end
      2'd2: begin
        sine_next = -low;
        sine_negated_next = low;
        cosine_next = -high;
      end
      default: begin
        sine_next = -high;
        sine_negated_next = high;
        cosine_next = low;
      end
    endcase
  end

  pimc_clock_gate u_gate (
    .clk(clk),
    .en(lookup | restart),
    .test_en(scan_en),
    .gclk(rotator_clk)
  );

  // one step of the phase per basis sample, from 0 at the first sample after run changes
  // the step is a run-locked register on the far side of the block, so a local copy is safe
  logic [23:0] increment;

  always_ff @(posedge clk) begin
    increment <= freq;
  end

  always_ff @(posedge rotator_clk) begin
    if (restart) begin
      phase <= 24'd0;
    end else begin
      phase <= phase + increment;
      sine <= sine_next;
      sine_negated <= sine_negated_next;
      cosine <= cosine_next;
    end
  end

endmodule
