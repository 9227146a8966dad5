module pimc_cmac #(
  parameter int N = 8,
  parameter bit SECOND_ACC = 1'b0,
  parameter bit PI_ACC = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,
  input  logic               squash,
  input  logic [5:0]         squash_tag,
  input  logic               chain_clear,

  input  logic               issue_valid,
  input  logic [2:0]         issue_kind,
  input  logic               issue_first,
  input  logic               issue_last,
  input  logic               issue_conj,
  input  logic [5:0]         issue_tag,
  input  logic [35:0]        a_operand,
  input  logic [35:0]        b_operand,
  input  logic               b_from_file,
  input  logic [31:0]        file_word,

  input  logic [31:0]        addend_word,
  input  logic [31:0]        filter_sample,
  input  logic [35:0]        addend_vector,

  input  logic               inject_valid,
  input  logic [5:0]         inject_tag,
  input  logic signed [48:0] inject_value,

  input  logic signed [6:0]  entry_shift,
  input  logic signed [6:0]  coef_shift,
  input  logic               divide,
  input  logic [3:0]         divide_step,
  input  logic [5:0]         write_shift,

  output logic signed [39:0] acc_re,
  output logic signed [39:0] acc_im,
  output logic signed [39:0] acc2_re,
  output logic signed [39:0] acc2_im,

  output logic               chain_valid,
  output logic [2:0]         chain_kind,
  output logic [5:0]         chain_tag,
  output logic [35:0]        pi_value,
  output logic               pi_sat,
  output logic [N-1:0]       pi_select,

  output logic               gain_valid,
  output logic [5:0]         gain_tag,
  output logic [35:0]        gain_value,
  output logic [N-1:0]       gain_select,

  output logic               coef_valid,
  output logic [35:0]        coef_value,
  output logic               coef_sat,
  output logic [N-1:0]       coef_select,

  output logic               diag_valid,
  output logic [5:0]         diag_tag,
  output logic signed [48:0] diag_value,

  output logic               write_valid,
  output logic [5:0]         write_addr,
  output logic [31:0]        write_data,
  output logic               write_sat
);

  localparam logic [2:0] KIND_FILTER = 3'd0;
  localparam logic [2:0] KIND_PI     = 3'd1;
  localparam logic [2:0] KIND_GAMMA  = 3'd2;
  localparam logic [2:0] KIND_GAIN   = 3'd3;
  localparam logic [2:0] KIND_DIAG   = 3'd4;
  localparam logic [2:0] KIND_ENTRY  = 3'd5;
  localparam logic [2:0] KIND_COEF   = 3'd6;

  localparam logic signed [47:0] WIDE_MAX = {1'b0, {47{1'b1}}};
  localparam logic signed [47:0] WIDE_MIN = {1'b1, {47{1'b0}}};

  // R(value, shift, 18) for a value that already holds the half LSB (2^(shift-1)), ties to even,
  // saturation in [18]
  function automatic logic [18:0] round18(input logic signed [63:0] value, input int shift);
    logic signed [63:0] quot;
    logic               tie;
    logic               fits;
    quot = value >>> shift;
    tie = 1'b1;
    for (int b = 0; b < 62; b++) begin
      if (b < shift) begin
        tie = tie & !value[b];
      end
    end
    fits = quot[63:17] == {47{quot[17]}};
    if (!fits) begin
      round18 = quot[63] ? {1'b1, 18'h20000} : {1'b1, 18'h1ffff};
    end else begin
      round18 = {1'b0, quot[17:1], quot[0] & !tie};
    end
  endfunction

  // R(value, shift, 16) for shift 0..47, one barrel gives the quotient and the half bit
  function automatic logic [16:0] round16(input logic signed [62:0] value, input logic [5:0] shift);
    logic signed [63:0] moved;
    logic [62:0]        below;
    logic               sticky;
    logic               up;
    logic               fits;
    logic [17:0]        top;
    moved = $signed({value, 1'b0}) >>> shift;
    below = ~({63{1'b1}} << shift) >> 1;
    sticky = |(value & below);
    up = moved[0] & (sticky | moved[1]);
    fits = moved[63:17] == {47{moved[17]}};
    top = moved[18:1] + {17'd0, up};
    if (!fits || top[17:15] != {3{top[15]}}) begin
      round16 = moved[63] ? {1'b1, 16'h8000} : {1'b1, 16'h7fff};
    end else begin
      round16 = {1'b0, top[15:0]};
    end
  endfunction

  // value * 2^amount, floored and saturated to 48 bits, for amount -64..40; above 40 the result is the
  // sign, as the earlier 77-bit right shift by 40 - amount wrapped there. With fill set the value is a ones'
  // complement and shifts in ones, so the result is the complement of the aligned true value.
  function automatic logic signed [47:0] align(input logic signed [36:0] value, input logic signed [6:0] amount,
                                               input logic fill);
    logic signed [163:0] wide;
    logic signed [76:0]  whole;
    logic                beyond;
    // bit 6 weighs -64, so it selects a start 64 places lower and the rest shift left
    if (amount[6]) begin
      wide = 164'(value);
    end else begin
      wide = {{63{value[36]}}, value, {64{fill}}};
    end
    wide = wide <<< amount[5:0];
    whole = wide[140:64];
    beyond = !amount[6] && (amount[5:4] == 2'b11 || (amount[5] && amount[3] && amount[2:0] != 3'b000));
    if (beyond) begin
      align = {48{value[36]}};
    end else if (whole[76:47] != {30{whole[47]}}) begin
      align = whole[76] ? WIDE_MIN : WIDE_MAX;
    end else begin
      align = whole[47:0];
    end
  endfunction

  function automatic logic signed [47:0] saturate48(input logic signed [49:0] value);
    if (value[49:47] != {3{value[47]}}) begin
      saturate48 = value[49] ? WIDE_MIN : WIDE_MAX;
    end else begin
      saturate48 = value[47:0];
    end
  endfunction

  // radix-4 Booth rows of a * b, or of -(a * b) when negate, as nine rows and the last row's +1 in [333];
  // the +1 of every other negated row rides in the free low bits of the next row
  function automatic logic [333:0] booth_rows(input logic signed [17:0] a, input logic signed [17:0] b,
                                              input logic negate);
    logic [36:0] row [9];
    logic [8:0]  plus;
    logic [36:0] single;
    logic [36:0] double;
    logic [19:0] digits;
    logic [2:0]  digit;
    single = 37'(a);
    double = 37'(a) << 1;
    digits = {b[17], b, 1'b0};
    for (int k = 0; k < 9; k++) begin
      digit = digits[2*k +: 3];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: row[k] = single << (2 * k);
        3'b011, 3'b100: row[k] = double << (2 * k);
        default: row[k] = '0;
      endcase
      plus[k] = (digit[2] ^ negate) && digit != 3'b000 && digit != 3'b111;
      if (plus[k]) begin
        row[k] = ~row[k] & ({37{1'b1}} << (2 * k));
      end
    end
    for (int k = 1; k < 9; k++) begin
      row[k][2*k-2] = plus[k-1];
    end
    booth_rows = {plus[8], row[8], row[7], row[6], row[5], row[4], row[3], row[2], row[1], row[0]};
  endfunction

  // Kogge-Stone sum of two words and a carry in, modulo 2^64; narrower sums take the low bits
  function automatic logic [63:0] prefix_add(input logic [63:0] x, input logic [63:0] y, input logic carry_in);
    logic [63:0] carry_propagate;
    logic [63:0] carry_generate;
    logic [63:0] group_propagate;
    logic [63:0] group_generate;
    carry_propagate = x ^ y;
    carry_generate = x & y;
    group_propagate = carry_propagate;
    group_generate = carry_generate;
    group_generate[0] = carry_generate[0] | (carry_propagate[0] & carry_in);
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 63; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-span];
      end
    end
    prefix_add = carry_propagate ^ {group_generate[62:0], carry_in};
  endfunction

  // carry-save adder, sum in [73:37] and carry in [36:0]
  function automatic logic [73:0] compress(input logic [36:0] x, input logic [36:0] y, input logic [36:0] z);
    logic [36:0] carry;
    carry = (x & y) | (x & z) | (y & z);
    compress = {x ^ y ^ z, carry[35:0], 1'b0};
  endfunction

  // two products' rows and one short row reduced to two rows, exact modulo 2^37
  function automatic logic [73:0] reduce_rows(input logic [333:0] first, input logic [333:0] second,
                                              input logic [36:0] last);
    logic [36:0] row [18];
    logic [36:0] level1 [12];
    logic [36:0] level2 [8];
    logic [36:0] level3 [6];
    logic [36:0] level4 [4];
    logic [36:0] level5 [3];
    for (int k = 0; k < 9; k++) begin
      row[k] = first[37*k +: 37];
      row[9+k] = second[37*k +: 37];
    end
    for (int g = 0; g < 6; g++) begin
      {level1[2*g], level1[2*g+1]} = compress(row[3*g], row[3*g+1], row[3*g+2]);
    end
    for (int g = 0; g < 4; g++) begin
      {level2[2*g], level2[2*g+1]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    {level3[2], level3[3]} = compress(level2[3], level2[4], level2[5]);
    {level3[4], level3[5]} = compress(level2[6], level2[7], last);
    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    {level4[2], level4[3]} = compress(level3[3], level3[4], level3[5]);
    {level5[0], level5[1]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    reduce_rows = compress(level5[0], level5[1], level5[2]);
  endfunction

  // W + floor(W/2^K) + floor(W/2^2K) + floor(W/2^3K) as two rows, with step = K - 4
  function automatic logic [97:0] forget_rows(input logic signed [47:0] value, input logic [3:0] step);
    logic signed [43:0] first;
    logic signed [39:0] second;
    logic signed [35:0] third;
    logic [97:0]        partial;
    first = 44'(value >>> 4) >>> step;
    second = 40'(value >>> 8) >>> {step, 1'b0};
    third = 36'(value >>> 12) >>> (6'(step) + {1'b0, step, 1'b0});
    partial = compress49(49'(value), 49'(first), 49'(second));
    forget_rows = compress49(partial[97:49], partial[48:0], 49'(third));
  endfunction

  function automatic logic [97:0] compress49(input logic [48:0] x, input logic [48:0] y, input logic [48:0] z);
    logic [48:0] carry;
    carry = (x & y) | (x & z) | (y & z);
    compress49 = {x ^ y ^ z, carry[47:0], 1'b0};
  endfunction

  // the filter remainder above eight taps, or the pi chains of u_mac0, run in the second accumulator
  function automatic logic second_acc(input logic [2:0] kind);
    second_acc = (SECOND_ACC && kind == KIND_FILTER) || (PI_ACC && kind == KIND_PI);
  endfunction

  // a pi op is dropped when the other unit writes its row first, and on u_mac0 at every chain clear
  function automatic logic squashed(input logic [2:0] kind, input logic [5:0] tag);
    squashed = kind == KIND_PI && (chain_clear || (squash && tag == squash_tag));
  endfunction

  // operand stage, one copy for each half of the complex product
  logic              s0_valid;
  logic [2:0]        s0_kind;
  logic              s0_first;
  logic              s0_last;
  logic [5:0]        s0_tag;
  logic              s0_clk;
  logic              s0_im_clk;

  logic signed [17:0] s0_re_a_re;
  logic signed [17:0] s0_re_a_im;
  logic signed [17:0] s0_re_b_re;
  logic signed [17:0] s0_re_b_im;
  logic               s0_re_negate_rr;
  logic               s0_re_negate_ii;
  logic               s0_re_half;
  logic               s0_re_invert;
  logic signed [17:0] s0_im_a_re;
  logic signed [17:0] s0_im_a_im;
  logic signed [17:0] s0_im_b_re;
  logic signed [17:0] s0_im_b_im;
  logic               s0_im_negate_ir;
  logic               s0_im_negate_ri;
  logic               s0_im_half;
  logic               s0_im_invert;

  logic [35:0] b_select;
  logic        issue_entry;
  logic        issue_negate;

  assign b_select = b_from_file ? {{2{file_word[31]}}, file_word[31:16], {2{file_word[15]}}, file_word[15:0]} : b_operand;
  assign issue_entry = issue_kind == KIND_DIAG || issue_kind == KIND_ENTRY;
  assign issue_negate = issue_entry || (issue_kind == KIND_FILTER && !SECOND_ACC);

  // each half has its own gate from here to the addend stage, so that no register fans out across both
  pimc_clock_gate u_gate_s0 (
    .clk(clk),
    .en(issue_valid),
    .test_en(scan_en),
    .gclk(s0_clk)
  );

  pimc_clock_gate u_gate_s0_im (
    .clk(clk),
    .en(issue_valid),
    .test_en(scan_en),
    .gclk(s0_im_clk)
  );

  // a gain carries the half LSB of its rounding from here, a filter op is negated so that the accumulator
  // forms the residual, and an entry becomes its ones' complement (negated, less one) for the later subtraction
  always_ff @(posedge s0_clk) begin
    s0_kind <= issue_kind;
    s0_first <= issue_first;
    s0_last <= issue_last;
    s0_tag <= issue_tag;
    s0_re_a_re <= a_operand[17:0];
    s0_re_a_im <= a_operand[35:18];
    s0_re_b_re <= b_select[17:0];
    s0_re_b_im <= b_select[35:18];
    s0_re_negate_rr <= issue_negate;
    s0_re_negate_ii <= issue_conj == issue_negate;
    s0_re_half <= issue_kind == KIND_GAIN;
    s0_re_invert <= issue_entry;
  end

  always_ff @(posedge s0_im_clk) begin
    s0_im_a_re <= a_operand[17:0];
    s0_im_a_im <= a_operand[35:18];
    s0_im_b_re <= b_select[17:0];
    s0_im_b_im <= b_select[35:18];
    s0_im_negate_ir <= issue_negate;
    s0_im_negate_ri <= issue_conj != issue_negate;
    s0_im_half <= issue_kind == KIND_GAIN;
    s0_im_invert <= issue_entry;
  end

  // products and combine in carry-save form
  logic              s1_valid;
  logic [2:0]        s1_kind;
  logic              s1_first;
  logic              s1_last;
  logic [5:0]        s1_tag;
  logic [73:0]       s1_re;
  logic [73:0]       s1_im;
  logic              s1_re_invert;
  logic              s1_im_invert;
  logic              s1_clk;
  logic              s1_im_clk;

  logic [333:0] rows_rr;
  logic [333:0] rows_ii;
  logic [333:0] rows_ir;
  logic [333:0] rows_ri;
  logic [36:0]  last_re;
  logic [36:0]  last_im;

  // re = a_re b_re -+ a_im b_im and im = a_im b_re +- a_re b_im, the signs already in the rows
  assign rows_rr = booth_rows(s0_re_a_re, s0_re_b_re, s0_re_negate_rr);
  assign rows_ii = booth_rows(s0_re_a_im, s0_re_b_im, s0_re_negate_ii);
  assign rows_ir = booth_rows(s0_im_a_im, s0_im_b_re, s0_im_negate_ir);
  assign rows_ri = booth_rows(s0_im_a_re, s0_im_b_im, s0_im_negate_ri);

  // the last rows' +1 and the half LSB all weigh 2^16, and the ones' complement takes one off
  assign last_re = 37'({(rows_rr[333] & rows_ii[333]) | (rows_rr[333] & s0_re_half) | (rows_ii[333] & s0_re_half),
                        rows_rr[333] ^ rows_ii[333] ^ s0_re_half, 16'd0}) - 37'(s0_re_invert);
  assign last_im = 37'({(rows_ir[333] & rows_ri[333]) | (rows_ir[333] & s0_im_half) | (rows_ri[333] & s0_im_half),
                        rows_ir[333] ^ rows_ri[333] ^ s0_im_half, 16'd0}) - 37'(s0_im_invert);

  pimc_clock_gate u_gate_s1 (
    .clk(clk),
    .en(s0_valid),
    .test_en(scan_en),
    .gclk(s1_clk)
  );

  pimc_clock_gate u_gate_s1_im (
    .clk(clk),
    .en(s0_valid),
    .test_en(scan_en),
    .gclk(s1_im_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_kind <= s0_kind;
    s1_first <= s0_first;
    s1_last <= s0_last;
    s1_tag <= s0_tag;
    s1_re <= reduce_rows(rows_rr, rows_ii, last_re);
    s1_re_invert <= s0_re_invert;
  end

  always_ff @(posedge s1_im_clk) begin
    s1_im <= reduce_rows(rows_ir, rows_ri, last_im);
    s1_im_invert <= s0_im_invert;
  end

  // complex sum, with the kind decoded for the stages after it
  logic              s2_valid;
  logic [2:0]        s2_kind;
  logic              s2_last;
  logic [5:0]        s2_tag;
  logic signed [36:0] s2_re;
  logic signed [36:0] s2_im;
  logic              s2_clk;
  logic              s2_im_clk;
  logic              s2_is_chain;
  logic              s2_is_second;
  logic              s2_is_single;
  logic              s2_is_gain;
  logic              s2_re_first;
  logic              s2_re_invert;
  logic              s2_re_coef;
  logic signed [39:0] s2_re_bias;
  logic              s2_im_first;
  logic              s2_im_invert;
  logic              s2_im_coef;
  logic              s2_im_diag;
  logic signed [39:0] s2_im_bias;
  logic signed [39:0] chain_bias_re;
  logic signed [39:0] chain_bias_im;

  pimc_clock_gate u_gate_s2 (
    .clk(clk),
    .en(s1_valid),
    .test_en(scan_en),
    .gclk(s2_clk)
  );

  pimc_clock_gate u_gate_s2_im (
    .clk(clk),
    .en(s1_valid),
    .test_en(scan_en),
    .gclk(s2_im_clk)
  );

  // a pi chain starts from the half LSB of its rounding, and a filter chain from d * 2^16 and the half LSB
  // of the error rounding; the uplink sample stays in place from the pass start until the next one
  always_comb begin
    if (s1_kind == KIND_PI) begin
      chain_bias_re = 40'sd8192;
      chain_bias_im = 40'sd8192;
    end else if (s1_kind == KIND_FILTER && !SECOND_ACC) begin
      chain_bias_re = {{8{filter_sample[15]}}, filter_sample[15:0], 1'b1, 15'd0};
      chain_bias_im = {{8{filter_sample[31]}}, filter_sample[31:16], 1'b1, 15'd0};
    end else begin
      chain_bias_re = '0;
      chain_bias_im = '0;
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_kind <= s1_kind;
    s2_last <= s1_last;
    s2_tag <= s1_tag;
    s2_re <= 37'(prefix_add(64'(s1_re[73:37]), 64'(s1_re[36:0]), 1'b0));
    s2_is_second <= second_acc(s1_kind);
    s2_is_chain <= !second_acc(s1_kind) && (s1_kind == KIND_FILTER || s1_kind == KIND_PI || s1_kind == KIND_GAMMA);
    s2_is_single <= s1_kind == KIND_DIAG || s1_kind == KIND_ENTRY || s1_kind == KIND_COEF;
    s2_is_gain <= s1_kind == KIND_GAIN;
    s2_re_first <= s1_first;
    s2_re_invert <= s1_re_invert;
    s2_re_coef <= s1_kind == KIND_COEF;
    s2_re_bias <= chain_bias_re;
  end

  always_ff @(posedge s2_im_clk) begin
    s2_im <= 37'(prefix_add(64'(s1_im[73:37]), 64'(s1_im[36:0]), 1'b0));
    s2_im_first <= s1_first;
    s2_im_invert <= s1_im_invert;
    s2_im_coef <= s1_kind == KIND_COEF;
    s2_im_diag <= s1_kind == KIND_DIAG;
    s2_im_bias <= chain_bias_im;
  end

  // accumulate, or align a single op
  logic        s2_chain;
  logic        s2_second;
  logic        s2_pi_second;
  logic        s2_single;
  logic        s3_valid;
  logic [2:0]  s3_kind;
  logic [5:0]  s3_tag;
  logic signed [47:0] s3_re;
  logic signed [47:0] s3_im;
  logic [17:0] s3_addend_re;
  logic [17:0] s3_addend_im;
  logic        s3_re_subtract;
  logic        s3_im_subtract;
  logic        s3_re_coef;
  logic        s3_im_coef;
  logic        s3_diag;
  logic        s3_clk;
  logic        s3_im_clk;
  logic        acc_clk;
  logic        chain_done;
  logic signed [39:0] acc_start_re;
  logic signed [39:0] acc_start_im;
  logic signed [6:0]  align_shift_re;
  logic signed [6:0]  align_shift_im;

  assign s2_chain = s2_valid && s2_is_chain && !squashed(s2_kind, s2_tag);
  assign s2_second = s2_valid && s2_is_second && !squashed(s2_kind, s2_tag);
  assign s2_pi_second = PI_ACC && s2_second;
  assign s2_single = s2_valid && s2_is_single;

  pimc_clock_gate u_gate_acc (
    .clk(clk),
    .en(s2_chain),
    .test_en(scan_en),
    .gclk(acc_clk)
  );

  assign acc_start_re = s2_re_first ? s2_re_bias : acc_re;
  assign acc_start_im = s2_im_first ? s2_im_bias : acc_im;

  always_ff @(posedge acc_clk) begin
    acc_re <= 40'(prefix_add(64'(acc_start_re), 64'(s2_re), 1'b0));
    acc_im <= 40'(prefix_add(64'(acc_start_im), 64'(s2_im), 1'b0));
  end

  if (SECOND_ACC) begin : g_acc2
    logic acc2_clk;
    logic signed [39:0] acc2_start_re;
    logic signed [39:0] acc2_start_im;

    pimc_clock_gate u_gate_acc2 (
      .clk(clk),
      .en(s2_second),
      .test_en(scan_en),
      .gclk(acc2_clk)
    );

    assign acc2_start_re = s2_re_first ? '0 : acc2_re;
    assign acc2_start_im = s2_im_first ? '0 : acc2_im;

    always_ff @(posedge acc2_clk) begin
      acc2_re <= 40'(prefix_add(64'(acc2_start_re), 64'(s2_re), 1'b0));
      acc2_im <= 40'(prefix_add(64'(acc2_start_im), 64'(s2_im), 1'b0));
    end
  end else if (PI_ACC) begin : g_pi_acc
    logic acc2_clk;
    logic clear_q;
    logic signed [39:0] acc2_start_re;
    logic signed [39:0] acc2_start_im;
    logic signed [36:0] acc2_term_re;
    logic signed [36:0] acc2_term_im;

    // the clear lands a cycle after its request, when no pi op of the unit is left in the combine stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clear_q <= 1'b0;
      end else begin
        clear_q <= chain_clear || flush;
      end
    end

    pimc_clock_gate u_gate_acc2 (
      .clk(clk),
      .en(s2_second || clear_q),
      .test_en(scan_en),
      .gclk(acc2_clk)
    );

    assign acc2_start_re = clear_q ? '0 : s2_re_first ? s2_re_bias : acc2_re;
    assign acc2_start_im = clear_q ? '0 : s2_im_first ? s2_im_bias : acc2_im;
    assign acc2_term_re = clear_q ? '0 : s2_re;
    assign acc2_term_im = clear_q ? '0 : s2_im;

    always_ff @(posedge acc2_clk) begin
      acc2_re <= 40'(prefix_add(64'(acc2_start_re), 64'(acc2_term_re), 1'b0));
      acc2_im <= 40'(prefix_add(64'(acc2_start_im), 64'(acc2_term_im), 1'b0));
    end
  end else begin : g_no_acc2
    assign acc2_re = '0;
    assign acc2_im = '0;
  end

  pimc_clock_gate u_gate_s3 (
    .clk(clk),
    .en(s2_single),
    .test_en(scan_en),
    .gclk(s3_clk)
  );

  pimc_clock_gate u_gate_s3_im (
    .clk(clk),
    .en(s2_single),
    .test_en(scan_en),
    .gclk(s3_im_clk)
  );

  assign align_shift_re = s2_re_coef ? coef_shift : entry_shift;
  assign align_shift_im = s2_im_coef ? coef_shift : entry_shift;

  // the addend is read in this cycle, three cycles after issue; an inverted entry stays inverted through the
  // shift, so the subtraction needs only the carry in
  always_ff @(posedge s3_clk) begin
    s3_kind <= s2_kind;
    s3_tag <= s2_tag;
    s3_re_subtract <= s2_re_invert;
    s3_re_coef <= s2_re_coef;
    s3_re <= align(s2_re, align_shift_re, s2_re_invert);
    if (s2_re_coef) begin
      s3_addend_re <= addend_vector[17:0];
    end else begin
      s3_addend_re <= {{2{addend_word[15]}}, addend_word[15:0]};
    end
  end

  always_ff @(posedge s3_im_clk) begin
    s3_im_subtract <= s2_im_invert;
    s3_im_coef <= s2_im_coef;
    s3_diag <= s2_im_diag;
    s3_im <= align(s2_im, align_shift_im, s2_im_invert);
    if (s2_im_coef) begin
      s3_addend_im <= addend_vector[35:18];
    end else begin
      s3_addend_im <= {{2{addend_word[31]}}, addend_word[31:16]};
    end
  end

  // chain results
  logic [18:0] pi_re_round;
  logic [18:0] pi_im_round;
  logic [18:0] gain_re_round;
  logic [18:0] gain_im_round;

  assign chain_valid = chain_done;
  assign pi_re_round = round18(64'(PI_ACC ? acc2_re : acc_re), 14);
  assign pi_im_round = round18(64'(PI_ACC ? acc2_im : acc_im), 14);
  assign pi_value = {pi_im_round[17:0], pi_re_round[17:0]};
  assign pi_sat = pi_re_round[18] | pi_im_round[18];

  // gains leave straight from the combine register
  assign gain_valid = s2_valid && s2_is_gain;
  assign gain_tag = s2_tag;
  assign gain_re_round = round18(64'(s2_re), 17);
  assign gain_im_round = round18(64'(s2_im), 17);
  assign gain_value = {gain_im_round[17:0], gain_re_round[17:0]};

  // addend and saturation
  logic        s4_valid;
  logic [2:0]  s4_kind;
  logic [5:0]  s4_tag;
  logic signed [47:0] s4_re;
  logic signed [47:0] s4_im;
  logic        s4_clk;

  logic signed [49:0] base_re;
  logic signed [49:0] base_im;
  logic signed [49:0] sum_re;
  logic signed [49:0] sum_im;

  // a coefficient takes the half LSB of its rounding in the free bit 19
  assign base_re = {{12{s3_addend_re[17]}}, s3_addend_re, s3_re_coef, 19'd0};
  assign base_im = {{12{s3_addend_im[17]}}, s3_addend_im, s3_im_coef, 19'd0};
  assign sum_re = 50'(prefix_add(64'(base_re), 64'(s3_re), s3_re_subtract));
  assign sum_im = 50'(prefix_add(64'(base_im), 64'(s3_im), s3_im_subtract));

  pimc_clock_gate u_gate_s4 (
    .clk(clk),
    .en(s3_valid),
    .test_en(scan_en),
    .gclk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_kind <= s3_kind;
    s4_tag <= s3_tag;
    s4_re <= saturate48(sum_re);
    if (s3_diag) begin
      s4_im <= '0;
    end else begin
      s4_im <= saturate48(sum_im);
    end
  end

  // coefficient results
  logic [18:0] coef_re_round;
  logic [18:0] coef_im_round;

  assign coef_valid = s4_valid && s4_kind == KIND_COEF;
  assign coef_re_round = round18(64'(s4_re), 20);
  assign coef_im_round = round18(64'(s4_im), 20);
  assign coef_value = {coef_im_round[17:0], coef_re_round[17:0]};
  assign coef_sat = coef_re_round[18] | coef_im_round[18];

  // division by lambda in carry-save form
  logic        s4_entry;
  logic        s5_valid;
  logic        s5_diag;
  logic [5:0]  s5_tag;
  logic [97:0] s5_re;
  logic [97:0] s5_im;
  logic        s5_clk;

  assign s4_entry = s4_valid && (s4_kind == KIND_DIAG || s4_kind == KIND_ENTRY);

  pimc_clock_gate u_gate_s5 (
    .clk(clk),
    .en(s4_entry),
    .test_en(scan_en),
    .gclk(s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_diag <= s4_kind == KIND_DIAG;
    s5_tag <= s4_tag;
    if (divide) begin
      s5_re <= forget_rows(s4_re, divide_step);
      s5_im <= forget_rows(s4_im, divide_step);
    end else begin
      s5_re <= {49'(s4_re), 49'd0};
      s5_im <= {49'(s4_im), 49'd0};
    end
  end

  // full-precision entry value, or a held diagonal value
  logic        s6_valid;
  logic        s6_diag;
  logic [5:0]  s6_tag;
  logic signed [48:0] s6_re;
  logic signed [48:0] s6_im;
  logic        s6_clk;

  pimc_clock_gate u_gate_s6 (
    .clk(clk),
    .en(s5_valid || inject_valid),
    .test_en(scan_en),
    .gclk(s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    if (inject_valid) begin
      s6_diag <= 1'b0;
      s6_tag <= inject_tag;
      s6_re <= inject_value;
      s6_im <= '0;
    end else begin
      s6_diag <= s5_diag;
      s6_tag <= s5_tag;
      s6_re <= 49'(prefix_add(64'(s5_re[97:49]), 64'(s5_re[48:0]), 1'b0));
      s6_im <= 49'(prefix_add(64'(s5_im[97:49]), 64'(s5_im[48:0]), 1'b0));
    end
  end

  assign diag_valid = s6_valid && s6_diag;
  assign diag_tag = s6_tag;
  assign diag_value = s6_re;

  // write-back: the sequencer's shift of -14..33 comes as 0..47, already offset by 14, on the value scaled by 2^14
  logic [16:0] write_re_round;
  logic [16:0] write_im_round;

  assign write_re_round = round16(63'(s6_re) <<< 14, write_shift);
  assign write_im_round = round16(63'(s6_im) <<< 14, write_shift);
  assign write_valid = s6_valid && !s6_diag;
  assign write_addr = s6_tag;
  assign write_data = {write_im_round[15:0], write_re_round[15:0]};
  assign write_sat = write_re_round[16] | write_im_round[16];

  // valid and chain tracking, a flush keeps the filter ops; the vector writes are decoded a cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      chain_done <= 1'b0;
      chain_kind <= KIND_FILTER;
      chain_tag <= '0;
      pi_select <= '0;
      gain_select <= '0;
      coef_select <= '0;
    end else begin
      s0_valid <= issue_valid && !(flush && issue_kind != KIND_FILTER) && !squashed(issue_kind, issue_tag);
      s1_valid <= s0_valid && !(flush && s0_kind != KIND_FILTER) && !squashed(s0_kind, s0_tag);
      s2_valid <= s1_valid && !(flush && s1_kind != KIND_FILTER) && !squashed(s1_kind, s1_tag);
      s3_valid <= s2_single && !flush;
      s4_valid <= s3_valid && !flush;
      s5_valid <= s4_entry && !flush;
      s6_valid <= (s5_valid || inject_valid) && !flush;
      chain_done <= (s2_chain || s2_pi_second) && s2_last && s2_kind != KIND_FILTER && !flush;
      if ((s2_chain || s2_pi_second) && s2_last) begin
        chain_kind <= s2_kind;
        chain_tag <= s2_tag;
      end
      for (int i = 0; i < N; i++) begin
        pi_select[i] <= (s2_chain || s2_pi_second) && s2_last && s2_kind == KIND_PI && s2_tag == 6'(i) && !flush;
        gain_select[i] <= s1_valid && s1_kind == KIND_GAIN && s1_tag == 6'(i) && !flush;
        coef_select[i] <= s3_valid && s3_kind == KIND_COEF && s3_tag == 6'(i) && !flush;
      end
    end
  end

  one_scale_source : assert property (@(posedge clk) disable iff (!rst_n) !(inject_valid && s5_valid));

endmodule
