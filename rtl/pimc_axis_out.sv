module pimc_axis_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic [31:0] smp_data,

  input  logic        rb_valid,
  input  logic [31:0] rb_data,
  input  logic [1:0]  rb_user,
  input  logic        rb_last,
  output logic        rb_ready,

  output logic        drop,

  output logic [31:0] m_axis_out_tdata,
  output logic [1:0]  m_axis_out_tuser,
  output logic        m_axis_out_tlast,
  output logic        m_axis_out_tvalid,
  input  logic        m_axis_out_tready
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][34:0] entry;
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [2:0]  used;
  logic        full;
  logic        write;
  logic [34:0] write_word;
  logic        load;
  logic        take;

  // occupancy comes from the pointers, so tready reaches only the read side
  assign used = write_ptr - read_ptr;
  assign full = used == 3'(DEPTH);

  assign drop = smp_valid & full;
  assign rb_ready = ~smp_valid & (used <= 3'(DEPTH - 2));
  assign write = (smp_valid & ~full) | (rb_valid & rb_ready);
  assign write_word = smp_valid ? {3'b000, smp_data} : {rb_last, rb_user, rb_data};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    pimc_clock_gate u_gate (
      .clk(clk),
      .en(write & (write_ptr[1:0] == 2'(i))),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    logic [34:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= write_word;
    end

    assign entry[i] = stored;
  end

  // output register, fed past the entries when the FIFO is empty
  // the word is still written, and its read pointer moves in the same cycle, so the write side never sees tready
  logic bypass;
  logic [34:0] head_word;

  assign bypass = used == 3'd0;
  assign head_word = bypass ? write_word : entry[read_ptr[1:0]];
  assign load = ~m_axis_out_tvalid | m_axis_out_tready;
  assign take = load & (~bypass | write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      m_axis_out_tvalid <= 1'b0;
      m_axis_out_tlast <= 1'b0;
      m_axis_out_tuser <= '0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (take) begin
        read_ptr <= read_ptr + 3'd1;
      end
      if (load) begin
        m_axis_out_tvalid <= ~bypass | write;
      end
      if (take) begin
        {m_axis_out_tlast, m_axis_out_tuser} <= head_word[34:32];
      end
    end
  end

  // a plain enable, since a clock gate here would put the port ahead of its latch
  always_ff @(posedge clk) begin
    if (take) begin
      m_axis_out_tdata <= head_word[31:0];
    end
  end

endmodule
