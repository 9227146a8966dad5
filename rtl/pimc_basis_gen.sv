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
  output logic        done
);

  // round half to even, then saturate to width bits; bit 18 of the result flags saturation
  function automatic logic [18:0] round_sat(input logic signed [51:0] value, input int shift, input int width);
    logic signed [51:0] quotient;
    logic signed [51:0] top;
    logic               half;
    logic               sticky;
    quotient = value >>> shift;
    half = 1'b0;
    sticky = 1'b0;
    if (shift > 0) begin
      half = value[shift - 1];
      for (int i = 0; i < shift - 1; i++) begin
        sticky = sticky | value[i];
      end
    end
    if (half & (sticky | quotient[0])) begin
      quotient = quotient + 52'sd1;
    end
    top = (52'sd1 <<< (width - 1)) - 52'sd1;
    if (quotient > top) begin
      return {1'b1, top[17:0]};
    end
    if (quotient < -top - 52'sd1) begin
      return {1'b1, 18'(-top - 52'sd1)};
    end
    return {1'b0, quotient[17:0]};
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

  // schedule position, one bit a cycle from the first cycle that x0 and x1 are valid
  logic [8:0] step;

  assign step[0] = start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step[8:1] <= 8'd0;
    end else if (restart) begin
      step[8:1] <= 8'd0;
    end else begin
      step[8:1] <= step[7:0];
    end
  end

  // b5 and the flag are valid from the next cycle
  assign done = step[8];

  logic signed [17:0] a0;
  logic signed [17:0] q0;
  logic signed [17:0] a1;
  logic signed [17:0] q1;

  assign a0 = 18'(signed'(x0[15:0]));
  assign q0 = 18'(signed'(x0[31:16]));
  assign a1 = 18'(signed'(x1[15:0]));
  assign q1 = 18'(signed'(x1[31:16]));

  // rotators and their shared table
  logic [6:0]         index3;
  logic [6:0]         index5;
  logic [6:0]         table_index;
  logic [14:0]        table_low;
  logic [14:0]        table_high;
  logic signed [15:0] sine3;
  logic signed [15:0] cosine3;
  logic signed [15:0] sine5;
  logic signed [15:0] cosine5;

  assign table_index = step[2] ? index3 : index5;
  assign table_low = quarter_wave(table_index);
  assign table_high = quarter_wave(~table_index);

  pimc_rotator u_rotator3 (
    .clk(clk),
    .scan_en(scan_en),
    .restart(restart),
    .freq(freq3),
    .lookup(step[2]),
    .index(index3),
    .table_low(table_low),
    .table_high(table_high),
    .sine(sine3),
    .cosine(cosine3)
  );

  pimc_rotator u_rotator5 (
    .clk(clk),
    .scan_en(scan_en),
    .restart(restart),
    .freq(freq5),
    .lookup(step[3]),
    .index(index5),
    .table_low(table_low),
    .table_high(table_high),
    .sine(sine5),
    .cosine(cosine5)
  );

  // intermediate values
  logic signed [17:0] square_re;
  logic signed [17:0] square_im;
  logic signed [32:0] power_part;
  logic signed [17:0] power;
  logic signed [17:0] third_re;
  logic signed [17:0] third_im;
  logic signed [17:0] fifth_re;
  logic signed [17:0] fifth_im;
  logic signed [35:0] partial_re;
  logic signed [35:0] partial_im;

  // multiplier operands
  logic signed [17:0] m0_a;
  logic signed [17:0] m0_b;
  logic signed [17:0] m1_a;
  logic signed [17:0] m1_b;
  logic signed [17:0] m2_a;
  logic signed [17:0] m2_b;
  logic               m0_en;
  logic               m1_en;
  logic               m2_en;

  always_comb begin
    m0_a = a0;
    m0_b = a0;
    m1_a = q0;
    m1_b = q0;
    m2_a = a0;
    m2_b = q0;
    m0_en = step[0];
    m1_en = step[0];
    m2_en = step[0];
    if (step[1]) begin
      m0_a = a1;
      m0_b = a1;
      m1_a = q1;
      m1_b = q1;
      m0_en = 1'b1;
      m1_en = 1'b1;
    end
    if (step[2]) begin
      m0_a = square_re;
      m0_b = a1;
      m1_a = square_im;
      m1_b = q1;
      m2_a = square_im;
      m2_b = a1;
      m0_en = 1'b1;
      m1_en = 1'b1;
      m2_en = 1'b1;
    end
    if (step[3]) begin
      m0_a = square_re;
      m0_b = q1;
      m0_en = 1'b1;
    end
    if (step[4]) begin
      m0_a = third_re;
      m0_b = power;
      m1_a = third_re;
      m1_b = 18'(cosine3);
      m2_a = third_re;
      m2_b = 18'(sine3);
      m0_en = 1'b1;
      m1_en = 1'b1;
      m2_en = 1'b1;
    end
    if (step[5]) begin
      m0_a = third_im;
      m0_b = power;
      m1_a = third_im;
      m1_b = 18'(sine3);
      m2_a = third_im;
      m2_b = 18'(cosine3);
      m0_en = 1'b1;
      m1_en = 1'b1;
      m2_en = 1'b1;
    end
    if (step[6]) begin
      m0_a = fifth_re;
      m0_b = 18'(cosine5);
      m1_a = fifth_re;
      m1_b = 18'(sine5);
      m0_en = 1'b1;
      m1_en = 1'b1;
    end
    if (step[7]) begin
      m0_a = fifth_im;
      m0_b = 18'(sine5);
      m1_a = fifth_im;
      m1_b = 18'(cosine5);
      m0_en = 1'b1;
      m1_en = 1'b1;
    end
  end

  // three shared multipliers
  logic signed [35:0] p0;
  logic signed [35:0] p1;
  logic signed [35:0] p2;
  logic               p0_clk;
  logic               p1_clk;
  logic               p2_clk;

  pimc_clock_gate u_p0_gate (
    .clk(clk),
    .en(m0_en),
    .test_en(scan_en),
    .gclk(p0_clk)
  );

  pimc_clock_gate u_p1_gate (
    .clk(clk),
    .en(m1_en),
    .test_en(scan_en),
    .gclk(p1_clk)
  );

  pimc_clock_gate u_p2_gate (
    .clk(clk),
    .en(m2_en),
    .test_en(scan_en),
    .gclk(p2_clk)
  );

  always_ff @(posedge p0_clk) begin
    p0 <= m0_a * m0_b;
  end

  always_ff @(posedge p1_clk) begin
    p1 <= m1_a * m1_b;
  end

  always_ff @(posedge p2_clk) begin
    p2 <= m2_a * m2_b;
  end

  // rounding points
  logic [18:0]        square_re_next;
  logic [18:0]        square_im_next;
  logic [18:0]        power_next;
  logic [18:0]        third_re_next;
  logic [18:0]        third_im_next;
  logic [18:0]        fifth_re_next;
  logic [18:0]        fifth_im_next;
  logic               rotate5;
  logic signed [35:0] rotated_re;
  logic signed [35:0] rotated_im;
  logic [3:0]         shift;
  logic signed [51:0] scaled_re;
  logic signed [51:0] scaled_im;
  logic [18:0]        basis_re_next;
  logic [18:0]        basis_im_next;

  assign square_re_next = round_sat(52'(p0 - p1), 14, 18);
  assign square_im_next = round_sat(52'(p2), 13, 18);
  assign power_next = round_sat(52'(power_part) + 52'(p0) + 52'(p1), 15, 18);
  assign third_re_next = round_sat(52'(p0) + 52'(p1), 15, 18);
  assign third_im_next = round_sat(52'(p2) - 52'(p0), 15, 18);
  assign fifth_re_next = round_sat(52'(p0), 15, 18);
  assign fifth_im_next = round_sat(52'(p0), 15, 18);

  // the rotated product is shifted up by the basis shift, then rounded at a fixed point
  assign rotate5 = step[8];
  assign rotated_re = partial_re - (rotate5 ? p0 : p1);
  assign rotated_im = partial_im + (rotate5 ? p1 : p2);
  assign shift = rotate5 ? shift5 : shift3;
  assign scaled_re = 52'(rotated_re) <<< shift;
  assign scaled_im = 52'(rotated_im) <<< shift;
  assign basis_re_next = round_sat(scaled_re, 16, 16);
  assign basis_im_next = round_sat(scaled_im, 16, 16);

  logic stage_clk;
  logic result3_clk;
  logic result5_clk;

  pimc_clock_gate u_stage_gate (
    .clk(clk),
    .en(|step[8:1]),
    .test_en(scan_en),
    .gclk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (step[1]) begin
      square_re <= square_re_next[17:0];
      square_im <= square_im_next[17:0];
      power_part <= 33'(p0) + 33'(p1);
      sat <= square_re_next[18] | square_im_next[18];
    end
    if (step[2]) begin
      power <= power_next[17:0];
      sat <= sat | power_next[18];
    end
    if (step[3]) begin
      third_re <= third_re_next[17:0];
      sat <= sat | third_re_next[18];
    end
    if (step[4]) begin
      third_im <= third_im_next[17:0];
      sat <= sat | third_im_next[18];
    end
    if (step[5]) begin
      fifth_re <= fifth_re_next[17:0];
      partial_re <= p1;
      partial_im <= p2;
      sat <= sat | fifth_re_next[18];
    end
    if (step[6]) begin
      fifth_im <= fifth_im_next[17:0];
      sat <= sat | fifth_im_next[18] | basis_re_next[18] | basis_im_next[18];
    end
    if (step[7]) begin
      partial_re <= p0;
      partial_im <= p1;
    end
    if (step[8]) begin
      sat <= sat | basis_re_next[18] | basis_im_next[18];
    end
  end

  pimc_clock_gate u_result3_gate (
    .clk(clk),
    .en(step[6]),
    .test_en(scan_en),
    .gclk(result3_clk)
  );

  pimc_clock_gate u_result5_gate (
    .clk(clk),
    .en(step[8]),
    .test_en(scan_en),
    .gclk(result5_clk)
  );

  always_ff @(posedge result3_clk) begin
    b3 <= {basis_im_next[15:0], basis_re_next[15:0]};
  end

  always_ff @(posedge result5_clk) begin
    b5 <= {basis_im_next[15:0], basis_re_next[15:0]};
  end

endmodule
