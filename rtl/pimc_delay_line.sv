module pimc_delay_line #(
  parameter bit CARRIER = 1'b1,
  parameter int OFFSET = -1,
  parameter int DELAY_MIN = 0,
  parameter int READ_SLOT = 2,
  parameter bit FLAG = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        restart,
  input  logic [3:0]  slot,
  input  logic [2:0]  grid_next,
  input  logic [8:0]  pass_index,
  input  logic        pass_full,
  input  logic        launch,
  input  logic [8:0]  delay,

  // carrier arrivals, decided against the uplink sample counts
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_tag,
  output logic        in_ready,
  input  logic [3:0]  ul_popped,
  input  logic [3:0]  since_start,

  // finished basis samples
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  input  logic        wr_flag,

  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        rd_flag,

  output logic        sram_men,
  output logic        sram_wen,
  output logic        sram_ren,
  output logic [8:0]  sram_addr,
  output logic [31:0] sram_din,
  input  logic [31:0] sram_dout
);

  localparam int DELAY_MAX = 504;

  // clamped delay
  logic [8:0] delay_clamped;

  always_comb begin
    delay_clamped = delay;
    if (delay > 9'(DELAY_MAX)) begin
      delay_clamped = 9'(DELAY_MAX);
    end
    if (delay < 9'(DELAY_MIN)) begin
      delay_clamped = 9'(DELAY_MIN);
    end
  end

  // the delay is run-locked, so its read offset is registered here, away from the configuration
  logic signed [10:0] read_offset;

  always_ff @(posedge clk) begin
    read_offset <= 11'(OFFSET) - signed'({2'b00, delay_clamped});
  end

  // the slot of the next cycle is the registered slot plus one, because a pass
  // starts only in slot 8, so the uplink handshake stays off the macro pins
  logic read_slot_next;
  logic after_read_slot_next;

  assign read_slot_next = slot == 4'(READ_SLOT - 1);
  assign after_read_slot_next = slot == 4'(READ_SLOT);

  // read index and fill mask
  logic signed [10:0] read_index;
  logic               read_negative;
  logic               read_request;
  logic               reading;
  logic [8:0]         read_addr;
  logic               read_zero;

  assign read_index = signed'({2'b00, pass_index}) + read_offset;
  assign read_negative = ~pass_full & read_index[10];
  assign reading = sram_men & sram_ren;

  // write side
  logic       write_request;
  logic       write_pending;
  logic [8:0] write_ptr;
  logic       allowed;
  logic       writing;

  assign writing = sram_men & sram_wen;

  if (CARRIER) begin : g_carrier
    logic [3:0]  ahead;
    logic [3:0]  lag;
    logic        waiting;
    logic        started;
    logic        decide;
    logic        keep;
    logic        pending_clk;
    logic [31:0] pending_data;
    logic        read_pending;
    logic [8:0]  pending_addr;
    logic        pending_zero;
    logic        launch_now;

    // reads wait for cycle 0 of the free-running grid, so that basis samples start a multiple of 8 cycles apart
    assign launch_now = launch & read_slot_next;
    assign read_request = (read_pending | launch_now) & (grid_next == 3'd0);
    assign read_addr = launch_now ? 9'(read_index) : pending_addr;
    assign read_zero = launch_now ? read_negative : pending_zero;
    assign allowed = ~reading & (grid_next != 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending <= 1'b0;
      end else if (restart) begin
        read_pending <= 1'b0;
      end else if (launch_now) begin
        read_pending <= ~read_request;
      end else if (read_request) begin
        read_pending <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (launch_now) begin
        pending_addr <= 9'(read_index);
        pending_zero <= read_negative;
      end
    end

    // a carrier is sample 0 or later when it moved at or after uplink sample 0
    assign ahead = in_tag - ul_popped;
    assign lag = ul_popped - in_tag;
    assign waiting = (ahead != 4'd0) & ~ahead[3];
    assign started = since_start != 4'd0;
    assign decide = started | ~waiting;
    assign keep = started & (waiting | (lag < since_start));

    assign in_ready = in_valid & decide & (~keep | ~write_pending | writing) & ~restart;
    assign write_request = write_pending & ~writing & allowed;

    pimc_clock_gate u_pending_gate (
      .clk(clk),
      .en(in_ready & keep),
      .test_en(scan_en),
      .gclk(pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending_data <= in_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pending <= 1'b0;
      end else if (restart) begin
        write_pending <= 1'b0;
      end else if (in_ready & keep) begin
        write_pending <= 1'b1;
      end else if (writing) begin
        write_pending <= 1'b0;
      end
    end

    assign sram_din = pending_data;
  end else begin : g_basis
    assign in_ready = 1'b0;
    assign read_request = launch & read_slot_next & ~reading;
    assign read_addr = 9'(read_index);
    assign read_zero = read_negative;
    assign allowed = ~reading & ~read_slot_next & ~after_read_slot_next;
    assign write_request = write_pending & allowed;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pending <= 1'b0;
      end else if (restart) begin
        write_pending <= 1'b0;
      end else if (wr_valid) begin
        write_pending <= 1'b1;
      end else if (write_request) begin
        write_pending <= 1'b0;
      end
    end

    // the finished sample stays in the generator's result register until written
    assign sram_din = wr_data;
  end

  // access request, registered onto the macro pins
  logic       access_clk;
  logic [8:0] access_addr;

  assign access_addr = read_request ? read_addr : write_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      write_ptr <= 9'd0;
    end else begin
      sram_men <= (read_request & ~read_zero & ~restart) | (write_request & ~restart);
      sram_ren <= read_request & ~read_zero & ~restart;
      sram_wen <= write_request & ~restart;
      if (restart) begin
        write_ptr <= 9'd0;
      end else if (write_request) begin
        write_ptr <= write_ptr + 9'd1;
      end
    end
  end

  pimc_clock_gate u_access_gate (
    .clk(clk),
    .en(read_request | write_request),
    .test_en(scan_en),
    .gclk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    sram_addr <= access_addr;
  end

  read_write_apart: assert property (@(posedge clk) disable iff (!rst_n) ~(read_request & write_request));

  // read pipeline, captured two cycles after the macro clocks the read
  logic [2:0] read_token;
  logic [2:0] zero_pipe;
  logic       capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_token <= 3'd0;
      rd_valid <= 1'b0;
    end else if (restart) begin
      read_token <= 3'd0;
      rd_valid <= 1'b0;
    end else begin
      read_token <= {read_token[1:0], read_request};
      rd_valid <= read_token[2];
    end
  end

  always_ff @(posedge clk) begin
    zero_pipe <= {zero_pipe[1:0], read_zero};
  end

  pimc_clock_gate u_capture_gate (
    .clk(clk),
    .en(read_token[2] | restart),
    .test_en(scan_en),
    .gclk(capture_clk)
  );

  // multicycle path of 2 from the macro clock into this register
  always_ff @(posedge capture_clk) begin
    if (restart | zero_pipe[2]) begin
      rd_data <= 32'd0;
    end else begin
      rd_data <= sram_dout;
    end
  end

  // saturation flags travel beside the basis history
  if (FLAG) begin : g_flag
    logic [511:0] flag_store;
    logic [2:1]   flag_pipe;

    always_ff @(posedge clk) begin
      for (int i = 0; i < 512; i++) begin
        if (write_request & (write_ptr == 9'(i))) begin
          flag_store[i] <= wr_flag;
        end
      end
    end

    // the flag is read a cycle after the request from the registered address, which
    // gives the same value, because a write never shares a cycle with a read
    always_ff @(posedge clk) begin
      flag_pipe <= {flag_pipe[1], flag_store[sram_addr] & ~zero_pipe[0]};
    end

    always_ff @(posedge capture_clk) begin
      rd_flag <= flag_pipe[2] & ~restart;
    end
  end else begin : g_no_flag
    assign rd_flag = 1'b0;
  end

endmodule
