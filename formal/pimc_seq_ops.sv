// Formal wrapper for scripts/op_bound.sh. The sequencer's operation queue (head, ahead, third and fourth,
// which the script makes ports) holds only operations whose indices lie in 0 to BOUND, with i < j in the
// entry phase and j = 0 in every other phase. BOUND is N - 1 for the proof; a smaller BOUND must fail.
module pimc_seq_ops #(
  parameter int N = 6,
  parameter int BOUND = N - 1
) ();
  localparam int INDEX_BITS = $clog2(N);
  localparam int OP_BITS = 3 + 2 * INDEX_BITS;
  localparam logic [2:0] PHASE_ENTRY = 3'd5;
  localparam logic [2:0] PHASE_END = 3'd6;

  wire [OP_BITS-1:0] head;
  wire [OP_BITS-1:0] ahead;
  wire [OP_BITS-1:0] third;
  wire [OP_BITS-1:0] fourth;

  // every input of the sequencer is left open and made free by the script
  pimc_seq u_seq (
    .head(head),
    .ahead(ahead),
    .third(third),
    .fourth(fourth)
  );

  function automatic logic in_range(input logic [OP_BITS-1:0] op);
    logic [2:0] phase;
    logic [INDEX_BITS-1:0] i;
    logic [INDEX_BITS-1:0] j;
    {phase, i, j} = op;
    if (phase == PHASE_ENTRY) begin
      in_range = i < j && j <= BOUND;
    end else begin
      in_range = phase <= PHASE_END && i <= BOUND && j == '0;
    end
  endfunction

  always @* begin
    assert (in_range(head));
    assert (in_range(ahead));
    assert (in_range(third));
    assert (in_range(fourth));
  end
endmodule
