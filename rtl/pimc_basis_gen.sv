module pimc_basis_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,

  input  logic        start,
  input  logic [31:0] x0,
  input  logic [31:0] x1,

  input  logic [23:0] freq3,
  input  logic [23:0] freq5,
  input  logic [3:0]  shift3,
  input  logic [3:0]  shift5,

  output logic [31:0] b3,
  output logic [31:0] b5,
  output logic        sat,
  output logic        done3,
  output logic        done5
);

  // round half to even, then saturate to width bits; bit 18 of the result flags saturation.
  // The range test looks at the quotient alone, so that it runs beside the increment
  function automatic logic [18:0] round_sat(input logic signed [51:0] value, input int shift, input int width);
    logic signed [51:0] quotient;
    logic               half;
    logic               sticky;
    logic               increment;
    logic               above;
    logic               at_top;
    logic               below;
    logic               under_bottom;
    logic [17:0]        rounded;
    logic [17:0]        top;
    quotient = value >>> shift;
    half = 1'b0;
    sticky = 1'b0;
    if (shift > 0) begin
      half = value[shift - 1];
      for (int i = 0; i < shift - 1; i++) begin
        sticky = sticky | value[i];
      end
    end
    increment = half & (sticky | quotient[0]);
    above = 1'b0;
    below = 1'b0;
    for (int i = width - 1; i < 51; i++) begin
      above = above | quotient[i];
      below = below | ~quotient[i];
    end
    above = above & ~quotient[51];
    below = below & quotient[51];
    at_top = ~quotient[51] & ~above;
    for (int i = 0; i < width - 1; i++) begin
      at_top = at_top & quotient[i];
    end
    under_bottom = quotient[51] & ~quotient[width - 1];
    for (int i = 0; i < 51; i++) begin
      if (i != width - 1) begin
        under_bottom = under_bottom & quotient[i];
      end
    end
    for (int i = 0; i < 18; i++) begin
      rounded[i] = quotient[i] ^ (increment & (&(quotient[17:0] | ~((18'd1 << i) - 18'd1))));
    end
    top = 18'((18'd1 << (width - 1)) - 18'd1);
    if (above | (at_top & increment)) begin
      return {1'b1, top};
    end
    if (below & ~(under_bottom & increment)) begin
      return {1'b1, ~top};
    end
    return {1'b0, rounded};
  endfunction

  // basis rounding at the decoded position; the quotient fits in 16 bits when every
  // bit from its own bit 15 up to the sign agrees with the sign
  function automatic logic [18:0] round_basis(input logic signed [37:0] value, input logic [15:0] position,
                                              input logic [14:0] sticky_bits, input logic [36:16] fit_bits,
                                              input logic [36:16] ones_bits);
    logic [15:0] quotient;
    logic        half;
    logic        sticky;
    logic        increment;
    logic        fits;
    logic        upper_ones;
    logic        low_ones;
    logic        high;
    logic        low;
    logic [15:0] rounded;
    quotient = 16'd0;
    half = 1'b0;
    for (int j = 0; j < 16; j++) begin
      half = half | (position[j] & value[j]);
      for (int i = 0; i < 16; i++) begin
        quotient[i] = quotient[i] | (position[j] & value[i + j + 1]);
      end
    end
    sticky = |(value[14:0] & sticky_bits);
    increment = half & (sticky | quotient[0]);
    fits = ~|((value[36:16] ^ {21{value[37]}}) & fit_bits);
    upper_ones = &(value[36:16] | ~ones_bits);
    low_ones = &quotient[14:0];
    high = (~fits & ~value[37]) | (fits & ~quotient[15] & low_ones & increment);
    low = ~fits & value[37] & ~(upper_ones & ~quotient[15] & low_ones & increment);
    for (int i = 0; i < 16; i++) begin
      rounded[i] = quotient[i] ^ (increment & (&(quotient | ~((16'd1 << i) - 16'd1))));
    end
    if (high) begin
      return {1'b1, 18'h07FFF};
    end
    if (low) begin
      return {1'b1, 18'h38000};
    end
    return {1'b0, 2'b00, rounded};
  endfunction

  // round(32767 sin((pi/2)(i + 0.5)/128)), half away from zero
  function automatic logic [14:0] quarter_wave(input logic [6:0] index);
    logic [14:0] value;
    case (index)
      7'd0: value = 15'd201;
      7'd1: value = 15'd603;
      7'd2: value = 15'd1005;
      7'd3: value = 15'd1407;
      7'd4: value = 15'd1809;
      7'd5: value = 15'd2210;
      7'd6: value = 15'd2611;
      7'd7: value = 15'd3012;
      7'd8: value = 15'd3412;
      7'd9: value = 15'd3811;
      7'd10: value = 15'd4210;
      7'd11: value = 15'd4609;
      7'd12: value = 15'd5007;
      7'd13: value = 15'd5404;
      7'd14: value = 15'd5800;
      7'd15: value = 15'd6195;
      7'd16: value = 15'd6590;
      7'd17: value = 15'd6983;
      7'd18: value = 15'd7375;
      7'd19: value = 15'd7767;
      7'd20: value = 15'd8157;
      7'd21: value = 15'd8545;
      7'd22: value = 15'd8933;
      7'd23: value = 15'd9319;
      7'd24: value = 15'd9704;
      7'd25: value = 15'd10087;
      7'd26: value = 15'd10469;
      7'd27: value = 15'd10849;
      7'd28: value = 15'd11228;
      7'd29: value = 15'd11605;
      7'd30: value = 15'd11980;
      7'd31: value = 15'd12353;
      7'd32: value = 15'd12725;
      7'd33: value = 15'd13094;
      7'd34: value = 15'd13462;
      7'd35: value = 15'd13828;
      7'd36: value = 15'd14191;
      7'd37: value = 15'd14553;
      7'd38: value = 15'd14912;
      7'd39: value = 15'd15269;
      7'd40: value = 15'd15623;
      7'd41: value = 15'd15976;
      7'd42: value = 15'd16325;
      7'd43: value = 15'd16673;
      7'd44: value = 15'd17018;
      7'd45: value = 15'd17360;
      7'd46: value = 15'd17700;
      7'd47: value = 15'd18037;
      7'd48: value = 15'd18371;
      7'd49: value = 15'd18703;
      7'd50: value = 15'd19032;
      7'd51: value = 15'd19357;
      7'd52: value = 15'd19680;
      7'd53: value = 15'd20000;
      7'd54: value = 15'd20317;
      7'd55: value = 15'd20631;
      7'd56: value = 15'd20942;
      7'd57: value = 15'd21250;
      7'd58: value = 15'd21554;
      7'd59: value = 15'd21856;
      7'd60: value = 15'd22154;
      7'd61: value = 15'd22448;
      7'd62: value = 15'd22739;
      7'd63: value = 15'd23027;
      7'd64: value = 15'd23311;
      7'd65: value = 15'd23592;
      7'd66: value = 15'd23870;
      7'd67: value = 15'd24143;
      7'd68: value = 15'd24413;
      7'd69: value = 15'd24680;
      7'd70: value = 15'd24942;
      7'd71: value = 15'd25201;
      7'd72: value = 15'd25456;
      7'd73: value = 15'd25708;
      7'd74: value = 15'd25955;
      7'd75: value = 15'd26198;
      7'd76: value = 15'd26438;
      7'd77: value = 15'd26674;
      7'd78: value = 15'd26905;
      7'd79: value = 15'd27133;
      7'd80: value = 15'd27356;
      7'd81: value = 15'd27575;
      7'd82: value = 15'd27790;
      7'd83: value = 15'd28001;
      7'd84: value = 15'd28208;
      7'd85: value = 15'd28411;
      7'd86: value = 15'd28609;
      7'd87: value = 15'd28803;
      7'd88: value = 15'd28992;
      7'd89: value = 15'd29177;
      7'd90: value = 15'd29358;
      7'd91: value = 15'd29534;
      7'd92: value = 15'd29706;
      7'd93: value = 15'd29874;
      7'd94: value = 15'd30037;
      7'd95: value = 15'd30195;
      7'd96: value = 15'd30349;
      7'd97: value = 15'd30498;
      7'd98: value = 15'd30643;
      7'd99: value = 15'd30783;
      7'd100: value = 15'd30919;
      7'd101: value = 15'd31050;
      7'd102: value = 15'd31176;
      7'd103: value = 15'd31297;
      7'd104: value = 15'd31414;
      7'd105: value = 15'd31526;
      7'd106: value = 15'd31633;
      7'd107: value = 15'd31736;
      7'd108: value = 15'd31833;
      7'd109: value = 15'd31926;
      7'd110: value = 15'd32014;
      7'd111: value = 15'd32098;
      7'd112: value = 15'd32176;
      7'd113: value = 15'd32250;
      7'd114: value = 15'd32318;
      7'd115: value = 15'd32382;
      7'd116: value = 15'd32441;
      7'd117: value = 15'd32495;
      7'd118: value = 15'd32545;
      7'd119: value = 15'd32589;
      7'd120: value = 15'd32628;
      7'd121: value = 15'd32663;
      7'd122: value = 15'd32692;
      7'd123: value = 15'd32717;
      7'd124: value = 15'd32737;
      7'd125: value = 15'd32752;
      7'd126: value = 15'd32761;
      7'd127: value = 15'd32766;
      default: value = 15'd0;
    endcase
    return value;
  endfunction

  // carry-save reduction of the first count rows to two, three rows at a time
  function automatic logic [75:0] reduce(input logic [37:0] rows_in [36], input int count_in);
    logic [37:0] rows [36];
    logic [37:0] next [36];
    int          count;
    int          kept;
    rows = rows_in;
    next = rows_in;
    count = count_in;
    for (int level = 0; level < 8; level++) begin
      if (count > 2) begin
        kept = 0;
        for (int g = 0; g < 12; g++) begin
          if (3 * g + 2 < count) begin
            next[kept] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
            next[kept + 1] = ((rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g] & rows[3 * g + 2]) | (rows[3 * g + 1] & rows[3 * g + 2])) << 1;
            kept = kept + 2;
          end
        end
        for (int r = 0; r < 36; r++) begin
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

  // signed 18 x 18 products as partial product rows whose sum modulo 2^38 is the product
  function automatic logic [18*38-1:0] partial_rows(input logic signed [17:0] multiplicand, input logic signed [17:0] multiplier);
    logic [37:0] rows [18];
    for (int i = 0; i < 17; i++) begin
      rows[i] = multiplier[i] ? 38'(multiplicand) << i : 38'd0;
    end
    rows[17] = multiplier[17] ? ~(38'(multiplicand) << 17) : 38'd0;
    rows[1][0] = multiplier[17];
    for (int i = 0; i < 18; i++) begin
      partial_rows[38 * i +: 38] = rows[i];
    end
  endfunction

  function automatic logic [75:0] product_rows(input logic signed [17:0] multiplicand, input logic signed [17:0] multiplier);
    logic [37:0]      rows [36];
    logic [18*38-1:0] single;
    single = partial_rows(multiplicand, multiplier);
    for (int i = 0; i < 36; i++) begin
      rows[i] = 38'd0;
    end
    for (int i = 0; i < 18; i++) begin
      rows[i] = single[38 * i +: 38];
    end
    return reduce(rows, 18);
  endfunction

  // sum of two products in one tree
  function automatic logic [75:0] pair_rows(input logic signed [17:0] first_a, input logic signed [17:0] first_b,
                                            input logic signed [17:0] second_a, input logic signed [17:0] second_b);
    logic [37:0]      rows [36];
    logic [18*38-1:0] first;
    logic [18*38-1:0] second;
    first = partial_rows(first_a, first_b);
    second = partial_rows(second_a, second_b);
    for (int i = 0; i < 18; i++) begin
      rows[i] = first[38 * i +: 38];
      rows[18 + i] = second[38 * i +: 38];
    end
    return reduce(rows, 36);
  endfunction

  // Kogge-Stone carries, because the mapped default adder is slow behind a carry-save tree
  function automatic logic [37:0] prefix_add(input logic [37:0] first, input logic [37:0] second);
    logic [37:0] generate_bits;
    logic [37:0] propagate_bits;
    logic [37:0] half_sum;
    half_sum = first ^ second;
    generate_bits = first & second;
    propagate_bits = half_sum;
    for (int distance = 1; distance < 38; distance = distance * 2) begin
      for (int i = 37; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    end
    return half_sum ^ {generate_bits[36:0], 1'b0};
  endfunction

  function automatic logic [37:0] add_rows(input logic [37:0] first, input logic [37:0] second, input logic [37:0] third,
                                           input logic [37:0] fourth, input logic [37:0] fifth);
    logic [37:0] rows [36];
    logic [75:0] pair;
    for (int r = 0; r < 36; r++) begin
      rows[r] = 38'd0;
    end
    rows[0] = first;
    rows[1] = second;
    rows[2] = third;
    rows[3] = fourth;
    rows[4] = fifth;
    pair = reduce(rows, 5);
    return prefix_add(pair[37:0], pair[75:38]);
  endfunction

  // schedule position: step[i] is set in cycle k(i - 1), with k0 the first multiplier cycle
  logic [15:0] step;

  assign step[0] = start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step[15:1] <= 15'd0;
    end else if (restart) begin
      step[15:1] <= 15'd0;
    end else begin
      step[15:1] <= step[14:0];
    end
  end

  logic signed [17:0] a0;
  logic signed [17:0] q0;
  logic signed [17:0] a1;
  logic signed [17:0] q1;

  assign a0 = 18'(signed'(x0[15:0]));
  assign q0 = 18'(signed'(x0[31:16]));
  assign a1 = 18'(signed'(x1[15:0]));
  assign q1 = 18'(signed'(x1[31:16]));

  // shared quarter-wave table, indexed in k0 for b3 and k3 for b5, and read one cycle later
  logic [6:0]         index3;
  logic [6:0]         index5;
  logic [6:0]         table_index;
  logic [14:0]        table_low;
  logic [14:0]        table_high;
  logic               table_clk;
  logic signed [15:0] sine3;
  logic signed [15:0] cosine3;
  logic signed [15:0] sine5;
  logic signed [15:0] cosine5;
  logic signed [15:0] sine3_negated;
  logic signed [15:0] sine5_negated;

  pimc_clock_gate u_table_gate (
    .clk(clk),
    .en(step[1] | step[2] | step[4] | step[5]),
    .test_en(scan_en),
    .gclk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (step[1] | step[4]) begin
      table_index <= step[1] ? index3 : index5;
    end
    if (step[2] | step[5]) begin
      table_low <= quarter_wave(table_index);
      table_high <= quarter_wave(~table_index);
    end
  end

  // each rotator steps its phase in the cycle after its table read
  pimc_rotator u_rotator3 (
    .clk(clk),
    .scan_en(scan_en),
    .restart(restart),
    .freq(freq3),
    .lookup(step[3]),
    .index(index3),
    .table_low(table_low),
    .table_high(table_high),
    .sine(sine3),
    .sine_negated(sine3_negated),
    .cosine(cosine3)
  );

  pimc_rotator u_rotator5 (
    .clk(clk),
    .scan_en(scan_en),
    .restart(restart),
    .freq(freq5),
    .lookup(step[6]),
    .index(index5),
    .table_low(table_low),
    .table_high(table_high),
    .sine(sine5),
    .sine_negated(sine5_negated),
    .cosine(cosine5)
  );

  // rounded values
  logic [18:0]        square_re_next;
  logic [18:0]        square_im_next;
  logic [18:0]        narrow_next;
  logic signed [17:0] square_re;
  logic signed [17:0] power;
  logic signed [17:0] fifth_re;
  logic signed [17:0] fifth_im;
  logic signed [17:0] square_re_now;
  logic signed [17:0] square_im_now;
  logic signed [17:0] narrow_now;

  assign square_re_now = square_re_next[17:0];
  assign square_im_now = square_im_next[17:0];
  assign narrow_now = narrow_next[17:0];

  // operand selection, one cycle ahead of each issue; every multiplier
  // is used at most once in each residue of the cycle number modulo 8.
  // The subtracted products take a negated operand, so that every sum only adds
  logic signed [17:0] m0_a_next;
  logic signed [17:0] m0_b_next;
  logic signed [17:0] m1_a_next;
  logic signed [17:0] m1_b_next;
  logic signed [17:0] m2_a_next;
  logic signed [17:0] m2_b_next;
  logic               m0_load;
  logic               m1_load;
  logic               m2_load;

  always_comb begin
    m0_a_next = a0;
    m0_b_next = a0;
    m1_a_next = q0;
    m1_b_next = q0;
    m2_a_next = a0;
    m2_b_next = q0;
    m0_load = step[0] | step[1] | step[3] | step[4] | step[6] | step[7];
    m1_load = step[0] | step[1] | step[3] | step[6] | step[7] | step[10] | step[12];
    m2_load = step[0] | step[3] | step[6] | step[7] | step[10] | step[12];
    if (step[1]) begin
      m0_a_next = a1;
      m0_b_next = a1;
      m1_a_next = q1;
      m1_b_next = q1;
    end
    if (step[3]) begin
      m0_a_next = square_re_now;
      m0_b_next = a1;
      m1_a_next = square_im_now;
      m1_b_next = q1;
      m2_a_next = square_im_now;
      m2_b_next = a1;
    end
    if (step[4]) begin
      m0_a_next = square_re;
      m0_b_next = -q1;
    end
    if (step[6] | step[7]) begin
      m0_a_next = narrow_now;
      m0_b_next = power;
      m1_a_next = narrow_now;
      m1_b_next = 18'(step[6] ? cosine3 : sine3_negated);
      m2_a_next = narrow_now;
      m2_b_next = 18'(step[6] ? sine3 : cosine3);
    end
    if (step[10]) begin
      m1_a_next = fifth_re;
      m1_b_next = 18'(cosine5);
      m2_a_next = fifth_re;
      m2_b_next = 18'(sine5);
    end
    if (step[12]) begin
      m1_a_next = fifth_im;
      m1_b_next = 18'(sine5_negated);
      m2_a_next = fifth_im;
      m2_b_next = 18'(cosine5);
    end
  end

  logic signed [17:0] m0_a;
  logic signed [17:0] m0_b;
  logic signed [17:0] m1_a;
  logic signed [17:0] m1_b;
  logic signed [17:0] m2_a;
  logic signed [17:0] m2_b;
  logic               m0_issue;
  logic               m1_issue;
  logic               m2_issue;
  logic               m0_clk;
  logic               m1_clk;
  logic               m2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m0_issue <= 1'b0;
      m1_issue <= 1'b0;
      m2_issue <= 1'b0;
    end else begin
      m0_issue <= m0_load & ~restart;
      m1_issue <= m1_load & ~restart;
      m2_issue <= m2_load & ~restart;
    end
  end

  pimc_clock_gate u_m0_gate (
    .clk(clk),
    .en(m0_load),
    .test_en(scan_en),
    .gclk(m0_clk)
  );

  pimc_clock_gate u_m1_gate (
    .clk(clk),
    .en(m1_load),
    .test_en(scan_en),
    .gclk(m1_clk)
  );

  pimc_clock_gate u_m2_gate (
    .clk(clk),
    .en(m2_load),
    .test_en(scan_en),
    .gclk(m2_clk)
  );

  always_ff @(posedge m0_clk) begin
    m0_a <= m0_a_next;
    m0_b <= m0_b_next;
  end

  always_ff @(posedge m1_clk) begin
    m1_a <= m1_a_next;
    m1_b <= m1_b_next;
  end

  always_ff @(posedge m2_clk) begin
    m2_a <= m2_a_next;
    m2_b <= m2_b_next;
  end

  // each product is kept in carry-save form, and the sum stage adds the rows
  logic [37:0] p0_sum;
  logic [37:0] p0_carry;
  logic [37:0] p1_sum;
  logic [37:0] p1_carry;
  logic [37:0] p2_sum;
  logic [37:0] p2_carry;
  logic        p0_clk;
  logic        p1_clk;
  logic        p2_clk;

  pimc_clock_gate u_p0_gate (
    .clk(clk),
    .en(m0_issue),
    .test_en(scan_en),
    .gclk(p0_clk)
  );

  pimc_clock_gate u_p1_gate (
    .clk(clk),
    .en(m1_issue),
    .test_en(scan_en),
    .gclk(p1_clk)
  );

  pimc_clock_gate u_p2_gate (
    .clk(clk),
    .en(m2_issue),
    .test_en(scan_en),
    .gclk(p2_clk)
  );

  // the products issued in k1 and k3 reach the sum stage only as a1^2 + q1^2 and
  // the unrounded t3_re, so the first multiplier adds the second one's rows into its tree
  logic               pair_issue;
  logic signed [17:0] pair_a;

  always_ff @(posedge clk) begin
    pair_issue <= step[1] | step[3];
  end

  assign pair_a = pair_issue ? m1_a : 18'sd0;

  always_ff @(posedge p0_clk) begin
    {p0_carry, p0_sum} <= pair_rows(m0_a, m0_b, pair_a, m1_b);
  end

  always_ff @(posedge p1_clk) begin
    {p1_carry, p1_sum} <= product_rows(m1_a, m1_b);
  end

  always_ff @(posedge p2_clk) begin
    {p2_carry, p2_sum} <= product_rows(m2_a, m2_b);
  end

  // sum stage
  logic signed [37:0] sum_square_re;
  logic signed [37:0] sum_square_im;
  logic signed [37:0] addend;
  logic signed [37:0] narrow_sum;
  logic signed [37:0] part_re;
  logic signed [37:0] part_im;
  logic signed [37:0] rotated_re;
  logic signed [37:0] rotated_im;
  logic               sum_clk;

  pimc_clock_gate u_sum_gate (
    .clk(clk),
    .en(step[2] | step[3] | step[4] | step[5] | step[6] | step[7] | step[8] | step[9] | step[12] | step[14]),
    .test_en(scan_en),
    .gclk(sum_clk)
  );

  // the addend holds a0^2 + q0^2 for k2, sq_im * a1 for k5 and zero for the
  // other narrow sums; part holds the first half of each rotation

  always_ff @(posedge sum_clk) begin
    if (step[2]) begin
      sum_square_re <= add_rows(p0_sum, p0_carry, ~p1_sum, ~p1_carry, 38'd2);
      sum_square_im <= add_rows(p2_sum, p2_carry, 38'd0, 38'd0, 38'd0);
      addend <= add_rows(p0_sum, p0_carry, p1_sum, p1_carry, 38'd0);
    end
    if (step[4] | step[7]) begin
      addend <= 38'd0;
    end
    if (step[5]) begin
      addend <= add_rows(p2_sum, p2_carry, 38'd0, 38'd0, 38'd0);
    end
    if (step[3] | step[5] | step[6] | step[8] | step[9]) begin
      narrow_sum <= add_rows(addend, p0_sum, p0_carry, 38'd0, 38'd0);
    end
    if (step[8] | step[12]) begin
      part_re <= add_rows(p1_sum, p1_carry, 38'd0, 38'd0, 38'd0);
      part_im <= add_rows(p2_sum, p2_carry, 38'd0, 38'd0, 38'd0);
    end
    if (step[9] | step[14]) begin
      rotated_re <= add_rows(part_re, p1_sum, p1_carry, 38'd0, 38'd0);
      rotated_im <= add_rows(part_im, p2_sum, p2_carry, 38'd0, 38'd0);
    end
  end

  // rounding stage, where every shared register is read in its own residue modulo 8
  logic [18:0]        basis_re_next;
  logic [18:0]        basis_im_next;

  assign square_re_next = round_sat(52'(sum_square_re), 14, 18);
  assign square_im_next = round_sat(52'(sum_square_im), 13, 18);
  assign narrow_next = round_sat(52'(narrow_sum), 15, 18);

  // R(r * 2^s, 16, 16) is r rounded at bit 16 - s. The shift is decoded a cycle
  // ahead into a one-hot position and masks, so that the rounding needs no shifter
  logic [3:0]  shift_next;
  logic [15:0] round_position;
  logic [14:0] sticky_mask;
  logic [36:16] fit_mask;
  logic [36:16] ones_mask;

  assign shift_next = step[14] ? shift5 : shift3;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      round_position[j] <= j == 15 - int'(shift_next);
    end
    for (int j = 0; j < 15; j++) begin
      sticky_mask[j] <= j + int'(shift_next) < 15;
    end
  end

  // j + s >= 31 and j + s >= 32 are complements of the sticky mask 16 and 17 places down, so neither mask takes
  // registers of its own (synthesis would merge them into the sticky mask's)
  always_comb begin
    for (int j = 16; j < 37; j++) begin
      fit_mask[j] = (j >= 31) | ~sticky_mask[j < 31 ? j - 16 : 0];
      ones_mask[j] = (j >= 32) | (j >= 17 && j < 32 && !sticky_mask[j >= 17 && j < 32 ? j - 17 : 0]);
    end
  end

  assign basis_re_next = round_basis(rotated_re, round_position, sticky_mask, fit_mask, ones_mask);
  assign basis_im_next = round_basis(rotated_im, round_position, sticky_mask, fit_mask, ones_mask);

  logic round_clk;
  logic sat_early;
  logic sat_late;

  pimc_clock_gate u_round_gate (
    .clk(clk),
    .en(step[3] | step[4] | step[6] | step[7] | step[9] | step[10] | step[15]),
    .test_en(scan_en),
    .gclk(round_clk)
  );

  // two flags, since the next sample starts before this one ends
  always_ff @(posedge round_clk) begin
    if (step[3]) begin
      square_re <= square_re_now;
      sat_early <= square_re_next[18] | square_im_next[18];
    end
    if (step[4]) begin
      power <= narrow_now;
      sat_early <= sat_early | narrow_next[18];
    end
    if (step[6] | step[7]) begin
      sat_early <= sat_early | narrow_next[18];
    end
    if (step[9]) begin
      fifth_re <= narrow_now;
      sat_early <= sat_early | narrow_next[18];
    end
    if (step[10]) begin
      fifth_im <= narrow_now;
      sat_late <= sat_early | narrow_next[18] | basis_re_next[18] | basis_im_next[18];
    end
    if (step[15]) begin
      sat <= sat_late | basis_re_next[18] | basis_im_next[18];
    end
  end

  logic result3_clk;
  logic result5_clk;

  pimc_clock_gate u_result3_gate (
    .clk(clk),
    .en(step[10]),
    .test_en(scan_en),
    .gclk(result3_clk)
  );

  pimc_clock_gate u_result5_gate (
    .clk(clk),
    .en(step[15]),
    .test_en(scan_en),
    .gclk(result5_clk)
  );

  always_ff @(posedge result3_clk) begin
    b3 <= {basis_im_next[15:0], basis_re_next[15:0]};
  end

  always_ff @(posedge result5_clk) begin
    b5 <= {basis_im_next[15:0], basis_re_next[15:0]};
  end

  assign done3 = step[10];
  assign done5 = step[15];

endmodule
