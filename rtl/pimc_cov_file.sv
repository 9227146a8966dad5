module pimc_cov_file #(
  parameter int N = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        init,
  input  logic [15:0] init_m,

  input  logic [5:0]  read_addr0,
  input  logic [5:0]  read_addr1,
  input  logic [5:0]  read_addr2,
  input  logic [5:0]  read_addr3,
  output logic [31:0] read_data0,
  output logic [31:0] read_data1,
  output logic [31:0] read_data2,
  output logic [31:0] read_data3,

  input  logic        write_en0,
  input  logic [5:0]  write_addr0,
  input  logic [31:0] write_data0,
  input  logic        write_en1,
  input  logic [5:0]  write_addr1,
  input  logic [31:0] write_data1
);

  localparam int NE = N * (N + 1) / 2;

  function automatic logic is_diagonal(input int index);
    int start;
    is_diagonal = 1'b0;
    start = 0;
    for (int i = 0; i < N; i++) begin
      if (index == start) begin
        is_diagonal = 1'b1;
      end
      start = start + N - i;
    end
  endfunction

  logic [31:0] entry [NE];

  // entries
  for (genvar e = 0; e < NE; e++) begin : g_entry
    logic        hit0;
    logic        hit1;
    logic        entry_clk;
    logic [31:0] init_word;
    logic [31:0] value;

    assign hit0 = write_en0 && write_addr0 == 6'(e);
    assign hit1 = write_en1 && write_addr1 == 6'(e);
    assign init_word = is_diagonal(e) ? {16'd0, init_m} : 32'd0;

    pimc_clock_gate u_gate (
      .clk(clk),
      .en(init || hit0 || hit1),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (init) begin
        value <= init_word;
      end else if (hit0) begin
        value <= write_data0;
      end else begin
        value <= write_data1;
      end
    end

    assign entry[e] = value;
  end

  // read ports
  assign read_data0 = entry[read_addr0];
  assign read_data1 = entry[read_addr1];
  assign read_data2 = entry[read_addr2];
  assign read_data3 = entry[read_addr3];

  single_writer : assert property (@(posedge clk) disable iff (!rst_n)
    !(write_en0 && write_en1 && write_addr0 == write_addr1));

endmodule
