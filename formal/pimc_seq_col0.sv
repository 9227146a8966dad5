// Formal wrapper for scripts/col0_proof.sh. It runs the sequencer beside a shadow of u_mac0's column pointer
// col0 that follows the update rule of mutant 20 of the mutants check: in every cycle in which u_mac0 does not
// advance (advance0 low), bit 0 of the value that col0 would otherwise keep, or take at a row's hand-out, is
// inverted. col0 is read only through op0_col, which is col0 while u_mac0 holds its row (held0_now) and zero
// otherwise. op0_col reaches the next state through the pointer's advance and the row's end, both under advance0,
// and the block's outputs through the pi op, which issues only under advance0, and through the R0 address,
// whose read word u_mac0 takes only for a pi op. The assertion is that the shadow equals col0 in every cycle in
// which u_mac0 advances while it holds its row; with it, the mutant and the sequencer issue the same operations.
module pimc_seq_col0 #(
  parameter int N = 6
) ();
  localparam int INDEX_BITS = $clog2(N);

  // left undriven here and made free inputs by the script, shared by the sequencer and the shadow
  wire clk;
  wire rst_n;

  wire [INDEX_BITS-1:0] col0;
  wire                  advance0;
  wire                  held0_now;
  wire                  mac0_pi;
  wire                  take0;

  // every other input of the sequencer is left open and made free by the script, which builds it at N
  pimc_seq u_seq (
    .clk(clk),
    .rst_n(rst_n),
    .col0(col0),
    .advance0(advance0),
    .held0_now(held0_now),
    .mac0_pi(mac0_pi),
    .take0(take0)
  );

  logic [INDEX_BITS-1:0] shadow;
  logic [INDEX_BITS-1:0] shadow_col;
  logic [INDEX_BITS-1:0] shadow_keep;

  assign shadow_col = held0_now ? shadow : '0;
  assign shadow_keep = (mac0_pi && take0) ? '0 : shadow;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= '0;
    end else if (advance0) begin
      shadow <= shadow_col + INDEX_BITS'(1);
    end else begin
      shadow <= shadow_keep ^ INDEX_BITS'(1);
    end
  end

  always @* begin
    if (advance0 && held0_now) begin
      assert (shadow == col0);
    end
  end
endmodule
