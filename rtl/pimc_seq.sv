module pimc_seq #(
  parameter int N = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               ul_smp_valid,
  output logic               ul_smp_ready,
  output logic               pass_start,

  input  logic               cfg_run,
  input  logic               cfg_freeze,
  input  logic [3:0]         cfg_k,
  input  logic [5:0]         cfg_init_e,
  input  logic [5:0]         cfg_ceil,
  input  logic               cfg_reinit,

  output logic               eng_commit,
  output logic [5:0]         eng_flags,
  output logic               eng_overrun,
  output logic [15:0]        eng_update_cycles,
  output logic [31:0]        eng_update_count,
  output logic [5:0]         eng_exponent,

  output logic               sample_advance,
  output logic               snap_load,
  output logic               error_load,
  output logic               error_run,
  output logic               error_keep,
  output logic               coef_clear,
  output logic               coef_hidden,
  output logic               coef_commit,
  output logic               coef_keep,

  output logic               issue_valid0,
  output logic [2:0]         issue_kind0,
  output logic               issue_first0,
  output logic               issue_last0,
  output logic               issue_conj0,
  output logic [5:0]         issue_tag0,
  output logic               b_from_file0,
  output logic [1:0]         a_source0,
  output logic [3:0]         a_index0,
  output logic [2:0]         b_source0,
  output logic [3:0]         b_index0,
  output logic [3:0]         addend_index0,

  output logic               issue_valid1,
  output logic [2:0]         issue_kind1,
  output logic               issue_first1,
  output logic               issue_last1,
  output logic               issue_conj1,
  output logic [5:0]         issue_tag1,
  output logic               b_from_file1,
  output logic [1:0]         a_source1,
  output logic [3:0]         a_index1,
  output logic [2:0]         b_source1,
  output logic [3:0]         b_index1,
  output logic [3:0]         addend_index1,

  output logic [5:0]         read_addr0,
  output logic [5:0]         read_addr1,
  output logic [5:0]         read_addr2,
  output logic [5:0]         read_addr3,
  output logic               cov_init,
  output logic               write_enable,

  output logic               flush,
  output logic               inject_valid0,
  output logic               inject_valid1,
  output logic [5:0]         inject_tag,
  output logic [3:0]         inject_index,
  output logic signed [6:0]  entry_shift0,
  output logic signed [6:0]  entry_shift1,
  output logic signed [6:0]  coef_shift0,
  output logic signed [6:0]  coef_shift1,
  output logic               divide0,
  output logic               divide1,
  output logic [3:0]         divide_step0,
  output logic [3:0]         divide_step1,
  output logic [5:0]         write_shift0,
  output logic [5:0]         write_shift1,

  output logic               chain_clear0,
  input  logic               chain_valid0,
  input  logic [2:0]         chain_kind0,
  input  logic [5:0]         chain_tag0,
  input  logic               pi_sat0,
  input  logic               chain_valid1,
  input  logic [2:0]         chain_kind1,
  input  logic [5:0]         chain_tag1,
  input  logic               pi_sat1,
  input  logic               gain_valid0,
  input  logic [5:0]         gain_tag0,
  input  logic               gain_valid1,
  input  logic [5:0]         gain_tag1,
  input  logic               coef_valid0,
  input  logic               coef_sat0,
  input  logic               coef_valid1,
  input  logic               coef_sat1,
  input  logic               diag_valid0,
  input  logic signed [48:0] diag_value0,
  input  logic               diag_valid1,
  input  logic signed [48:0] diag_value1,
  input  logic               write_valid0,
  input  logic               write_sat0,
  input  logic               write_valid1,
  input  logic               write_sat1,

  output logic               recip_setup,
  output logic               recip_start,
  output logic [5:0]         recip_exponent,
  output logic [3:0]         recip_k,
  input  logic               recip_next,
  input  logic               recip_floor,
  input  logic [6:0]         recip_z
);

  localparam int NF0 = (N > 8) ? 8 : N;
  localparam int NF1 = (N > 8) ? N - 8 : 1;
  localparam int M = (N == 6) ? 12 : (N == 7) ? 16 : (N == 8) ? 20 : (N == 9) ? 27 : 35;

  // op fields are as wide as a tap or entry index, but counters that must reach N keep four bits
  localparam int INDEX_BITS = $clog2(N);
  localparam int ENTRY_BITS = $clog2(N * (N + 1) / 2);

  localparam logic [2:0] KIND_FILTER = 3'd0;
  localparam logic [2:0] KIND_PI     = 3'd1;
  localparam logic [2:0] KIND_GAMMA  = 3'd2;
  localparam logic [2:0] KIND_GAIN   = 3'd3;
  localparam logic [2:0] KIND_DIAG   = 3'd4;
  localparam logic [2:0] KIND_ENTRY  = 3'd5;
  localparam logic [2:0] KIND_COEF   = 3'd6;

  localparam logic [2:0] PHASE_PI    = 3'd0;
  localparam logic [2:0] PHASE_GAMMA = 3'd1;
  localparam logic [2:0] PHASE_GAIN  = 3'd2;
  localparam logic [2:0] PHASE_DIAG  = 3'd3;
  localparam logic [2:0] PHASE_COEF  = 3'd4;
  localparam logic [2:0] PHASE_ENTRY = 3'd5;
  localparam logic [2:0] PHASE_END   = 3'd6;

  localparam logic [1:0] A_TAPS      = 2'd0;
  localparam logic [1:0] A_SNAPSHOT  = 2'd1;
  localparam logic [1:0] A_PI        = 2'd2;
  localparam logic [1:0] A_GAIN      = 2'd3;

  localparam logic [2:0] B_COEF      = 3'd0;
  localparam logic [2:0] B_PI        = 3'd1;
  localparam logic [2:0] B_SNAPSHOT  = 3'd2;
  localparam logic [2:0] B_RECIP     = 3'd3;
  localparam logic [2:0] B_ERROR     = 3'd4;

  localparam logic [INDEX_BITS-1:0] LAST = INDEX_BITS'(N - 1);
  localparam logic [INDEX_BITS-1:0] ONE = INDEX_BITS'(1);

  localparam int FLAG_GAMMA_FLOOR = 0;
  localparam int FLAG_COV_SAT     = 1;
  localparam int FLAG_DIV_SKIP    = 2;
  localparam int FLAG_PI_SAT      = 3;
  localparam int FLAG_W_SAT       = 4;
  localparam int FLAG_COV_INDEF   = 5;

  typedef struct packed {
    logic [2:0]            phase;
    logic [INDEX_BITS-1:0] i;
    logic [INDEX_BITS-1:0] j;
  } op_t;

  typedef struct packed {
    logic                  valid;
    logic [2:0]            kind;
    logic                  first;
    logic                  last;
    logic                  conj;
    logic [5:0]            tag;
    logic                  from_file;
    logic [1:0]            a_source;
    logic [INDEX_BITS-1:0] a_index;
    logic [2:0]            b_source;
    logic [INDEX_BITS-1:0] b_index;
    logic [ENTRY_BITS-1:0] read_addr;
    logic [ENTRY_BITS-1:0] addend_addr;
    logic [INDEX_BITS-1:0] addend_index;
  } issue_t;

  // the part of an issue that stages 1 to 5 still need
  typedef struct packed {
    logic                  valid;
    logic                  writeback;
    logic [ENTRY_BITS-1:0] addend_addr;
    logic [INDEX_BITS-1:0] addend_index;
  } late_t;

  // row starts are summed, because a division here is miscompiled by the simulator's narrowing
  function automatic logic [ENTRY_BITS-1:0] entry_index(input logic [3:0] row, input logic [3:0] col);
    logic [3:0] low;
    logic [3:0] high;
    int         value;
    low = (row < col) ? row : col;
    high = (row < col) ? col : row;
    value = int'(high) - int'(low);
    for (int r = 0; r < 16; r++) begin
      if (r < int'(low)) begin
        value = value + N - r;
      end
    end
    entry_index = ENTRY_BITS'(value);
  endfunction

  function automatic op_t successor(input op_t op);
    successor = op;
    case (op.phase)
      PHASE_GAIN, PHASE_DIAG: begin
        if (op.i != LAST) begin
          successor.i = op.i + ONE;
        end else begin
          successor = '{phase: op.phase + 3'd1, i: '0, j: '0};
        end
      end
      PHASE_COEF: begin
        if (op.i != LAST) begin
          successor.i = op.i + ONE;
        end else begin
          successor = '{phase: PHASE_ENTRY, i: '0, j: ONE};
        end
      end
      PHASE_ENTRY: begin
        if (op.j != LAST) begin
          successor.j = op.j + ONE;
        end else if (op.i != INDEX_BITS'(N - 2)) begin
          successor.i = op.i + ONE;
          successor.j = op.i + INDEX_BITS'(2);
        end else begin
          successor = '{phase: PHASE_END, i: '0, j: '0};
        end
      end
      default: successor = op;
    endcase
  endfunction

  function automatic issue_t describe(input op_t op);
    describe = '0;
    describe.valid = 1'b1;
    describe.tag = 6'(op.i);
    describe.a_index = op.i;
    describe.b_index = op.i;
    describe.addend_index = op.i;
    case (op.phase)
      PHASE_GAIN: begin
        describe.kind = KIND_GAIN;
        describe.a_source = A_PI;
        describe.b_source = B_RECIP;
      end
      PHASE_DIAG: begin
        describe.kind = KIND_DIAG;
        describe.conj = 1'b1;
        describe.a_source = A_GAIN;
        describe.b_source = B_PI;
        describe.addend_addr = entry_index(4'(op.i), 4'(op.i));
      end
      PHASE_COEF: begin
        describe.kind = KIND_COEF;
        describe.conj = 1'b1;
        describe.a_source = A_GAIN;
        describe.b_source = B_ERROR;
      end
      default: begin
        describe.kind = KIND_ENTRY;
        describe.conj = 1'b1;
        describe.a_source = A_GAIN;
        describe.b_source = B_PI;
        describe.b_index = op.j;
        describe.tag = 6'(entry_index(4'(op.i), 4'(op.j)));
        describe.addend_addr = entry_index(4'(op.i), 4'(op.j));
      end
    endcase
  endfunction

  // P_ij u_j, or conj(P_ji) u_j below the diagonal
  function automatic issue_t pi_op(input logic [INDEX_BITS-1:0] row, input logic [INDEX_BITS-1:0] col);
    pi_op = '0;
    pi_op.valid = 1'b1;
    pi_op.kind = KIND_PI;
    pi_op.first = col == '0;
    pi_op.last = col == LAST;
    pi_op.conj = row > col;
    pi_op.tag = 6'(row);
    pi_op.from_file = 1'b1;
    pi_op.a_source = A_SNAPSHOT;
    pi_op.a_index = col;
    pi_op.b_index = row;
    pi_op.addend_index = row;
    pi_op.read_addr = entry_index(4'(row), 4'(col));
  endfunction

  function automatic issue_t gamma_op(input logic [INDEX_BITS-1:0] index, input logic first, input logic last);
    gamma_op = '0;
    gamma_op.valid = 1'b1;
    gamma_op.kind = KIND_GAMMA;
    gamma_op.first = first;
    gamma_op.last = last;
    gamma_op.conj = 1'b1;
    gamma_op.tag = 6'(index);
    gamma_op.a_source = A_PI;
    gamma_op.a_index = index;
    gamma_op.b_source = B_SNAPSHOT;
    gamma_op.b_index = index;
    gamma_op.addend_index = index;
  endfunction

  function automatic issue_t filter_op(input logic [3:0] tap, input logic first, input logic last);
    filter_op = '0;
    filter_op.valid = 1'b1;
    filter_op.kind = KIND_FILTER;
    filter_op.first = first;
    filter_op.last = last;
    filter_op.conj = 1'b1;
    filter_op.a_source = A_TAPS;
    filter_op.a_index = INDEX_BITS'(tap);
    filter_op.b_source = B_COEF;
    filter_op.b_index = INDEX_BITS'(tap);
  endfunction

  // highest set bit of a diagonal value
  // a halving search, so that the position takes six selections rather than a 48-stage priority chain
  function automatic logic [5:0] leading_one(input logic [47:0] value);
    logic [63:0] word;
    logic [31:0] half;
    logic [15:0] quarter;
    logic [7:0]  eighth;
    logic [3:0]  sixteenth;
    logic [1:0]  pair;
    word = {16'd0, value};
    leading_one[5] = |word[63:32];
    half = leading_one[5] ? word[63:32] : word[31:0];
    leading_one[4] = |half[31:16];
    quarter = leading_one[4] ? half[31:16] : half[15:0];
    leading_one[3] = |quarter[15:8];
    eighth = leading_one[3] ? quarter[15:8] : quarter[7:0];
    leading_one[2] = |eighth[7:4];
    sixteenth = leading_one[2] ? eighth[7:4] : eighth[3:0];
    leading_one[1] = |sixteenth[3:2];
    pair = leading_one[1] ? sixteenth[3:2] : sixteenth[1:0];
    leading_one[0] = pair[1];
  endfunction

  localparam op_t    OP_END = '{phase: PHASE_END, i: '0, j: '0};
  localparam op_t    OP_FIRST = '{phase: PHASE_GAIN, i: '0, j: '0};
  localparam op_t    OP_SECOND = successor(OP_FIRST);
  localparam op_t    OP_THIRD = successor(OP_SECOND);
  localparam op_t    OP_FOURTH = successor(OP_THIRD);
  localparam issue_t ISSUE_FIRST = describe(OP_FIRST);
  localparam issue_t ISSUE_SECOND = describe(OP_SECOND);

  // run edges abort everything in flight except the filter
  logic run_q;
  logic abort;
  logic run_rise;

  assign abort = cfg_run != run_q;
  assign run_rise = cfg_run && !run_q;
  assign flush = abort;

  // pass spacing
  logic [2:0] spacing;
  logic       filter_active;
  logic [3:0] filter_count;

  assign ul_smp_ready = spacing == 3'd0 && !abort && !cfg_reinit;
  assign pass_start = ul_smp_valid && ul_smp_ready;

  // filter issue, taps 0..7 on u_mac0 from the pass start, and the rest on u_mac1 one cycle later
  logic   filter0_more;
  logic   filter0_next;
  logic   filter1_next;
  logic   [3:0] filter_tap;
  issue_t filter0_op;
  issue_t filter1_op;

  assign filter0_more = filter_active && filter_count < 4'(NF0);
  assign filter_tap = pass_start ? 4'd0 : filter_count;
  assign filter0_next = pass_start || filter0_more;
  assign filter1_next = (N > 8) && filter_active && filter_count <= 4'(NF1);
  assign filter0_op = filter_op(filter_tap, filter_tap == 4'd0, filter_tap == 4'(NF0 - 1));
  assign filter1_op = filter_op(filter_count + 4'd7, filter_count == 4'd1, filter_count == 4'(NF1));

  // the update takes u_mac0 only in cycles where no pass can start, so its issue never waits for the uplink
  logic mac0_free;
  logic mac1_free;

  assign mac0_free = spacing != 3'd0 && !filter0_more;
  assign mac1_free = !filter1_next;

  // error stage timing, four cycles after the last u_mac0 issue
  logic [4:0] error_delay;
  logic [4:1] error_delay_run;
  logic [4:1] error_delay_keep;
  logic       pass_run;
  logic       pass_keep;

  // update state
  logic        busy;
  logic        ended;
  logic        ended_pulse;
  logic        reinit_pending;
  logic [5:0]  since_snapshot;
  logic [5:0]  exponent;
  logic [3:0]  update_k;
  logic [5:0]  update_flags;
  logic [15:0] stamp;
  logic [15:0] stamp_next;
  logic [15:0] last_write;
  op_t         head;
  op_t         ahead;
  op_t         third;
  op_t         fourth;
  issue_t      head_op;
  issue_t      ahead_op;
  logic [N-1:0] pi_ready;
  logic [N-1:0] gain_ready;
  logic        recip_ready;
  logic        diag_issued;
  logic [1:0]  diag_age;
  logic [3:0]  inject_count;
  logic        exponent_ready;
  logic        suppress;
  logic [3:0]  diag_count;
  logic        divide;
  logic [3:0]  divide_step;
  // write-back shift of the covariance estimate, 20 + e_new - e_old taken as 0..47 after adding 14, so that the
  // multiply-accumulate units read it with no adder in front of their rounding shifters
  logic [5:0]        write_shift;
  logic signed [6:0] entry_shift;
  logic signed [6:0] coef_shift;
  logic [6:1]        coef_shift_high;
  logic [6:0]        coef_shift_load;
  logic [3:2]        divide_step_high;
  logic [15:0] count_low;
  logic [15:0] count_high;
  logic        count_carry;

  assign eng_update_count = {count_high, count_low};
  assign eng_flags = update_flags;

  // bits that equal another register are held once, so that synthesis has no twin registers to merge
  assign suppress = update_flags[FLAG_COV_INDEF];
  assign coef_shift_load = 7'(7'sd52 - 7'(recip_z));
  assign coef_shift = {coef_shift_high, entry_shift[0]};
  assign divide_step = {divide_step_high, update_k[1:0]};

  // snapshot and commit decision, formed from registers before the pass starts
  logic due;
  logic take_ready;
  logic commit_ready;
  logic reload_ready;
  logic overrun_ready;
  logic take;
  logic commit;
  logic reload;
  logic pass_q;
  logic take_q;
  logic commit_q;

  assign snap_load = take_q;
  assign eng_commit = commit_q;
  logic reload_q;

  assign due = busy && since_snapshot >= 6'(M - 1);
  assign overrun_ready = run_q && due && !ended;

  // a pass starts only while cfg_run equals run_q, so the decision reads the local copy
  always_comb begin
    take_ready = 1'b0;
    commit_ready = 1'b0;
    reload_ready = 1'b0;
    if (run_q) begin
      if (busy) begin
        if (due && ended) begin
          if (cfg_freeze) begin
            commit_ready = 1'b1;
          end else if (reinit_pending) begin
            reload_ready = 1'b1;
            take_ready = 1'b1;
          end else begin
            commit_ready = 1'b1;
            take_ready = 1'b1;
          end
        end
      end else if (!cfg_freeze) begin
        reload_ready = reinit_pending;
        take_ready = 1'b1;
      end
    end
  end

  assign take = pass_start && take_ready;
  assign commit = pass_start && commit_ready;
  assign reload = pass_start && reload_ready;

  // operand readiness
  logic [5:0]   start_exponent;
  op_t          fifth;
  op_t          sixth;
  op_t          third_next;
  op_t          fourth_next;
  logic         single_now;
  logic         single_second;
  logic         ready_now;
  logic         ready_second;
  logic         updating;
  logic [N-1:0] pi_ready_now;
  logic [N-1:0] gain_ready_now;
  logic         pi_write0;
  logic         pi_write1;

  // when both copies of a row write in one cycle, u_mac1's write is the one taken
  assign pi_write1 = chain_valid1 && chain_kind1 == KIND_PI;
  assign pi_write0 = chain_valid0 && chain_kind0 == KIND_PI && !(pi_write1 && chain_tag1 == chain_tag0);

  assign start_exponent = reload_q ? cfg_init_e : exponent;
  assign fifth = successor(fourth);
  assign sixth = successor(fifth);
  assign updating = busy && !ended && head.phase != PHASE_END;

  // a value written at the end of this cycle can be read by an op issued in the next
  always_comb begin
    pi_ready_now = pi_ready;
    gain_ready_now = gain_ready;
    if (pi_write0) begin
      pi_ready_now[chain_tag0[3:0]] = 1'b1;
    end
    if (pi_write1) begin
      pi_ready_now[chain_tag1[3:0]] = 1'b1;
    end
    if (gain_valid0) begin
      gain_ready_now[gain_tag0[3:0]] = 1'b1;
    end
    if (gain_valid1) begin
      gain_ready_now[gain_tag1[3:0]] = 1'b1;
    end
  end

  // entries wait three cycles after the last diagonal op, for the exponent decision and its copies
  function automatic logic op_ready(input op_t op, input logic [N-1:0] gains, input logic reciprocal,
                                    input logic diag_done, input logic [1:0] age);
    case (op.phase)
      PHASE_GAIN: op_ready = reciprocal;
      PHASE_DIAG: op_ready = gains[op.i];
      PHASE_COEF: op_ready = gains[op.i];
      PHASE_ENTRY: op_ready = gains[op.i] && diag_done && age == 2'd3;
      default: op_ready = 1'b0;
    endcase
  endfunction

  logic recip_ready_now;
  logic floor_now;

  assign floor_now = recip_next && recip_floor;
  assign recip_ready_now = recip_ready || (recip_next && !recip_floor);
  assign single_now = head.phase >= PHASE_GAIN && head.phase != PHASE_END;
  assign single_second = ahead.phase >= PHASE_GAIN && ahead.phase != PHASE_END;
  assign ready_now = op_ready(head, gain_ready_now, recip_ready_now, diag_issued, diag_age);
  assign ready_second = op_ready(ahead, gain_ready_now, recip_ready_now, diag_issued, diag_age);

  // exponent decision, and the entry ops it cancels when P is not positive
  logic positive;
  logic exponent_now;
  logic indefinite_now;

  assign exponent_now = busy && diag_count == 4'(N) && !exponent_ready;
  assign indefinite_now = suppress || (exponent_now && !positive);

  // pi rows, handed out in order. u_mac1 takes the next row whenever it is free and u_mac0 only when it holds
  // none; u_mac1, finding no row left, takes over the row that u_mac0 still holds, and the copy that writes
  // second is squashed.
  logic [3:0]            next_row;
  logic                  row0_held;
  logic [INDEX_BITS-1:0] row0;
  logic [INDEX_BITS-1:0] col0;
  logic                  row0_copied;
  logic                  row1_held;
  logic [INDEX_BITS-1:0] row1;
  logic [INDEX_BITS-1:0] col1;
  logic                  copy_live;
  logic [INDEX_BITS-1:0] copy_row;
  logic                  pi_open;
  logic [N-1:0]          gamma_issued;
  logic [3:0]            gamma_count;

  logic                  pi_run;
  logic                  squash0;
  logic                  squash1;
  logic                  phase1_end;
  logic [3:0]            rows_left;
  logic                  held0_now;
  logic                  copied0_now;
  logic                  held1_now;
  logic                  mac1_pi;
  logic                  take1;
  logic                  take_over_row;
  logic                  take_over;
  logic [INDEX_BITS-1:0] op1_row;
  logic [INDEX_BITS-1:0] op1_col;
  logic [3:0]            rows_after1;
  logic                  mac0_pi;
  logic                  take0;
  logic                  advance0;
  logic [INDEX_BITS-1:0] op0_row;
  logic [INDEX_BITS-1:0] op0_col;
  logic                  chains_done;
  logic                  gamma_go;
  logic [INDEX_BITS-1:0] gamma_index;
  logic                  gamma_found;

  // the take cycle sees the state of a fresh update
  assign pi_run = take_q || (busy && !ended);
  assign squash0 = copy_live && pi_write1 && chain_tag1 == 6'(copy_row);
  assign squash1 = copy_live && pi_write0 && chain_tag0 == 6'(copy_row);
  assign phase1_end = pi_open && &pi_ready_now;
  assign rows_left = take_q ? 4'd0 : next_row;
  assign held0_now = !take_q && row0_held && !(squash0 && row0 == copy_row);
  assign copied0_now = row0_copied;
  assign held1_now = !take_q && row1_held && !(squash1 && row1 == copy_row);
  assign chains_done = !take_q && gamma_count == 4'(N);
  assign chain_clear0 = squash0 || phase1_end || take_q;

  // u_mac1: its own row, the next row, or a take-over
  always_comb begin
    take1 = 1'b0;
    take_over_row = 1'b0;
    op1_row = row1;
    op1_col = col1;
    if (!held1_now) begin
      op1_col = '0;
      if (rows_left != 4'(N)) begin
        take1 = 1'b1;
        op1_row = INDEX_BITS'(rows_left);
      end else if (held0_now && !copied0_now) begin
        take_over_row = 1'b1;
        op1_row = row0;
      end
    end
  end

  assign mac1_pi = pi_run && mac1_free && (held1_now || take1 || take_over_row);
  assign take_over = mac1_pi && take_over_row;
  assign rows_after1 = rows_left + 4'(mac1_pi && take1);

  // u_mac0's op is formed without knowing whether a pass starts in this cycle. Its address goes to R0 in any
  // case, and a pass start takes the op register for the filter and holds the pointers.
  always_comb begin
    take0 = 1'b0;
    op0_row = row0;
    op0_col = col0;
    if (!held0_now) begin
      op0_row = INDEX_BITS'(rows_after1);
      op0_col = '0;
      take0 = rows_after1 != 4'(N);
    end
  end

  assign mac0_pi = pi_run && !filter0_more && (held0_now || take0);
  assign advance0 = mac0_pi && !pass_start;

  // gamma takes the rows in the order their pi values are written, since a row taken over is written last
  always_comb begin
    gamma_found = 1'b0;
    gamma_index = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (pi_ready_now[i] && !gamma_issued[i]) begin
        gamma_found = 1'b1;
        gamma_index = INDEX_BITS'(i);
      end
    end
  end

  assign gamma_go = pi_run && !take_q && mac1_free && !(held1_now || take1 || take_over_row) && gamma_count != 4'(N)
                    && gamma_found;

  // dual issue: chains only on u_mac1, single ops on u_mac0 when the filter leaves it idle
  issue_t issue0_next;
  issue_t issue1_next;
  op_t    head_next;
  op_t    ahead_next;
  issue_t head_op_next;
  issue_t ahead_op_next;
  logic   issue_go;
  logic   issued_diag_last;

  assign issue_go = updating && chains_done && !floor_now && ready_now;

  always_comb begin
    issue0_next = '0;
    issue1_next = '0;
    head_next = head;
    ahead_next = ahead;
    third_next = third;
    fourth_next = fourth;
    head_op_next = head_op;
    ahead_op_next = ahead_op;
    if (filter0_next) begin
      issue0_next = filter0_op;
    end else if (mac0_pi) begin
      issue0_next = pi_op(op0_row, op0_col);
    end
    issue0_next.read_addr = entry_index(4'(op0_row), 4'(op0_col));
    if (filter1_next) begin
      issue1_next = filter1_op;
    end else if (mac1_pi) begin
      issue1_next = pi_op(op1_row, op1_col);
    end else if (gamma_go) begin
      issue1_next = gamma_op(gamma_index, gamma_count == 4'd0, gamma_count == 4'(N - 1));
    end
    if (issue_go && mac1_free) begin
      issue1_next = head_op;
      if (single_now && mac0_free && single_second && ready_second) begin
        issue0_next = ahead_op;
        head_next = third;
        ahead_next = fourth;
        third_next = fifth;
        fourth_next = sixth;
        head_op_next = describe(third);
        ahead_op_next = describe(fourth);
      end else begin
        head_next = ahead;
        ahead_next = third;
        third_next = fourth;
        fourth_next = fifth;
        head_op_next = ahead_op;
        ahead_op_next = describe(third);
      end
    end else if (issue_go && single_now && mac0_free) begin
      issue0_next = head_op;
      head_next = ahead;
      ahead_next = third;
      third_next = fourth;
      fourth_next = fifth;
      head_op_next = ahead_op;
      ahead_op_next = describe(third);
    end
    if (floor_now || (indefinite_now && head_next.phase == PHASE_ENTRY)) begin
      head_next = OP_END;
      ahead_next = OP_END;
      third_next = OP_END;
      fourth_next = OP_END;
    end
    issued_diag_last = head.phase == PHASE_DIAG && head_next.phase != PHASE_DIAG;

    // the update registers load one cycle after the snapshot, and that cycle already issues the first pi op
    if (take_q) begin
      head_next = OP_FIRST;
      ahead_next = OP_SECOND;
      third_next = OP_THIRD;
      fourth_next = OP_FOURTH;
      head_op_next = ISSUE_FIRST;
      ahead_op_next = ISSUE_SECOND;
    end
    if (abort) begin
      issue0_next.valid = issue0_next.valid && issue0_next.kind == KIND_FILTER;
      issue1_next.valid = issue1_next.valid && issue1_next.kind == KIND_FILTER;
    end
  end

  // pi rows and gamma order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_row <= 4'(N);
      row0_held <= 1'b0;
      row0 <= '0;
      col0 <= '0;
      row0_copied <= 1'b0;
      row1_held <= 1'b0;
      row1 <= '0;
      col1 <= '0;
      copy_live <= 1'b0;
      copy_row <= '0;
      pi_open <= 1'b0;
      gamma_issued <= '0;
      gamma_count <= 4'(N);
    end else begin
      next_row <= rows_after1 + 4'(mac0_pi && take0);

      row1_held <= held1_now;
      if (mac1_pi) begin
        row1 <= op1_row;
        col1 <= op1_col + ONE;
        row1_held <= op1_col != LAST;
      end

      row0_held <= held0_now;
      if (take_over) begin
        row0_copied <= 1'b1;
      end
      if (mac0_pi && take0) begin
        row0 <= op0_row;
        col0 <= '0;
        row0_held <= 1'b1;
        row0_copied <= 1'b0;
      end
      if (advance0) begin
        col0 <= op0_col + ONE;
        if (op0_col == LAST) begin
          row0_held <= 1'b0;
        end
      end

      if (take_over) begin
        copy_live <= 1'b1;
        copy_row <= row0;
      end else if (squash0 || squash1) begin
        copy_live <= 1'b0;
      end

      if (gamma_go) begin
        gamma_issued[gamma_index] <= 1'b1;
        gamma_count <= gamma_count + 4'd1;
      end

      // the chain state of u_mac0 ends with phase 1, and a snapshot starts it afresh
      if (phase1_end) begin
        pi_open <= 1'b0;
        row0_held <= 1'b0;
        copy_live <= 1'b0;
      end
      if (take_q) begin
        pi_open <= 1'b1;
        copy_live <= 1'b0;
        gamma_issued <= '0;
        gamma_count <= '0;
      end
      if (abort) begin
        next_row <= 4'(N);
        row0_held <= 1'b0;
        row1_held <= 1'b0;
        copy_live <= 1'b0;
        pi_open <= 1'b0;
        gamma_count <= 4'(N);
      end
    end
  end

  // diagonal and entry ops write back through the last adder
  function automatic late_t late(input issue_t issue);
    late.valid = issue.valid;
    late.writeback = issue.kind inside {KIND_DIAG, KIND_ENTRY};
    late.addend_addr = issue.addend_addr;
    late.addend_index = issue.addend_index;
  endfunction

  // issue registers
  issue_t issue0;
  issue_t issue1;
  late_t [5:1] delay0;
  late_t [5:1] delay1;
  logic [6:0] history0;
  logic [6:0] history1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue0 <= '0;
      issue1 <= '0;
      delay0 <= '0;
      delay1 <= '0;
      history0 <= '0;
      history1 <= '0;
    end else begin
      issue0 <= issue0_next;
      issue1 <= issue1_next;
      delay0 <= {delay0[4:1], late(issue0)};
      delay1 <= {delay1[4:1], late(issue1)};
      history0 <= {history0[5:0], issue0.valid && issue0.kind != KIND_FILTER && !abort};
      history1 <= {history1[5:0], issue1.valid && issue1.kind != KIND_FILTER && !abort};
      if (abort) begin
        history0 <= '0;
        history1 <= '0;
      end
    end
  end

  assign issue_valid0 = issue0.valid;
  assign issue_kind0 = issue0.kind;
  assign issue_first0 = issue0.first;
  assign issue_last0 = issue0.last;
  assign issue_conj0 = issue0.conj;
  assign issue_tag0 = issue0.tag;
  assign b_from_file0 = issue0.from_file;
  assign a_source0 = issue0.a_source;
  assign a_index0 = 4'(issue0.a_index);
  assign b_source0 = issue0.b_source;
  assign b_index0 = 4'(issue0.b_index);
  assign read_addr0 = 6'(issue0.read_addr);
  assign read_addr1 = 6'(delay0[3].addend_addr);
  assign addend_index0 = 4'(delay0[3].addend_index);

  assign issue_valid1 = issue1.valid;
  assign issue_kind1 = issue1.kind;
  assign issue_first1 = issue1.first;
  assign issue_last1 = issue1.last;
  assign issue_conj1 = issue1.conj;
  assign issue_tag1 = issue1.tag;
  assign b_from_file1 = issue1.from_file;
  assign a_source1 = issue1.a_source;
  assign a_index1 = 4'(issue1.a_index);
  assign b_source1 = issue1.b_source;
  assign b_index1 = 4'(issue1.b_index);
  assign read_addr2 = 6'(issue1.read_addr);
  assign read_addr3 = 6'(delay1[3].addend_addr);
  assign addend_index1 = 4'(delay1[3].addend_index);

  // held diagonal write-back, in a cycle where the unit's scale stage is free
  logic inject0_next;
  logic inject1_next;
  logic inject_any;
  logic inject_busy0;
  logic inject_busy1;

  // an entry op issued five cycles ago reaches the last adder in the next cycle
  assign inject_busy0 = delay0[5].valid && delay0[5].writeback;
  assign inject_busy1 = delay1[5].valid && delay1[5].writeback;
  assign inject_any = !abort && busy && !ended && exponent_ready && !suppress && inject_count != 4'(N);
  assign inject0_next = inject_any && !inject_busy0;
  assign inject1_next = inject_any && inject_busy0 && !inject_busy1;

  // exponent from the largest diagonal value, a leading-one stage and then a running maximum
  logic [1:0]        diag_seen;
  logic [1:0]        diag_positive;
  logic [5:0]        diag_lead0;
  logic [5:0]        diag_lead1;
  logic [5:0]        lead;
  logic [5:0]        lead_next;
  logic signed [7:0] step;
  logic signed [7:0] target;
  logic [5:0]        new_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_seen <= '0;
      diag_positive <= '0;
    end else begin
      diag_seen[0] <= diag_valid0 && !abort;
      diag_seen[1] <= diag_valid1 && !abort;
      diag_positive[0] <= diag_valid0 && !abort && !diag_value0[48] && |diag_value0[47:0];
      diag_positive[1] <= diag_valid1 && !abort && !diag_value1[48] && |diag_value1[47:0];
    end
  end

  always_ff @(posedge clk) begin
    diag_lead0 <= leading_one(diag_value0[47:0]);
    diag_lead1 <= leading_one(diag_value1[47:0]);
  end

  always_comb begin
    lead_next = lead;
    if (diag_positive[0] && diag_lead0 > lead_next) begin
      lead_next = diag_lead0;
    end
    if (diag_positive[1] && diag_lead1 > lead_next) begin
      lead_next = diag_lead1;
    end
  end

  always_comb begin
    step = 8'(lead) - 8'sd34;
    target = 8'(exponent) + step;
    if (target < 8'sd0) begin
      new_exponent = 6'd0;
    end else if (target > 8'sd63) begin
      new_exponent = 6'd63;
    end else begin
      new_exponent = 6'(target);
    end
  end

  // each unit gets its own copy of the scale, write-back and division controls, one cycle behind, so that the copy can
  // sit beside the unit. The keep attribute stops synthesis from merging the two copies.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_shift0 <= '0;
      coef_shift0 <= '0;
      write_shift0 <= 6'd14;
      divide0 <= 1'b0;
      divide_step0 <= '0;
    end else begin
      entry_shift0 <= entry_shift;
      coef_shift0 <= coef_shift;
      write_shift0 <= write_shift;
      divide0 <= divide;
      divide_step0 <= divide_step;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_shift1 <= '0;
      coef_shift1 <= '0;
      write_shift1 <= 6'd14;
      divide1 <= 1'b0;
      divide_step1 <= '0;
    end else begin
      entry_shift1 <= entry_shift;
      coef_shift1 <= coef_shift;
      write_shift1 <= write_shift;
      divide1 <= divide;
      divide_step1 <= divide_step;
    end
  end

  // writes and update end, an op issued seven cycles ago writes in this cycle
  logic file_written;
  logic coef_written;
  logic in_flight;
  logic inject_flight;
  logic ended_now;

  assign write_enable = !suppress;
  assign file_written = !suppress && (write_valid0 || write_valid1);
  assign coef_written = coef_valid0 || coef_valid1;
  assign in_flight = (issue0.valid && issue0.kind != KIND_FILTER) || (issue1.valid && issue1.kind != KIND_FILTER)
                     || |history0 || |history1;
  assign ended_now = busy && !ended && head.phase == PHASE_END && !in_flight && !inject_flight
                     && (inject_count == 4'(N) || suppress || update_flags[FLAG_GAMMA_FLOOR]);
  assign stamp_next = (stamp == 16'hffff) ? stamp : stamp + 16'd1;

  // up to N = 8 the row drops bit 3 of inject_count, which is then set only at inject_count = N, when no inject
  // is valid
  logic [INDEX_BITS-1:0] inject_row;
  logic [ENTRY_BITS-1:0] inject_entry;
  logic [ENTRY_BITS-1:1] inject_entry_high;

  // bit 0 of entry_index(r, r) = r * N - r * (r - 1) / 2 follows from bits 1:0 of the row, so it is not held twice
  assign inject_entry = {inject_entry_high, inject_row[1] ^ (N % 2 == 1 && inject_row[0])};
  assign inject_index = 4'(inject_row);
  assign inject_tag = 6'(inject_entry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_flight <= 1'b0;
      inject_valid0 <= 1'b0;
      inject_valid1 <= 1'b0;
      inject_entry_high <= '0;
      inject_row <= '0;
    end else begin
      inject_valid0 <= inject0_next;
      inject_valid1 <= inject1_next;
      inject_flight <= inject0_next || inject1_next;
      inject_entry_high <= (ENTRY_BITS - 1)'(entry_index(inject_count, inject_count) >> 1);
      inject_row <= INDEX_BITS'(inject_count);
    end
  end

  // pass and filter control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      spacing <= 3'd0;
      filter_active <= 1'b0;
      filter_count <= 4'd0;
      error_delay <= '0;
      error_delay_run <= '0;
      error_delay_keep <= '0;
      pass_run <= 1'b0;
      pass_keep <= 1'b0;
    end else begin
      run_q <= cfg_run;
      if (pass_start) begin
        spacing <= 3'd7;
        filter_active <= 1'b1;
        filter_count <= 4'd1;
        pass_run <= run_q;
        pass_keep <= take_ready;
      end else begin
        if (spacing != 3'd0) begin
          spacing <= spacing - 3'd1;
        end
        if (filter_active) begin
          if (filter_count == 4'(NF0)) begin
            filter_active <= 1'b0;
          end else begin
            filter_count <= filter_count + 4'd1;
          end
        end
      end
      error_delay <= {error_delay[3:0], filter0_next && filter_tap == 4'(NF0 - 1)};
      error_delay_run <= {error_delay_run[3:1], pass_run};
      error_delay_keep <= {error_delay_keep[3:1], pass_keep};
    end
  end

  assign sample_advance = error_delay[0];
  assign error_load = error_delay[4];
  assign error_run = error_delay_run[4];
  assign error_keep = error_delay_keep[4];

  // update control
  logic [5:0] flags_next;
  logic       init_pulse;
  logic       pi_saturated;
  logic       coef_saturated;
  logic       cov_saturated;

  // the commit lands before the first filter issue of the pass, and a reload before the first update issue

  // w clears at the first pass after run rises, since the filter of an earlier pass may still be reading it,
  // so the staged set clears at once and is committed then
  logic clear_pending;

  assign coef_clear = run_rise;
  assign coef_commit = commit || (pass_start && clear_pending);
  assign coef_hidden = clear_pending;
  assign cov_init = init_pulse;

  // saturation flags are registered where they arrive, and join the flags a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pi_saturated <= 1'b0;
      coef_saturated <= 1'b0;
      cov_saturated <= 1'b0;
    end else begin
      pi_saturated <= (pi_write0 && pi_sat0) || (pi_write1 && pi_sat1);
      coef_saturated <= (coef_valid0 && coef_sat0) || (coef_valid1 && coef_sat1);
      cov_saturated <= !suppress && ((write_valid0 && write_sat0) || (write_valid1 && write_sat1));
    end
  end

  always_comb begin
    flags_next = update_flags;
    if (pi_saturated) begin
      flags_next[FLAG_PI_SAT] = 1'b1;
    end
    if (coef_saturated) begin
      flags_next[FLAG_W_SAT] = 1'b1;
    end
    if (cov_saturated) begin
      flags_next[FLAG_COV_SAT] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q <= 1'b0;
      take_q <= 1'b0;
      commit_q <= 1'b0;
      reload_q <= 1'b0;
      busy <= 1'b0;
      ended <= 1'b0;
      ended_pulse <= 1'b0;
      reinit_pending <= 1'b0;
      since_snapshot <= '0;
      exponent <= '0;
      update_k <= 4'd8;
      update_flags <= '0;
      stamp <= '0;
      last_write <= '0;
      head <= OP_END;
      ahead <= OP_END;
      third <= OP_END;
      fourth <= OP_END;
      head_op <= '0;
      ahead_op <= '0;
      pi_ready <= '0;
      gain_ready <= '0;
      recip_ready <= 1'b0;
      diag_issued <= 1'b0;
      diag_age <= '0;
      inject_count <= '0;
      exponent_ready <= 1'b0;
      diag_count <= '0;
      lead <= '0;
      positive <= 1'b0;
      entry_shift <= '0;
      coef_shift_high <= '0;
      divide <= 1'b0;
      divide_step_high <= '0;
      write_shift <= 6'd14;
      init_pulse <= 1'b0;
      clear_pending <= 1'b0;
      coef_keep <= 1'b0;
      recip_setup <= 1'b0;
      eng_overrun <= 1'b0;
      eng_update_cycles <= '0;
      eng_exponent <= '0;
      count_low <= '0;
      count_high <= '0;
      count_carry <= 1'b0;
    end else begin
      pass_q <= pass_start;
      take_q <= take;
      commit_q <= commit;
      reload_q <= reload;
      init_pulse <= reload;
      coef_keep <= 1'b0;
      recip_setup <= take_q;
      eng_overrun <= pass_start && overrun_ready;
      ended_pulse <= 1'b0;
      if (pass_q && clear_pending) begin
        clear_pending <= 1'b0;
      end

      if (cfg_reinit) begin
        reinit_pending <= 1'b1;
      end

      // progress of the update in flight
      head <= head_next;
      ahead <= ahead_next;
      third <= third_next;
      fourth <= fourth_next;
      head_op <= head_op_next;
      ahead_op <= ahead_op_next;
      pi_ready <= pi_ready_now;
      gain_ready <= gain_ready_now;
      update_flags <= flags_next;
      stamp <= stamp_next;
      if (file_written || coef_written) begin
        last_write <= stamp;
      end
      if (busy && recip_next) begin
        recip_ready <= !recip_floor;
        entry_shift <= 7'(7'sd50 - 7'(recip_z));
        coef_shift_high <= coef_shift_load[6:1];
        if (recip_floor) begin
          update_flags[FLAG_GAMMA_FLOOR] <= 1'b1;
          init_pulse <= 1'b1;
          coef_keep <= 1'b1;
          exponent <= cfg_init_e;
          last_write <= stamp_next;
        end else if (!divide) begin
          update_flags[FLAG_DIV_SKIP] <= 1'b1;
        end
      end
      if (issued_diag_last) begin
        diag_issued <= 1'b1;
        diag_age <= 2'd0;
      end else if (diag_age != 2'd3) begin
        diag_age <= diag_age + 2'd1;
      end
      if (inject0_next || inject1_next) begin
        inject_count <= inject_count + 4'd1;
      end
      diag_count <= diag_count + 4'(diag_seen[0]) + 4'(diag_seen[1]);
      lead <= lead_next;
      positive <= positive || diag_positive != 2'd0;
      if (exponent_now) begin
        exponent_ready <= 1'b1;
        if (!positive) begin
          update_flags[FLAG_COV_INDEF] <= 1'b1;
          init_pulse <= 1'b1;
          exponent <= cfg_init_e;
          last_write <= stamp_next;
        end else begin
          exponent <= new_exponent;
          write_shift <= 6'd34 + new_exponent - exponent;
        end
      end
      if (ended_now) begin
        ended <= 1'b1;
        ended_pulse <= 1'b1;
      end
      if (ended_pulse && last_write > eng_update_cycles) begin
        eng_update_cycles <= last_write;
      end

      // pass boundary, a cycle after the pass start
      if (pass_q && pass_run && !take_q) begin
        since_snapshot <= (since_snapshot == 6'h3f) ? since_snapshot : since_snapshot + 6'd1;
      end
      if (count_carry) begin
        count_high <= count_high + 16'd1;
        count_carry <= 1'b0;
      end
      if (commit_q) begin
        busy <= 1'b0;
        {count_carry, count_low} <= {1'b0, count_low} + 17'd1;
        eng_exponent <= exponent;
      end
      if (reload_q) begin
        reinit_pending <= 1'b0;
        exponent <= cfg_init_e;
      end
      if (take_q) begin
        busy <= 1'b1;
        ended <= 1'b0;
        pi_ready <= '0;
        gain_ready <= '0;
        since_snapshot <= '0;
        update_k <= (cfg_k < 4'd4) ? 4'd4 : cfg_k;
        divide <= start_exponent < cfg_ceil;
        divide_step_high <= (cfg_k < 4'd4) ? 2'd0 : cfg_k[3:2] - 2'd1;
        update_flags <= '0;
        stamp <= 16'd3;
        last_write <= '0;
        recip_ready <= 1'b0;
        diag_issued <= 1'b0;
        diag_age <= '0;
        inject_count <= '0;
        exponent_ready <= 1'b0;
          diag_count <= '0;
        lead <= '0;
        positive <= 1'b0;
      end

      // run edges
      if (abort) begin
        busy <= 1'b0;
        ended <= 1'b0;
        head <= OP_END;
        ahead <= OP_END;
        third <= OP_END;
        fourth <= OP_END;
        recip_ready <= 1'b0;
        exponent_ready <= 1'b0;
        diag_count <= '0;
        inject_count <= 4'(N);
      end
      if (run_rise) begin
        init_pulse <= 1'b1;
        clear_pending <= 1'b1;
        exponent <= cfg_init_e;
        eng_exponent <= cfg_init_e;
        eng_update_cycles <= '0;
        count_low <= '0;
        count_high <= '0;
        count_carry <= 1'b0;
      end
    end
  end

  // the gamma chain result stays in the accumulator while the reciprocal starts
  assign recip_start = busy && !abort && chain_valid1 && chain_kind1 == KIND_GAMMA;
  assign recip_exponent = exponent;
  assign recip_k = update_k;

  // chain ops stay inside their update, every pi element is written once, and the filter keeps u_mac0
  pi_issue_open0 : assert property (@(posedge clk) disable iff (!rst_n)
    issue0.valid && issue0.kind == KIND_PI |-> pi_open && !pi_ready[issue0.tag[3:0]]);
  pi_issue_open1 : assert property (@(posedge clk) disable iff (!rst_n)
    issue1.valid && issue1.kind == KIND_PI |-> pi_open && !pi_ready[issue1.tag[3:0]]);
  pi_write_open : assert property (@(posedge clk) disable iff (!rst_n) pi_write0 || pi_write1 |-> pi_open);
  pi_write_once0 : assert property (@(posedge clk) disable iff (!rst_n) pi_write0 |-> !pi_ready[chain_tag0[3:0]]);
  pi_write_once1 : assert property (@(posedge clk) disable iff (!rst_n) pi_write1 |-> !pi_ready[chain_tag1[3:0]]);
  pi_all_written : assert property (@(posedge clk) disable iff (!rst_n) ended_now |-> !pi_open && &pi_ready);
  filter_first0 : assert property (@(posedge clk) disable iff (!rst_n)
    $past(filter0_next) |-> issue0.valid && issue0.kind == KIND_FILTER);
  filter_first1 : assert property (@(posedge clk) disable iff (!rst_n)
    $past(filter1_next) |-> issue1.valid && issue1.kind == KIND_FILTER);

  r0_pi_read : cover property (@(posedge clk) disable iff (!rst_n) issue0.valid && issue0.kind == KIND_PI);
  row_take_over : cover property (@(posedge clk) disable iff (!rst_n) take_over);
  copy_squash0 : cover property (@(posedge clk) disable iff (!rst_n) squash0);
  copy_squash1 : cover property (@(posedge clk) disable iff (!rst_n) squash1);
  for (genvar c = 0; c < N; c++) begin : g_pass_in_row
    pass_in_row : cover property (@(posedge clk) disable iff (!rst_n)
      pass_start && row0_held && col0 == INDEX_BITS'(c));
  end

endmodule
