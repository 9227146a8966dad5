module pimc_axis_in #(
  parameter int WIDTH = 32,
  parameter int SIDE = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [WIDTH-1:0] s_tdata,
  input  logic             s_tvalid,
  output logic             s_tready,
  input  logic             hold,

  output logic             arrive,
  output logic [WIDTH-1:0] arrive_data,
  input  logic [SIDE-1:0]  arrive_side,

  output logic             m_valid,
  output logic [WIDTH-1:0] m_data,
  output logic [SIDE-1:0]  m_side,
  input  logic             m_ready
);

  logic             capture_clk;
  logic             skid_clk;
  logic             side_clk;

  logic [WIDTH-1:0] capture_data;
  logic             capture_valid;
  logic             captured;
  logic             capture_used;
  logic [SIDE-1:0]  capture_side;

  logic [WIDTH-1:0] skid_data;
  logic [SIDE-1:0]  skid_side;
  logic             skid_valid;

  logic             capture_live;
  logic [SIDE-1:0]  capture_side_now;
  logic             pop;
  logic             pop_skid;
  logic             pop_capture;
  logic             move;
  logic             skid_valid_next;

  // port capture, loaded only while tready is high
  pimc_clock_gate u_capture_gate (
    .clk(clk),
    .en(s_tready),
    .test_en(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= s_tdata;
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= s_tvalid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 1'b0;
    end else begin
      captured <= s_tready;
    end
  end

  assign arrive = captured & capture_valid;
  assign arrive_data = capture_data;

  // the side field is known one cycle after the port, so it joins the word here
  always_ff @(posedge side_clk) begin
    capture_side <= arrive_side;
  end

  pimc_clock_gate u_side_gate (
    .clk(clk),
    .en(arrive),
    .test_en(scan_en),
    .gclk(side_clk)
  );

  assign capture_side_now = arrive ? arrive_side : capture_side;
  assign capture_live = capture_valid & ~capture_used;

  // head selection
  assign m_valid = skid_valid | capture_live;
  assign m_data = skid_valid ? skid_data : capture_data;
  assign m_side = skid_valid ? skid_side : capture_side_now;

  assign pop = m_valid & m_ready;
  assign pop_skid = pop & skid_valid;
  assign pop_capture = pop & ~skid_valid;

  // a word left in the capture register moves aside when the port loads again
  assign move = s_tready & capture_live & ~pop_capture;
  assign skid_valid_next = move | (skid_valid & ~pop_skid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_used <= 1'b0;
      skid_valid <= 1'b0;
      s_tready <= 1'b0;
    end else begin
      if (s_tready) begin
        capture_used <= 1'b0;
      end else if (pop_capture) begin
        capture_used <= 1'b1;
      end
      skid_valid <= skid_valid_next;
      s_tready <= ~skid_valid_next & ~hold;
    end
  end

  pimc_clock_gate u_skid_gate (
    .clk(clk),
    .en(move),
    .test_en(scan_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= capture_data;
    skid_side <= capture_side_now;
  end

  skid_free: assert property (@(posedge clk) disable iff (!rst_n) move |-> ~skid_valid);

endmodule
