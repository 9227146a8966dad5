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

  function automatic logic [55:0] compress(input logic [27:0] first, input logic [27:0] second, input logic [27:0] third);
    logic [27:0] carry;
    carry = (first & second) | (first & third) | (second & third);
    compress = {first ^ second ^ third, carry[26:0], 1'b0};
  endfunction

  // base - fraction * y0, with the product kept in carry-save form
  function automatic logic [27:0] delta(input logic [26:0] offset, input logic [10:0] fraction, input logic [16:0] multiplicand);
    logic [27:0] row [11];
    logic [27:0] level1 [8];
    logic [27:0] level2 [6];
    logic [27:0] level3 [4];
    logic [27:0] level4 [3];
    logic [27:0] rows [2];
    logic [27:0] last [2];
    for (int k = 0; k < 11; k++) begin
      row[k] = fraction[k] ? 28'(multiplicand) << k : 28'd0;
    end
    {level1[0], level1[1]} = compress(row[0], row[1], row[2]);
    {level1[2], level1[3]} = compress(row[3], row[4], row[5]);
    {level1[4], level1[5]} = compress(row[6], row[7], row[8]);
    level1[6] = row[9];
    level1[7] = row[10];
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    {level3[2], level3[3]} = compress(level2[3], level2[4], level2[5]);
    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {rows[0], rows[1]} = compress(level4[0], level4[1], level4[2]);
    {last[0], last[1]} = compress(28'(offset), ~rows[0], ~rows[1]);
    delta = last[0] + last[1];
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

  // stage 1: G = q * 2^16 + lambda term
  logic               r1_valid;
  logic signed [80:0] r1_g;
  logic               r1_clk;

  pimc_clock_gate u_gate_r1 (
    .clk(clk),
    .en(start),
    .test_en(scan_en),
    .gclk(r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_g <= (81'(q) <<< 16) + 81'(lambda_term);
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

  // stage 3: normalize, floor test and seed
  logic               r3_valid;
  logic               r3_floor;
  logic [6:0]         r3_z;
  logic [16:0]        r3_seed;
  logic [26:0]        r3_base;
  logic [10:0]        r3_fraction;
  logic               r3_clk;
  logic [79:0]        normal;
  logic [5:0]         table_index;

  // gm = floor(G * 2^(17 - z)) sits in bits 79:62 after the shift
  assign normal = r2_g << (7'd79 - r2_z);
  assign table_index = normal[78:73];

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
    r3_fraction <= normal[72:62];
    for (int t = 0; t < 64; t++) begin
      if (table_index == 6'(t)) begin
        r3_seed <= seed(t);
        r3_base <= base(t);
      end
    end
  end

  // stage 4: delta = 2^34 - gm * y0
  logic               r4_valid;
  logic               r4_floor;
  logic [6:0]         r4_z;
  logic [16:0]        r4_seed;
  logic signed [27:0] r4_delta;
  logic               r4_clk;

  pimc_clock_gate u_gate_r4 (
    .clk(clk),
    .en(r3_valid),
    .test_en(scan_en),
    .gclk(r4_clk)
  );

  always_ff @(posedge r4_clk) begin
    r4_floor <= r3_floor;
    r4_z <= r3_z;
    r4_seed <= r3_seed;
    r4_delta <= delta(r3_base, r3_fraction, r3_seed);
  end

  // stage 5: y0 * delta in four slices of 7 bits
  logic               r5_valid;
  logic               r5_floor;
  logic [6:0]         r5_z;
  logic [16:0]        r5_seed;
  logic signed [24:0] r5_slice [4];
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
    r5_slice[3] <= 25'($signed({1'b0, r4_seed}) * $signed(r4_delta[27:21]));
    r5_slice[2] <= 25'($signed({1'b0, r4_seed}) * $signed({1'b0, r4_delta[20:14]}));
    r5_slice[1] <= 25'($signed({1'b0, r4_seed}) * $signed({1'b0, r4_delta[13:7]}));
    r5_slice[0] <= 25'($signed({1'b0, r4_seed}) * $signed({1'b0, r4_delta[6:0]}));
  end

  // stage 6: y = R(y0 * 2^34 + y0 * delta, 34, 18), never saturates
  logic signed [45:0] product;
  logic signed [11:0] product_high;
  logic               half;
  logic               sticky;
  logic [17:0]        sum;
  logic               y_clk;

  assign product = (46'(r5_slice[3]) <<< 21) + (46'(r5_slice[2]) <<< 14) + (46'(r5_slice[1]) <<< 7) + 46'(r5_slice[0]);
  assign product_high = product[45:34];
  assign half = product[33];
  assign sticky = |product[32:0];
  assign sum = 18'(r5_seed) + 18'(product_high);

  pimc_clock_gate u_gate_y (
    .clk(clk),
    .en(r5_valid),
    .test_en(scan_en),
    .gclk(y_clk)
  );

  always_ff @(posedge y_clk) begin
    y <= sum + 18'(half && (sticky || sum[0]));
  end

  assign result_next = r5_valid;
  assign result_floor = r5_floor;
  assign result_z = r5_z;

  // valid chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
    end else if (flush) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
    end else begin
      r1_valid <= start;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
      r5_valid <= r4_valid;
    end
  end

endmodule
