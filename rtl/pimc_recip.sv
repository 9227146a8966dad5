module pimc_recip (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,

  input  logic               setup,
  input  logic [5:0]         exponent,
  input  logic [3:0]         lambda_k,

  input  logic               start,
  input  logic signed [39:0] q,

  output logic               result_next,
  output logic               result_floor,
  output logic [6:0]         result_z,
  output logic [17:0]        y
);

  // seed y0 = round(2^24 / (129 + 2t)), and base 2^34 - (64 + t) * 2^11 * y0 + 2 for the two inverted rows
  function automatic logic [16:0] seed(input int t);
    longint divisor;
    divisor = 129 + 2 * t;
    seed = 17'(((64'd1 << 25) + divisor) / (2 * divisor));
  endfunction

  function automatic logic [26:0] base(input int t);
    longint product;
    longint index;
    index = longint'(t);
    product = (64 + index) * 2048 * longint'(seed(t));
    base = 27'((64'd1 << 34) - product + 2);
  endfunction

  // lookup tables, built once at elaboration
  function automatic logic [63:0][16:0] seed_table();
    for (int t = 0; t < 64; t++) begin
      seed_table[t] = seed(t);
    end
  endfunction

  function automatic logic [63:0][26:0] base_table();
    for (int t = 0; t < 64; t++) begin
      base_table[t] = base(t);
    end
  endfunction

  localparam logic [63:0][16:0] SEED_TABLE = seed_table();
  localparam logic [63:0][26:0] BASE_TABLE = base_table();

  function automatic logic seed_top_set();
    seed_top_set = 1'b1;
    for (int t = 0; t < 64; t++) begin
      seed_top_set = seed_top_set && SEED_TABLE[t][16];
    end
  endfunction

  // seed bit 16 is 1 for every index, so the stage 4 and 5 registers hold only bits 15:0
  if (!seed_top_set()) begin : g_seed_check
    $fatal(1, "pimc_recip: a seed of the table has bit 16 clear");
  end

  // carry-save reduction of the first count rows to two, three rows at a time
  function automatic logic [103:0] reduce(input logic [51:0] rows_in [20], input int count_in);
    logic [51:0] rows [20];
    logic [51:0] next [20];
    int          count;
    int          kept;
    rows = rows_in;
    next = rows_in;
    count = count_in;
    for (int level = 0; level < 8; level++) begin
      if (count > 2) begin
        kept = 0;
        for (int g = 0; g < 6; g++) begin
          if (3 * g + 2 < count) begin
            next[kept] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
            next[kept + 1] = ((rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g] & rows[3 * g + 2]) | (rows[3 * g + 1] & rows[3 * g + 2])) << 1;
            kept = kept + 2;
          end
        end
        for (int r = 0; r < 20; r++) begin
          if (r >= 3 * (count / 3) && r < count) begin
            next[kept] = rows[r];
            kept = kept + 1;
          end
        end
        rows = next;
        count = kept;
      end
    end
    return {rows[1], rows[0]};
  endfunction

  // base - fraction * y0 as two rows, with the product rows inverted and the two carries in the base
  // Carry bits 2 and 0 are left out, because they are 1 and 0 for every input. Bit 1 of the base is set, and at
  // most one of the inverted product rows has bit 1 clear.
  function automatic logic [53:0] delta_rows(input logic [26:0] offset, input logic [10:0] fraction, input logic [16:0] multiplicand);
    logic [51:0]  row [20];
    logic [103:0] product;
    logic [51:0]  last [20];
    logic [103:0] result;
    for (int k = 0; k < 20; k++) begin
      row[k] = 52'd0;
      last[k] = 52'd0;
    end
    for (int k = 0; k < 11; k++) begin
      row[k] = fraction[k] ? 52'(multiplicand) << k : 52'd0;
    end
    product = reduce(row, 11);
    last[0] = 52'(offset);
    last[1] = ~product[51:0];
    last[2] = ~product[103:52];
    result = reduce(last, 3);
    delta_rows = {result[79:55], result[53], result[27:0]};
  endfunction

  // y0 * 2^34 + y0 * delta + 2^33 as two rows
  function automatic logic [103:0] newton_rows(input logic [16:0] multiplier, input logic signed [27:0] multiplicand);
    logic [51:0] row [20];
    for (int k = 0; k < 20; k++) begin
      row[k] = 52'd0;
    end
    for (int k = 0; k < 17; k++) begin
      row[k] = multiplier[k] ? 52'(multiplicand) << k : 52'd0;
    end
    row[17] = 52'(multiplier) << 34;
    row[18] = 52'd1 << 33;
    newton_rows = reduce(row, 19);
  endfunction

  logic [78:0] lambda_term;
  logic        lambda_clk;
  logic [4:0]  k_complement;

  // (2^16 - 2^(16-K)) * 2^(63-E), fixed for one update
  assign k_complement = 5'd16 - 5'(lambda_k);

  pimc_clock_gate u_gate_lambda (
    .clk(clk),
    .en(setup),
    .test_en(scan_en),
    .gclk(lambda_clk)
  );

  always_ff @(posedge lambda_clk) begin
    lambda_term <= ((79'd1 << 16) - (79'd1 << k_complement)) << (6'd63 - exponent);
  end

  logic [5:0]  floor_limit;
  logic        floor_clk;

  pimc_clock_gate u_gate_floor (
    .clk(clk),
    .en(setup),
    .test_en(scan_en),
    .gclk(floor_clk)
  );

  always_ff @(posedge floor_clk) begin
    floor_limit <= 6'd63 - exponent;
  end

  // stage 0: hold q, because the accumulator sits across the die
  logic               r0_valid;
  logic signed [39:0] r0_q;
  logic               r0_clk;

  pimc_clock_gate u_gate_r0 (
    .clk(clk),
    .en(start),
    .test_en(scan_en),
    .gclk(r0_clk)
  );

  always_ff @(posedge r0_clk) begin
    r0_q <= q;
  end

  // stage 1: G = q * 2^16 + lambda term
  logic               r1_valid;
  logic signed [80:0] r1_g;
  logic               r1_clk;

  pimc_clock_gate u_gate_r1 (
    .clk(clk),
    .en(r0_valid),
    .test_en(scan_en),
    .gclk(r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_g <= (81'(r0_q) <<< 16) + 81'(lambda_term);
  end

  // stage 2: leading one
  logic               r2_valid;
  logic [79:0]        r2_g;
  logic               r2_nonpositive;
  logic [6:0]         r2_z;
  logic               r2_clk;
  logic [6:0]         lead;

  always_comb begin
    lead = 7'd0;
    for (int b = 0; b < 80; b++) begin
      if (r1_g[b]) begin
        lead = 7'(b);
      end
    end
  end

  pimc_clock_gate u_gate_r2 (
    .clk(clk),
    .en(r1_valid),
    .test_en(scan_en),
    .gclk(r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_g <= r1_g[79:0];
    r2_nonpositive <= r1_g[80] || r1_g == 81'd0;
    r2_z <= lead;
  end

  // stage 3: normalize and floor test
  logic               r3_valid;
  logic               r3_floor;
  logic [6:0]         r3_z;
  logic [5:0]         r3_index;
  logic [10:0]        r3_fraction;
  logic               r3_clk;
  logic [79:0]        normal;

  // gm = floor(G * 2^(17 - z)) sits in bits 79:62 after the shift
  assign normal = r2_g << (7'd79 - r2_z);

  pimc_clock_gate u_gate_r3 (
    .clk(clk),
    .en(r2_valid),
    .test_en(scan_en),
    .gclk(r3_clk)
  );

  // z < 75 - E is the floor 2^(75-E), written as z - 12 < 63 - E
  always_ff @(posedge r3_clk) begin
    r3_floor <= r2_nonpositive || r2_z < 7'd12 || (r2_z - 7'd12) < 7'(floor_limit);
    r3_z <= r2_z;
    r3_index <= normal[78:73];
    r3_fraction <= normal[72:62];
  end

  // stage 4: seed and delta = 2^34 - gm * y0 in carry-save form
  logic               r4_valid;
  logic               r4_floor;
  logic [6:0]         r4_z;
  logic [15:0]        r4_seed;
  logic [27:0]        r4_delta_sum;
  logic [24:0]        r4_delta_carry_high;
  logic               r4_delta_carry_one;
  logic               r4_clk;
  logic [16:0]        table_seed;
  logic [26:0]        table_base;

  // a select chain rather than an indexed read, which synthesis maps to a ROM that absorbs r3_index
  always_comb begin
    table_seed = 17'd0;
    table_base = 27'd0;
    for (int t = 0; t < 64; t++) begin
      if (r3_index == 6'(t)) begin
        table_seed = SEED_TABLE[t];
        table_base = BASE_TABLE[t];
      end
    end
  end

  pimc_clock_gate u_gate_r4 (
    .clk(clk),
    .en(r3_valid),
    .test_en(scan_en),
    .gclk(r4_clk)
  );

  always_ff @(posedge r4_clk) begin
    r4_floor <= r3_floor;
    r4_z <= r3_z;
    r4_seed <= table_seed[15:0];
    {r4_delta_carry_high, r4_delta_carry_one, r4_delta_sum} <= delta_rows(table_base, r3_fraction, table_seed);
  end

  // stage 5: delta
  logic               r5_valid;
  logic               r5_floor;
  logic [6:0]         r5_z;
  logic [15:0]        r5_seed;
  logic signed [27:0] r5_delta;
  logic               r5_clk;

  pimc_clock_gate u_gate_r5 (
    .clk(clk),
    .en(r4_valid),
    .test_en(scan_en),
    .gclk(r5_clk)
  );

  always_ff @(posedge r5_clk) begin
    r5_floor <= r4_floor;
    r5_z <= r4_z;
    r5_seed <= r4_seed;
    r5_delta <= r4_delta_sum + {r4_delta_carry_high, 1'b1, r4_delta_carry_one, 1'b0};
  end

  // stage 6: y0 * 2^34 + y0 * delta + 2^33 in carry-save form
  logic               r6_valid;
  logic               r6_floor;
  logic [6:0]         r6_z;
  logic [51:0]        r6_sum;
  logic [51:0]        r6_carry;
  logic               r6_clk;

  pimc_clock_gate u_gate_r6 (
    .clk(clk),
    .en(r5_valid),
    .test_en(scan_en),
    .gclk(r6_clk)
  );

  always_ff @(posedge r6_clk) begin
    r6_floor <= r5_floor;
    r6_z <= r5_z;
    {r6_carry, r6_sum} <= newton_rows({1'b1, r5_seed}, r5_delta);
  end

  // stage 7: y = R(y0 * 2^34 + y0 * delta, 34, 18), never saturates; a tie
  // leaves the low 34 bits of the biased sum at zero and is rounded to even
  logic [51:0]        biased;
  logic               y_clk;

  assign biased = r6_sum + r6_carry;

  pimc_clock_gate u_gate_y (
    .clk(clk),
    .en(r6_valid),
    .test_en(scan_en),
    .gclk(y_clk)
  );

  always_ff @(posedge y_clk) begin
    y <= {biased[51:35], biased[34] & (|biased[33:0])};
  end

  assign result_next = r6_valid;
  assign result_floor = r6_floor;
  assign result_z = r6_z;

  // valid chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
      r6_valid <= 1'b0;
    end else if (flush) begin
      r0_valid <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
      r6_valid <= 1'b0;
    end else begin
      r0_valid <= start;
      r1_valid <= r0_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
      r5_valid <= r4_valid;
      r6_valid <= r5_valid;
    end
  end

endmodule
