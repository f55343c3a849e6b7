// ---------------------------------------------------------------------------
// epd_cmac_lane.sv  Complex MAC lane for one factorization job
// ---------------------------------------------------------------------------

module epd_cmac_lane (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // Job dispatch
  output logic               job_ready,
  input  logic               job_valid,
  input  logic               job_parity,
  input  logic [2:0]         job_slot,
  input  logic [1:0]         job_iter,
  input  logic [31:0]        job_n0,
  input  logic [15:0]        job_modulation,
  input  logic [7:0]         job_beta,

  // Store reads
  output logic               gram_request,
  output logic               gram_parity,
  output logic [7:0]         gram_address,
  input  logic               gram_grant,
  input  logic [63:0]        gram_rdata0,
  input  logic [63:0]        gram_rdata1,
  output logic               mf_request,
  output logic [6:0]         mf_address,
  input  logic               mf_grant,
  input  logic [63:0]        mf_rdata,
  output logic               prior_request,
  output logic [6:0]         prior_address,
  input  logic               prior_grant,
  input  logic [63:0]        prior_mean_rdata,
  input  logic [63:0]        prior_prec_rdata,

  // Reciprocal
  output logic               recip_request,
  output logic [31:0]        recip_x,
  output logic               recip_kind,
  input  logic               recip_grant,
  input  logic               recip_valid,
  input  logic               recip_valid_kind,
  input  logic [15:0]        recip_r,
  input  logic [4:0]         recip_n,

  // Layer results
  output logic               result_busy,
  output logic [3:0]         result_count,
  output logic [3:0]         result_emitted,
  output logic [17:0]        result_p,
  output logic signed [17:0] result_mu_re,
  output logic signed [17:0] result_mu_im,
  output logic signed [17:0] result_gd,
  output logic               result_parity,
  output logic [2:0]         result_slot,
  output logic [1:0]         result_iter,
  output logic [15:0]        result_modulation,
  output logic [7:0]         result_beta,
  output logic [16:0]        result_lp1,
  output logic [15:0]        result_r0,
  output logic [4:0]         result_n0s,
  output logic [16:0]        result_r0l,
  output logic               result_pclamp,
  input  logic               result_taken
);

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------

  localparam logic [3:0] KIND_NOP = 4'd0;
  localparam logic [3:0] KIND_OD  = 4'd1;
  localparam logic [3:0] KIND_CM  = 4'd2;
  localparam logic [3:0] KIND_MT  = 4'd3;
  localparam logic [3:0] KIND_DG  = 4'd4;
  localparam logic [3:0] KIND_PT  = 4'd5;
  localparam logic [3:0] KIND_SC  = 4'd6;

  localparam logic [2:0] HALF_NONE = 3'd0;
  localparam logic [2:0] HALF_SCL  = 3'd1;
  localparam logic [2:0] HALF_NS   = 3'd2;
  localparam logic [2:0] HALF_W    = 3'd3;
  localparam logic [2:0] HALF_R0L  = 3'd4;

  // A job is taken once the running program is this far, so that its loads
  // can follow the last layer sums without a gap.
  localparam logic [7:0] ACCEPT_POSITION = 8'd184;

  localparam logic signed [17:0] LOG2E_Q14 = 18'sd23637;
  localparam logic signed [17:0] VALUE_MAX = 18'sd131071;
  localparam logic signed [17:0] VALUE_MIN = -18'sd131072;
  localparam logic [17:0]        PIVOT_MIN = 18'd32;

  // -------------------------------------------------------------------------
  // Clock gate
  // -------------------------------------------------------------------------

  logic lane_clk;
  logic has_run_job;
  logic has_load_job;

  epd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset | has_run_job | has_load_job | job_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // -------------------------------------------------------------------------
  // Storage
  // -------------------------------------------------------------------------

  // T holds the strict lower triangle: M = L^-1 left of the current pivot
  // column, A in and right of it. B holds b, then w, then the layer mean.
  // D holds the diagonal of A, then P. L holds the current column of L,
  // then N during the layer sums.
  logic signed [17:0] t_re [28];
  logic signed [17:0] t_im [28];
  logic signed [17:0] b_re [8];
  logic signed [17:0] b_im [8];
  logic signed [17:0] d_value [8];
  logic signed [17:0] l_re [1:7];
  logic signed [17:0] l_im [1:7];
  logic [15:0]        r_mantissa [8];
  logic [4:0]         r_shift [8];
  logic signed [17:0] gd_value [8];

  // -------------------------------------------------------------------------
  // Job descriptors
  // -------------------------------------------------------------------------

  logic        load_parity_q;
  logic [2:0]  load_slot;
  logic [1:0]  load_iter;
  logic [31:0] load_n0;
  logic [15:0] load_modulation;
  logic [7:0]  load_beta;
  logic [16:0] load_lp1;
  logic        load_pclamp;

  logic        run_parity;
  logic [2:0]  run_slot;
  logic [1:0]  run_iter;
  logic [15:0] run_modulation;
  logic [7:0]  run_beta;
  logic [16:0] run_lp1;
  logic        run_pclamp;
  logic [15:0] run_r0;
  logic [4:0]  run_n0s;
  logic [16:0] run_r0l;
  logic        n0_valid;

  logic [3:0]  emitted;
  logic [3:0]  p_count;
  logic [3:0]  m_count;

  logic        running;
  logic [7:0]  fetch_address;
  logic        start_program;
  logic        loads_complete;

  logic [21:0] n0_rounded;
  logic [16:0] job_lp1;

  assign n0_rounded = 22'((33'(job_n0) + 33'd1024) >> 11);
  assign job_lp1    = (n0_rounded > 22'd131071) ? 17'd131071 : n0_rounded[16:0];

  assign job_ready = !has_load_job && (!running || fetch_address > ACCEPT_POSITION);

  // Load descriptor
  logic load_clk;

  // The dispatch strobe comes from the array's lane select, which also
  // opens the lane gate, so it cannot be registered inside the lane.
  epd_clock_gate u_gate_load (
    .clk         (clk),
    .enable      (job_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_parity_q   <= job_parity;
    load_slot       <= job_slot;
    load_iter       <= job_iter;
    load_n0         <= job_n0;
    load_modulation <= job_modulation;
    load_beta       <= job_beta;
    load_lp1        <= job_lp1;
  end

  // Run descriptor
  logic run_clk;

  epd_clock_gate u_gate_run (
    .clk         (clk),
    .enable      (start_program),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_parity     <= load_parity_q;
    run_slot       <= load_slot;
    run_iter       <= load_iter;
    run_modulation <= load_modulation;
    run_beta       <= load_beta;
    run_lp1        <= load_lp1;
  end

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      has_load_job <= 1'b0;
    end else if (job_valid) begin
      has_load_job <= 1'b1;
    end else if (start_program) begin
      has_load_job <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      has_run_job <= 1'b0;
    end else if (start_program) begin
      has_run_job <= 1'b1;
    end else if (result_taken && emitted == 4'd7) begin
      has_run_job <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      emitted <= '0;
    end else if (start_program) begin
      emitted <= '0;
    end else if (result_taken) begin
      emitted <= emitted + 4'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Program fetch
  // -------------------------------------------------------------------------

  logic [23:0] program_word;

  // The fetch address rests at 0 between programs, so the first word is
  // ready when a program starts.
  epd_lane_program u_program (
    .address (fetch_address),
    .word    (program_word)
  );

  logic [3:0] word_kind;
  logic [5:0] word_ya;
  logic [5:0] word_yb;
  logic [2:0] ya_row;
  logic [2:0] ya_column;
  logic [2:0] yb_row;
  logic [2:0] yb_column;

  assign word_kind = program_word[3:0];
  assign word_ya   = program_word[9:4];
  assign word_yb   = program_word[15:10];

  epd_lane_position u_ya_position (
    .index  (word_ya),
    .row    (ya_row),
    .column (ya_column)
  );

  epd_lane_position u_yb_position (
    .index  (word_yb),
    .row    (yb_row),
    .column (yb_column)
  );

  // Fetched operation
  logic [3:0]  op_kind;
  logic [35:0] op_ya_select;
  logic [35:0] op_yb_select;
  logic [15:0] op_xa_select;
  logic [7:0]  op_xb_select;
  logic [2:0]  op_ya_row;
  logic [2:0]  op_yb_row;
  logic [2:0]  op_layer;
  logic [5:0]  op_yb;
  logic [2:0]  op_ra;
  logic [2:0]  op_rb;
  logic [2:0]  op_half_a;
  logic [2:0]  op_half_b;
  logic        op_valid_a;
  logic        op_valid_b;
  logic        op_pivot;
  logic        op_first;
  logic        op_last;
  logic        op_copy;
  logic        op_end;

  logic [2:0]  word_half_a;
  logic [2:0]  word_half_b;
  logic [2:0]  word_xa_row;
  logic        word_scale;

  assign word_scale  = word_kind == KIND_SC;
  assign word_half_a = word_scale ? program_word[18:16] : HALF_NONE;
  assign word_half_b = word_scale ? program_word[21:19] : HALF_NONE;
  assign word_xa_row = (word_kind == KIND_OD || word_kind == KIND_CM) ? yb_row : ya_row;

  logic issue;
  logic stall;
  logic fetch_next;

  assign fetch_next = start_program || issue;

  always_ff @(posedge lane_clk) begin
    if (fetch_next) begin
      op_kind      <= word_kind;
      op_ya_select <= 36'd1 << word_ya;
      op_yb_select <= 36'd1 << word_yb;
      if (word_kind == KIND_MT) begin
        op_xa_select <= 16'd256 << word_xa_row;
      end else begin
        op_xa_select <= 16'd1 << word_xa_row;
      end
      op_xb_select <= 8'd1 << yb_row;
      op_ya_row    <= ya_row;
      op_yb_row    <= yb_row;
      op_layer     <= ya_column;
      op_yb        <= word_yb;
      op_ra        <= (word_half_a == HALF_SCL || !word_scale) ? ya_column : ya_row;
      op_rb        <= (word_half_b == HALF_SCL) ? yb_column : yb_row;
      op_half_a    <= word_half_a;
      op_half_b    <= word_half_b;
      op_valid_a   <= !word_scale && program_word[16];
      op_valid_b   <= !word_scale && program_word[17];
      op_pivot     <= !word_scale && program_word[18];
      op_first     <= !word_scale && program_word[19];
      op_last      <= !word_scale && program_word[20];
      op_copy      <= program_word[22];
      op_end       <= program_word[23];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      running       <= 1'b0;
      fetch_address <= '0;
    end else if (start_program) begin
      running       <= 1'b1;
      fetch_address <= 8'd1;
    end else if (issue) begin
      running       <= !op_end;
      fetch_address <= op_end ? 8'd0 : fetch_address + 8'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Reciprocal requests and results
  // -------------------------------------------------------------------------

  logic        pivot_request;
  logic [17:0] pivot_x;
  logic [2:0]  pivot_index;
  logic        n0_request;
  logic [7:0]  r_valid;

  logic        set_pivot;
  logic [17:0] set_pivot_x;
  logic [2:0]  set_pivot_index;
  logic        pivot_arrives;
  logic        n0_arrives;

  assign pivot_arrives = recip_valid && !recip_valid_kind;
  assign n0_arrives    = recip_valid && recip_valid_kind;

  assign recip_request = pivot_request || n0_request;
  assign recip_kind    = !pivot_request;
  // The N0 request is made at the start of the program, long before the
  // next job can be taken, so the load descriptor still holds its N0.
  assign recip_x       = pivot_request ? {14'd0, pivot_x} : load_n0;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      pivot_request <= 1'b0;
    end else if (set_pivot) begin
      pivot_request <= 1'b1;
    end else if (recip_grant && pivot_request) begin
      pivot_request <= 1'b0;
    end
  end

  // Pivot request
  logic       pivot_clk;
  logic [7:0] pivot_select;

  epd_clock_gate u_gate_pivot (
    .clk         (clk),
    .enable      (set_pivot),
    .test_enable (scan_en),
    .gated_clk   (pivot_clk)
  );

  always_ff @(posedge pivot_clk) begin
    pivot_x      <= set_pivot_x;
    pivot_index  <= set_pivot_index;
    pivot_select <= 8'd1 << set_pivot_index;
  end

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      n0_request <= 1'b0;
    end else if (start_program) begin
      n0_request <= 1'b1;
    end else if (recip_grant && !pivot_request) begin
      n0_request <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      r_valid  <= '0;
      n0_valid <= 1'b0;
    end else begin
      if (start_program) begin
        r_valid[7:1] <= '0;
        n0_valid     <= 1'b0;
      end
      if (set_pivot && set_pivot_index == 3'd0) begin
        r_valid[0] <= 1'b0;
      end
      if (pivot_arrives) begin
        r_valid[pivot_index] <= 1'b1;
      end
      if (n0_arrives) begin
        n0_valid <= 1'b1;
      end
    end
  end

  // Reciprocal entries
  logic [7:0] r_clk;

  for (genvar e = 0; e < 8; e++) begin : g_r
    epd_clock_gate u_gate_r (
      .clk         (clk),
      .enable      (pivot_arrives && pivot_select[e]),
      .test_enable (scan_en),
      .gated_clk   (r_clk[e])
    );

    logic [15:0] entry_mantissa;
    logic [4:0]  entry_shift;

    always_ff @(posedge r_clk[e]) begin
      entry_mantissa <= recip_r;
      entry_shift    <= recip_n;
    end

    assign r_mantissa[e] = entry_mantissa;
    assign r_shift[e]    = entry_shift;
  end

  // Noise reciprocal
  logic r0_clk;

  epd_clock_gate u_gate_r0 (
    .clk         (clk),
    .enable      (n0_arrives),
    .test_enable (scan_en),
    .gated_clk   (r0_clk)
  );

  always_ff @(posedge r0_clk) begin
    run_r0  <= recip_r;
    run_n0s <= recip_n;
  end

  // -------------------------------------------------------------------------
  // Issue
  // -------------------------------------------------------------------------

  logic        ra_ready;
  logic        rb_ready;
  logic [15:0] ra_mantissa;
  logic [4:0]  ra_shift;
  logic [15:0] rb_mantissa;
  logic [4:0]  rb_shift;

  // A reciprocal that arrives in this cycle is used straight from the
  // response register.
  always_comb begin
    if (op_half_a == HALF_R0L) begin
      ra_ready    = n0_valid;
      ra_mantissa = run_r0;
      ra_shift    = 5'd11;
    end else if (pivot_arrives && pivot_index == op_ra) begin
      ra_ready    = 1'b1;
      ra_mantissa = recip_r;
      ra_shift    = recip_n;
    end else begin
      ra_ready    = r_valid[op_ra];
      ra_mantissa = r_mantissa[op_ra];
      ra_shift    = r_shift[op_ra];
    end
    if (op_half_b == HALF_R0L) begin
      rb_ready    = n0_valid;
      rb_mantissa = run_r0;
      rb_shift    = 5'd11;
    end else if (pivot_arrives && pivot_index == op_rb) begin
      rb_ready    = 1'b1;
      rb_mantissa = recip_r;
      rb_shift    = recip_n;
    end else begin
      rb_ready    = r_valid[op_rb];
      rb_mantissa = r_mantissa[op_rb];
      rb_shift    = r_shift[op_rb];
    end
  end

  assign stall = (op_half_a != HALF_NONE && !ra_ready) || (op_half_b != HALF_NONE && !rb_ready);
  assign issue = running && !stall;

  // Operand ports
  logic signed [17:0] ya_re;
  logic signed [17:0] ya_im;
  logic signed [17:0] yb_re;
  logic signed [17:0] yb_im;
  logic signed [17:0] xa_re;
  logic signed [17:0] xa_im;
  logic signed [17:0] xb_re;
  logic signed [17:0] xb_im;
  logic signed [17:0] da_value;
  logic signed [17:0] db_value;

  always_comb begin
    ya_re = '0;
    ya_im = '0;
    yb_re = '0;
    yb_im = '0;
    for (int e = 0; e < 28; e++) begin
      ya_re = ya_re | (t_re[e] & {18{op_ya_select[e]}});
      ya_im = ya_im | (t_im[e] & {18{op_ya_select[e]}});
      yb_re = yb_re | (t_re[e] & {18{op_yb_select[e]}});
      yb_im = yb_im | (t_im[e] & {18{op_yb_select[e]}});
    end
    for (int e = 0; e < 8; e++) begin
      ya_re = ya_re | (b_re[e] & {18{op_ya_select[28 + e]}});
      ya_im = ya_im | (b_im[e] & {18{op_ya_select[28 + e]}});
      yb_re = yb_re | (b_re[e] & {18{op_yb_select[28 + e]}});
      yb_im = yb_im | (b_im[e] & {18{op_yb_select[28 + e]}});
    end
  end

  always_comb begin
    xa_re = '0;
    xa_im = '0;
    xb_re = '0;
    xb_im = '0;
    for (int e = 1; e < 8; e++) begin
      xa_re = xa_re | (l_re[e] & {18{op_xa_select[e]}});
      xa_im = xa_im | (l_im[e] & {18{op_xa_select[e]}});
      xb_re = xb_re | (l_re[e] & {18{op_xb_select[e]}});
      xb_im = xb_im | (l_im[e] & {18{op_xb_select[e]}});
    end
    for (int e = 0; e < 8; e++) begin
      xa_re = xa_re | (b_re[e] & {18{op_xa_select[8 + e]}});
      xa_im = xa_im | (b_im[e] & {18{op_xa_select[8 + e]}});
    end
  end

  assign da_value = d_value[op_ya_row];
  assign db_value = d_value[op_yb_row];

  // Stage 1 registers
  logic               s1_valid;
  logic [3:0]         s1_kind;
  logic signed [17:0] s1_a [4];
  logic signed [17:0] s1_b [4];
  logic signed [17:0] s1_acc_re;
  logic signed [17:0] s1_acc_im;
  logic [15:0]        s1_q_mantissa;
  logic [4:0]         s1_shift_a;
  logic [4:0]         s1_shift_b;
  logic [2:0]         s1_half_a;
  logic [2:0]         s1_half_b;
  logic               s1_valid_b;
  logic               s1_pivot;
  logic               s1_first;
  logic               s1_last;
  logic [2:0]         s1_row_a;
  logic [2:0]         s1_row_b;
  logic [2:0]         s1_layer;
  logic [5:0]         s1_yb;

  logic               full_kind;
  logic               pair_kind;
  logic               scale_kind;

  assign full_kind  = op_kind == KIND_OD || op_kind == KIND_CM || op_kind == KIND_MT;
  assign pair_kind  = op_kind == KIND_DG || op_kind == KIND_PT;
  assign scale_kind = op_kind == KIND_SC;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue && op_kind != KIND_NOP;
    end
  end

  always_ff @(posedge lane_clk) begin
    s1_kind    <= op_kind;
    s1_half_a  <= op_half_a;
    s1_half_b  <= op_half_b;
    s1_valid_b <= op_valid_b;
    s1_pivot   <= op_pivot;
    s1_first   <= op_first;
    s1_last    <= op_last;
    s1_row_a   <= op_ya_row;
    s1_row_b   <= op_yb_row;
    s1_layer   <= op_layer;
    s1_yb      <= op_yb;

    if (scale_kind) begin
      s1_a[0] <= $signed({2'b00, ra_mantissa});
      s1_a[1] <= $signed({2'b00, ra_mantissa});
      s1_a[2] <= $signed({2'b00, rb_mantissa});
      s1_a[3] <= $signed({2'b00, rb_mantissa});
    end else if (pair_kind) begin
      s1_a[0] <= op_valid_a ? xa_re : 18'sd0;
      s1_a[1] <= op_valid_a ? xa_im : 18'sd0;
      s1_a[2] <= op_valid_b ? xb_re : 18'sd0;
      s1_a[3] <= op_valid_b ? xb_im : 18'sd0;
    end else begin
      s1_a[0] <= xa_re;
      s1_a[1] <= xa_im;
      s1_a[2] <= xa_im;
      s1_a[3] <= xa_re;
    end

    if (op_half_a == HALF_R0L) begin
      s1_b[0] <= LOG2E_Q14;
      s1_b[1] <= 18'sd0;
    end else begin
      s1_b[0] <= ya_re;
      s1_b[1] <= ya_im;
    end
    if (full_kind) begin
      s1_b[2] <= ya_re;
      s1_b[3] <= ya_im;
    end else if (op_half_b == HALF_R0L) begin
      s1_b[2] <= LOG2E_Q14;
      s1_b[3] <= 18'sd0;
    end else begin
      s1_b[2] <= yb_re;
      s1_b[3] <= yb_im;
    end

    if (op_kind == KIND_DG) begin
      s1_acc_re <= da_value;
      s1_acc_im <= db_value;
    end else begin
      s1_acc_re <= yb_re;
      s1_acc_im <= yb_im;
    end

    s1_q_mantissa <= ra_mantissa;
    if (op_kind == KIND_PT) begin
      s1_shift_a <= ra_shift;
    end else if (op_half_a == HALF_R0L) begin
      s1_shift_a <= 5'd13;
    end else begin
      s1_shift_a <= ra_shift + 5'd2;
    end
    if (op_half_b == HALF_R0L) begin
      s1_shift_b <= 5'd13;
    end else begin
      s1_shift_b <= rb_shift + 5'd2;
    end
  end

  // Column copy into M as sat(-L)
  logic [2:0]         copy_column;
  logic signed [17:0] negated_re [1:7];
  logic signed [17:0] negated_im [1:7];
  logic               copy_now;

  assign copy_now = issue && op_copy;

  always_comb begin
    for (int e = 1; e < 8; e++) begin
      negated_re[e] = (l_re[e] == VALUE_MIN) ? VALUE_MAX : -l_re[e];
      negated_im[e] = (l_im[e] == VALUE_MIN) ? VALUE_MAX : -l_im[e];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (start_program) begin
      copy_column <= '0;
    end else if (copy_now) begin
      copy_column <= copy_column + 3'd1;
    end
  end

  // Copy strobes by column, set as a copy word is fetched. A copy word that
  // waits for a reciprocal copies on every cycle that it waits, because the
  // stall is known too late for a gate enable. Nothing reads T before the
  // word issues, and the issue cycle writes last.
  logic [6:0] copy_write;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      copy_write <= '0;
    end else if (start_program) begin
      copy_write <= 7'(program_word[22]);
    end else if (issue) begin
      copy_write <= (program_word[22] && !op_end) ? 7'(8'd1 << (copy_column + 3'(op_copy))) : 7'd0;
    end
  end

  // -------------------------------------------------------------------------
  // Stage 1: products
  // -------------------------------------------------------------------------

  logic               s2_valid;
  logic [3:0]         s2_kind;
  logic signed [35:0] s2_product [4];
  logic signed [31:0] s2_fixed0;
  logic signed [31:0] s2_fixed1;
  logic               s2_use_sp;
  logic               s2_use_sm;
  logic [1:0]         s2_coefficient [4];
  logic [1:0]         s2_coefficient1 [4];
  logic [2:0]         s2_correction0;
  logic [2:0]         s2_correction1;
  logic [4:0]         s2_shift_a;
  logic [4:0]         s2_shift_b;
  logic [2:0]         s2_half_a;
  logic [2:0]         s2_half_b;
  logic               s2_valid_b;
  logic               s2_pivot;
  logic               s2_last;
  logic [2:0]         s2_row_a;
  logic [2:0]         s2_row_b;
  logic [2:0]         s2_layer;
  logic [5:0]         s2_yb;

  // q = usat(rnd(8192 r, n + 3), 18) for the first term of a layer. A
  // clamped pivot has n from 5 to 16, where this equals
  // usat(rnd(64 r, n - 4), 18).
  logic [21:0] q_shifted;
  logic [21:0] q_rounded;
  logic [17:0] q_value;

  assign q_shifted = {s1_q_mantissa, 6'd0} >> (s1_shift_a - 5'd5);
  assign q_rounded = (q_shifted + 22'd1) >> 1;
  assign q_value   = (q_rounded > 22'd262143) ? 18'd262143 : q_rounded[17:0];

  logic [1:0]         coefficient [4];
  logic [1:0]         coefficient1 [4];
  logic [2:0]         correction0;
  logic [2:0]         correction1;

  // Product coefficients of the two sums, decoded one stage ahead.
  // Codes: 0 zero, 1 add, 2 subtract.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      coefficient[m]  = 2'd0;
      coefficient1[m] = 2'd0;
    end
    case (s1_kind)
      KIND_OD: begin
        coefficient[0]  = 2'd2;
        coefficient[1]  = 2'd2;
        coefficient1[2] = 2'd2;
        coefficient1[3] = 2'd1;
      end
      KIND_CM: begin
        coefficient[0]  = 2'd2;
        coefficient[1]  = 2'd1;
        coefficient1[2] = 2'd2;
        coefficient1[3] = 2'd2;
      end
      KIND_MT: begin
        coefficient[0]  = 2'd1;
        coefficient[1]  = 2'd1;
        coefficient1[2] = 2'd1;
        coefficient1[3] = 2'd2;
      end
      KIND_DG: begin
        coefficient[0]  = 2'd2;
        coefficient[1]  = 2'd2;
        coefficient1[2] = 2'd2;
        coefficient1[3] = 2'd2;
      end
      KIND_PT: begin
        coefficient[0] = 2'd1;
        coefficient[1] = 2'd1;
        coefficient[2] = 2'd1;
        coefficient[3] = 2'd1;
      end
      KIND_SC: begin
        coefficient[0]  = 2'd1;
        coefficient1[1] = 2'd1;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    correction0 = '0;
    correction1 = '0;
    for (int m = 0; m < 4; m++) begin
      if (coefficient[m] == 2'd2) begin
        correction0 = correction0 + 3'd1;
      end
      if (coefficient1[m] == 2'd2) begin
        correction1 = correction1 + 3'd1;
      end
    end
  end

  // Fixed sum bases
  logic signed [31:0] fixed0;
  logic signed [31:0] fixed1;

  always_comb begin
    fixed0 = 32'sd0;
    fixed1 = 32'sd0;
    case (s1_kind)
      KIND_OD, KIND_CM, KIND_DG, KIND_MT: begin
        fixed0 = 32'(s1_acc_re) <<< 13;
        fixed1 = 32'(s1_acc_im) <<< 13;
      end
      KIND_PT: begin
        fixed0 = $signed({1'b0, q_value, 13'd0});
      end
      default: begin
      end
    endcase
  end

  logic s2_sp_write;
  logic s2_sm_write;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      s2_valid    <= 1'b0;
      s2_sp_write <= 1'b0;
      s2_sm_write <= 1'b0;
    end else begin
      s2_valid    <= s1_valid;
      s2_sp_write <= s1_valid && s1_kind == KIND_PT;
      s2_sm_write <= s1_valid && s1_kind == KIND_MT;
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int m = 0; m < 4; m++) begin
      s2_product[m] <= s1_a[m] * s1_b[m];
    end
    s2_kind         <= s1_kind;
    s2_fixed0       <= fixed0;
    s2_fixed1       <= fixed1;
    s2_use_sp       <= s1_kind == KIND_PT && !s1_first;
    s2_use_sm       <= s1_kind == KIND_MT && !s1_first;
    s2_coefficient  <= coefficient;
    s2_coefficient1 <= coefficient1;
    s2_correction0  <= correction0;
    s2_correction1  <= correction1;
    s2_shift_a      <= s1_shift_a;
    s2_shift_b      <= s1_shift_b;
    s2_half_a       <= s1_half_a;
    s2_half_b       <= s1_half_b;
    s2_valid_b      <= s1_valid_b;
    s2_pivot        <= s1_pivot;
    s2_last         <= s1_last;
    s2_row_a        <= s1_row_a;
    s2_row_b        <= s1_row_b;
    s2_layer        <= s1_layer;
    s2_yb           <= s1_yb;
  end

  // -------------------------------------------------------------------------
  // Stage 2: product sums and accumulation
  // -------------------------------------------------------------------------

  logic signed [39:0] product [4];
  logic signed [39:0] base0;
  logic signed [39:0] base1;
  logic signed [39:0] sum0;
  logic signed [39:0] sum1;
  logic signed [39:0] sum2;
  logic signed [39:0] sum3;
  logic signed [39:0] sp_acc;
  logic signed [39:0] sm_re_acc;
  logic signed [39:0] sm_im_acc;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      product[m] = 40'(s2_product[m]);
    end
  end

  // A subtracted product enters inverted and its +1 is added in the
  // correction constant, so that each sum is one carry-save tree with a
  // single carry-propagate adder.
  function automatic logic signed [39:0] term(input logic signed [39:0] value, input logic [1:0] code);
    case (code)
      2'd1:    term = value;
      2'd2:    term = ~value;
      default: term = 40'sd0;
    endcase
  endfunction

  always_comb begin
    if (s2_use_sp) begin
      base0 = sp_acc;
      base1 = 40'sd0;
    end else if (s2_use_sm) begin
      base0 = sm_re_acc;
      base1 = sm_im_acc;
    end else begin
      base0 = 40'(s2_fixed0);
      base1 = 40'(s2_fixed1);
    end
  end

  assign sum0 = base0 + $signed({37'd0, s2_correction0}) + term(product[0], s2_coefficient[0]) + term(product[1], s2_coefficient[1])
              + term(product[2], s2_coefficient[2]) + term(product[3], s2_coefficient[3]);
  assign sum1 = base1 + $signed({37'd0, s2_correction1}) + term(product[1], s2_coefficient1[1]) + term(product[2], s2_coefficient1[2])
              + term(product[3], s2_coefficient1[3]);
  assign sum2 = product[2];
  assign sum3 = product[3];

  // Accumulators
  logic sp_clk;
  logic sm_clk;

  epd_clock_gate u_gate_sp (
    .clk         (clk),
    .enable      (s2_sp_write),
    .test_enable (scan_en),
    .gated_clk   (sp_clk)
  );

  epd_clock_gate u_gate_sm (
    .clk         (clk),
    .enable      (s2_sm_write),
    .test_enable (scan_en),
    .gated_clk   (sm_clk)
  );

  always_ff @(posedge sp_clk) begin
    sp_acc <= sum0;
  end

  always_ff @(posedge sm_clk) begin
    sm_re_acc <= sum0;
    sm_im_acc <= sum1;
  end

  // Sums and products before rounding
  logic signed [39:0] s3_sum [4];
  logic [4:0]         s3_shift_a;
  logic [4:0]         s3_shift_b;
  logic               s3_valid;
  logic [3:0]         s3_kind;
  logic               s3_pivot;
  logic               s3_last;
  logic [2:0]         s3_row_a;
  logic [35:0]        s3_tb_write;
  logic [7:0]         s3_bb_write;
  logic [7:0]         s3_la_write;
  logic [7:0]         s3_lb_write;
  logic [7:0]         s3_da_write;
  logic [7:0]         s3_db_write;
  logic               s3_r0l_a;
  logic               s3_r0l_b;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    s3_sum[0] <= sum0;
    s3_sum[1] <= sum1;
    s3_sum[2] <= sum2;
    s3_sum[3] <= sum3;
    if (s2_kind == KIND_SC) begin
      s3_shift_a <= s2_shift_a;
      s3_shift_b <= s2_shift_b;
    end else begin
      s3_shift_a <= 5'd12;
      s3_shift_b <= 5'd12;
    end
    s3_kind  <= s2_kind;
    s3_pivot <= s2_pivot;
    s3_last  <= s2_last;
    s3_row_a <= s2_row_a;
  end

  // Write enables, decoded one stage ahead
  always_ff @(posedge lane_clk) begin
    s3_tb_write <= '0;
    s3_bb_write <= '0;
    s3_la_write <= '0;
    s3_lb_write <= '0;
    s3_da_write <= '0;
    s3_db_write <= '0;
    s3_r0l_a    <= 1'b0;
    s3_r0l_b    <= 1'b0;
    if (s2_valid) begin
      case (s2_kind)
        KIND_OD, KIND_CM: begin
          s3_tb_write <= 36'd1 << s2_yb;
        end
        KIND_MT: begin
          if (s2_last) begin
            s3_tb_write <= 36'd1 << (6'd28 + 6'(s2_layer));
          end
        end
        KIND_DG: begin
          s3_da_write <= 8'd1 << s2_row_a;
          if (s2_valid_b) begin
            s3_db_write <= 8'd1 << s2_row_b;
          end
        end
        KIND_PT: begin
          if (s2_last) begin
            s3_da_write <= 8'd1 << s2_layer;
          end
        end
        KIND_SC: begin
          if (s2_half_a == HALF_SCL || s2_half_a == HALF_NS) begin
            s3_la_write <= 8'd1 << s2_row_a;
          end
          if (s2_half_a == HALF_W) begin
            s3_tb_write <= 36'd1 << (6'd28 + 6'(s2_row_a));
          end
          if (s2_half_b == HALF_SCL || s2_half_b == HALF_NS) begin
            s3_lb_write <= 8'd1 << s2_row_b;
          end
          if (s2_half_b == HALF_W) begin
            s3_bb_write <= 8'd1 << s2_row_b;
          end
          s3_r0l_a <= s2_half_a == HALF_R0L;
          s3_r0l_b <= s2_half_b == HALF_R0L;
        end
        default: begin
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Stage 3: scaling shift, rounding and saturation
  // -------------------------------------------------------------------------

  logic signed [27:0] shifted [4];
  logic signed [27:0] rounded [4];
  logic signed [17:0] out_value [4];
  logic [17:0]        p_value;
  logic               pivot_clamped;
  logic [17:0]        pivot_value;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      shifted[lane] = 28'(s3_sum[lane] >>> ((lane < 2) ? s3_shift_a : s3_shift_b));
      rounded[lane] = (shifted[lane] + 28'sd1) >>> 1;
      if (rounded[lane] > 28'sd131071) begin
        out_value[lane] = VALUE_MAX;
      end else if (rounded[lane] < -28'sd131072) begin
        out_value[lane] = VALUE_MIN;
      end else begin
        out_value[lane] = rounded[lane][17:0];
      end
    end
    if (rounded[0] < 28'sd0) begin
      p_value = 18'd0;
    end else if (rounded[0] > 28'sd262143) begin
      p_value = 18'd262143;
    end else begin
      p_value = rounded[0][17:0];
    end
    pivot_clamped = rounded[0] < 28'sd32;
    pivot_value   = pivot_clamped ? PIVOT_MIN : out_value[0];
  end

  // -------------------------------------------------------------------------
  // Loads
  // -------------------------------------------------------------------------

  logic [3:0] free_level;

  assign free_level = has_run_job ? emitted : 4'd8;

  // Gram word order. A word is read once the running job has emitted
  // every layer whose values the word overwrites.
  logic [4:0] gram_index;
  logic [2:0] next_row;
  logic [1:0] next_word;
  logic [3:0] next_level;

  always_comb begin
    case (gram_index)
      5'd0:    {next_row, next_word, next_level} = {3'd0, 2'd0, 4'd1};
      5'd1:    {next_row, next_word, next_level} = {3'd1, 2'd0, 4'd2};
      5'd2:    {next_row, next_word, next_level} = {3'd2, 2'd0, 4'd2};
      5'd3:    {next_row, next_word, next_level} = {3'd3, 2'd0, 4'd2};
      5'd4:    {next_row, next_word, next_level} = {3'd4, 2'd0, 4'd2};
      5'd5:    {next_row, next_word, next_level} = {3'd5, 2'd0, 4'd2};
      5'd6:    {next_row, next_word, next_level} = {3'd6, 2'd0, 4'd2};
      5'd7:    {next_row, next_word, next_level} = {3'd7, 2'd0, 4'd2};
      5'd8:    {next_row, next_word, next_level} = {3'd2, 2'd1, 4'd3};
      5'd9:    {next_row, next_word, next_level} = {3'd3, 2'd1, 4'd4};
      5'd10:   {next_row, next_word, next_level} = {3'd4, 2'd1, 4'd4};
      5'd11:   {next_row, next_word, next_level} = {3'd5, 2'd1, 4'd4};
      5'd12:   {next_row, next_word, next_level} = {3'd6, 2'd1, 4'd4};
      5'd13:   {next_row, next_word, next_level} = {3'd7, 2'd1, 4'd4};
      5'd14:   {next_row, next_word, next_level} = {3'd4, 2'd2, 4'd5};
      5'd15:   {next_row, next_word, next_level} = {3'd5, 2'd2, 4'd6};
      5'd16:   {next_row, next_word, next_level} = {3'd6, 2'd2, 4'd6};
      5'd17:   {next_row, next_word, next_level} = {3'd7, 2'd2, 4'd6};
      5'd18:   {next_row, next_word, next_level} = {3'd6, 2'd3, 4'd7};
      5'd19:   {next_row, next_word, next_level} = {3'd7, 2'd3, 4'd8};
      default: {next_row, next_word, next_level} = {3'd0, 2'd0, 4'd15};
    endcase
  end

  // Prior staging by row parity
  logic               stage_valid [2];
  logic [2:0]         stage_row [2];
  logic signed [17:0] stage_lp [2];
  logic signed [17:0] stage_gp_re [2];
  logic signed [17:0] stage_gp_im [2];
  logic               stage_diag_done [2];
  logic               stage_mf_done [2];
  logic [3:0]         prior_row;
  logic [3:0]         mf_row;
  logic               prior_pending;
  logic [2:0]         prior_pending_row;

  logic               next_diagonal;
  logic               gram_staged;
  logic               mf_staged;

  assign next_diagonal = {1'b0, next_word, 1'b0} + {3'd0, next_row[0]} == {1'b0, next_row};
  assign gram_staged  = stage_valid[next_row[0]] && stage_row[next_row[0]] == next_row;
  assign mf_staged    = stage_valid[mf_row[0]] && stage_row[mf_row[0]] == mf_row[2:0];

  assign gram_request  = has_load_job && gram_index < 5'd20 && free_level >= next_level && (!next_diagonal || gram_staged);
  assign gram_parity   = load_parity_q;
  assign gram_address  = {load_slot, next_row, next_word};
  assign mf_request    = has_load_job && mf_row < 4'd8 && free_level > mf_row && mf_staged;
  assign mf_address    = {load_parity_q, load_slot, mf_row[2:0]};
  assign prior_request = has_load_job && load_iter != 2'd1 && prior_row < 4'd8 && !prior_pending
                       && !stage_valid[prior_row[0]];
  assign prior_address = {load_iter == 2'd3, load_slot, prior_row[2:0]};

  logic        gram_pending;
  logic        gram_pending_parity;
  logic [2:0]  gram_pending_row;
  logic [1:0]  gram_pending_word;
  logic        gram_loaded;
  logic [2:0]  gram_loaded_row;
  logic [1:0]  gram_loaded_word;
  logic [63:0] gram_loaded_data;
  logic        mf_pending;
  logic [2:0]  mf_pending_row;
  logic        mf_loaded;
  logic        mf_loaded_odd;
  logic [63:0] mf_loaded_data;
  logic [4:0]  gram_written;
  logic [3:0]  mf_written;

  always_ff @(posedge lane_clk) begin
    if (reset || job_valid) begin
      gram_index    <= '0;
      mf_row        <= '0;
      prior_row     <= '0;
      prior_pending <= 1'b0;
    end else begin
      if (gram_request && gram_grant) begin
        gram_index <= gram_index + 5'd1;
      end
      if (mf_request && mf_grant) begin
        mf_row <= mf_row + 4'd1;
      end
      if (load_iter == 2'd1) begin
        if (has_load_job && prior_row < 4'd8 && !stage_valid[prior_row[0]]) begin
          prior_row <= prior_row + 4'd1;
        end
      end else if (prior_request && prior_grant) begin
        prior_row <= prior_row + 4'd1;
      end
      prior_pending <= prior_request && prior_grant;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (prior_request && prior_grant) begin
      prior_pending_row <= prior_row[2:0];
    end
  end

  // Staging updates
  logic [2:0] gram_diag_row;
  logic       gram_diag_write;
  logic [7:0] gram_diag_rows;
  logic       mf_write;

  always_ff @(posedge lane_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (reset || job_valid) begin
        stage_valid[s] <= 1'b0;
      end else if (load_iter == 2'd1 && has_load_job && prior_row < 4'd8 && !stage_valid[s]
                   && prior_row[0] == s[0]) begin
        stage_valid[s]     <= 1'b1;
        stage_row[s]       <= prior_row[2:0];
        stage_lp[s]        <= $signed({1'b0, load_lp1});
        stage_gp_re[s]     <= 18'sd0;
        stage_gp_im[s]     <= 18'sd0;
        stage_diag_done[s] <= 1'b0;
        stage_mf_done[s]   <= 1'b0;
      end else if (prior_pending && prior_pending_row[0] == s[0]) begin
        stage_valid[s]     <= 1'b1;
        stage_row[s]       <= prior_pending_row;
        stage_lp[s]        <= prior_prec_rdata[17:0];
        stage_gp_re[s]     <= prior_mean_rdata[17:0];
        stage_gp_im[s]     <= prior_mean_rdata[35:18];
        stage_diag_done[s] <= 1'b0;
        stage_mf_done[s]   <= 1'b0;
      end else begin
        if (gram_diag_write && gram_diag_row[0] == s[0]) begin
          stage_diag_done[s] <= 1'b1;
        end
        if (mf_write && mf_loaded_odd == s[0]) begin
          stage_mf_done[s] <= 1'b1;
        end
        if (stage_diag_done[s] && stage_mf_done[s]) begin
          stage_valid[s] <= 1'b0;
        end
      end
    end
  end

  // The Gram read is one cycle: the macro output passes the bank select
  // straight into the load register.
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      gram_pending <= 1'b0;
      gram_loaded  <= 1'b0;
      mf_pending   <= 1'b0;
      mf_loaded    <= 1'b0;
    end else begin
      gram_pending <= gram_request && gram_grant;
      gram_loaded  <= gram_pending;
      mf_pending   <= mf_request && mf_grant;
      mf_loaded    <= mf_pending;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (gram_request && gram_grant) begin
      gram_pending_parity <= load_parity_q;
      gram_pending_row    <= next_row;
      gram_pending_word   <= next_word;
    end
    if (mf_request && mf_grant) begin
      mf_pending_row <= mf_row[2:0];
    end
  end

  // Loaded words
  logic gram_load_clk;
  logic mf_load_clk;

  epd_clock_gate u_gate_gram_load (
    .clk         (clk),
    .enable      (gram_pending),
    .test_enable (scan_en),
    .gated_clk   (gram_load_clk)
  );

  epd_clock_gate u_gate_mf_load (
    .clk         (clk),
    .enable      (mf_pending),
    .test_enable (scan_en),
    .gated_clk   (mf_load_clk)
  );

  always_ff @(posedge gram_load_clk) begin
    gram_loaded_row  <= gram_pending_row;
    gram_loaded_word <= gram_pending_word;
    gram_loaded_data <= gram_pending_parity ? gram_rdata1 : gram_rdata0;
  end

  always_ff @(posedge mf_load_clk) begin
    mf_loaded_odd  <= mf_pending_row[0];
    mf_loaded_data <= mf_rdata;
  end

  // Loaded word selects, decoded a cycle ahead for the storage gates
  logic [7:0] gram_loaded_rows;
  logic [3:0] gram_loaded_words;
  logic [7:0] mf_loaded_rows;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      gram_loaded_rows <= '0;
      mf_loaded_rows   <= '0;
    end else begin
      gram_loaded_rows <= gram_pending ? 8'd1 << gram_pending_row : 8'd0;
      mf_loaded_rows   <= mf_pending ? 8'd1 << mf_pending_row : 8'd0;
    end
  end

  always_ff @(posedge lane_clk) begin
    gram_loaded_words <= 4'd1 << gram_pending_word;
  end

  // Job set-up of the loaded words
  logic               load_column_odd;
  logic signed [17:0] load_diag_gram;
  logic signed [18:0] load_diag_sum;
  logic signed [17:0] load_diag_value;
  logic signed [17:0] load_lp;
  logic signed [17:0] load_gp_re;
  logic signed [17:0] load_gp_im;
  logic signed [25:0] mf_rounded_re;
  logic signed [25:0] mf_rounded_im;
  logic signed [26:0] mf_sum_re;
  logic signed [26:0] mf_sum_im;
  logic signed [17:0] mf_value_re;
  logic signed [17:0] mf_value_im;

  assign load_column_odd  = gram_loaded_row[0];
  assign gram_diag_row    = gram_loaded_row;
  assign gram_diag_write  = gram_loaded && ({gram_loaded_word, 1'b0} == {gram_loaded_row[2:1], 1'b0});
  assign gram_diag_rows   = gram_loaded_rows & {gram_loaded_words[3], gram_loaded_words[3], gram_loaded_words[2], gram_loaded_words[2],
                                                gram_loaded_words[1], gram_loaded_words[1], gram_loaded_words[0], gram_loaded_words[0]};
  assign mf_write         = mf_loaded;

  assign load_lp          = stage_lp[gram_loaded_row[0]];
  assign load_gp_re       = stage_gp_re[mf_loaded_odd];
  assign load_gp_im       = stage_gp_im[mf_loaded_odd];
  assign load_diag_gram   = load_column_odd ? 18'(signed'(gram_loaded_data[47:32])) <<< 1
                                            : 18'(signed'(gram_loaded_data[15:0])) <<< 1;
  assign load_diag_sum    = 19'(load_diag_gram) + 19'(load_lp);
  assign load_diag_value  = (load_diag_sum > 19'sd131071) ? VALUE_MAX
                          : (load_diag_sum < -19'sd131072) ? VALUE_MIN : load_diag_sum[17:0];

  assign mf_rounded_re = 26'((33'(signed'(mf_loaded_data[31:0])) + 33'sd64) >>> 7);
  assign mf_rounded_im = 26'((33'(signed'(mf_loaded_data[63:32])) + 33'sd64) >>> 7);
  assign mf_sum_re     = 27'(mf_rounded_re) + 27'(load_gp_re);
  assign mf_sum_im     = 27'(mf_rounded_im) + 27'(load_gp_im);
  assign mf_value_re   = (mf_sum_re > 27'sd131071) ? VALUE_MAX : (mf_sum_re < -27'sd131072) ? VALUE_MIN : mf_sum_re[17:0];
  assign mf_value_im   = (mf_sum_im > 27'sd131071) ? VALUE_MAX : (mf_sum_im < -27'sd131072) ? VALUE_MIN : mf_sum_im[17:0];

  logic [4:0] gram_written_next;
  logic [3:0] mf_written_next;

  always_comb begin
    if (reset || job_valid) begin
      gram_written_next = '0;
      mf_written_next   = '0;
    end else begin
      gram_written_next = gram_written + 5'(gram_loaded);
      mf_written_next   = mf_written + 4'(mf_loaded);
    end
  end

  // Completion is registered so that the program start, which opens the
  // run descriptor gate, is a register decode.
  always_ff @(posedge lane_clk) begin
    gram_written   <= gram_written_next;
    mf_written     <= mf_written_next;
    loads_complete <= gram_written_next == 5'd20 && mf_written_next == 4'd8;
  end
  assign start_program  = has_load_job && loads_complete && !running;

  // Pivot 0 is requested from the set-up, the other pivots from stage 3
  assign set_pivot       = gram_diag_rows[0] || (s3_valid && s3_pivot);
  assign set_pivot_x     = (s3_valid && s3_pivot) ? pivot_value
                         : (load_diag_value < $signed(PIVOT_MIN)) ? PIVOT_MIN : load_diag_value;
  assign set_pivot_index = (s3_valid && s3_pivot) ? s3_row_a : 3'd0;

  always_ff @(posedge lane_clk) begin
    if (job_valid) begin
      load_pclamp <= 1'b0;
    end else if (gram_diag_write && gram_diag_row == 3'd0 && load_diag_value < $signed(PIVOT_MIN)) begin
      load_pclamp <= 1'b1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (start_program) begin
      run_pclamp <= load_pclamp;
    end else if (s3_valid && s3_pivot && pivot_clamped) begin
      run_pclamp <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Storage writes
  // -------------------------------------------------------------------------

  // T writes. Stage 3 and the Gram load share one bus for each column
  // parity, because the running program writes no T entry once the loads
  // of the next job may begin.
  logic signed [17:0] even_bus_re;
  logic signed [17:0] even_bus_im;
  logic signed [17:0] odd_bus_re;
  logic signed [17:0] odd_bus_im;
  logic [27:0]        t_write;

  always_comb begin
    if (gram_loaded) begin
      even_bus_re = 18'(signed'(gram_loaded_data[15:0])) <<< 1;
      even_bus_im = 18'(signed'(gram_loaded_data[31:16])) <<< 1;
      odd_bus_re  = 18'(signed'(gram_loaded_data[47:32])) <<< 1;
      odd_bus_im  = 18'(signed'(gram_loaded_data[63:48])) <<< 1;
    end else begin
      even_bus_re = out_value[0];
      even_bus_im = out_value[1];
      odd_bus_re  = out_value[0];
      odd_bus_im  = out_value[1];
    end
  end

  always_comb begin
    for (int row = 1; row < 8; row++) begin
      for (int column = 0; column < row; column++) begin
        t_write[row * (row - 1) / 2 + column] = (s3_valid && s3_tb_write[row * (row - 1) / 2 + column])
          || (gram_loaded_rows[row] && gram_loaded_words[column / 2]);
      end
    end
  end

  logic [27:0] t_clk;

  for (genvar row = 1; row < 8; row++) begin : g_t_row
    for (genvar column = 0; column < row; column++) begin : g_t
      localparam int ENTRY = row * (row - 1) / 2 + column;

      epd_clock_gate u_gate_t (
        .clk         (clk),
        .enable      (t_write[ENTRY] || copy_write[column]),
        .test_enable (scan_en),
        .gated_clk   (t_clk[ENTRY])
      );

      logic signed [17:0] entry_re;
      logic signed [17:0] entry_im;

      always_ff @(posedge t_clk[ENTRY]) begin
        if (t_write[ENTRY]) begin
          entry_re <= (column % 2 == 0) ? even_bus_re : odd_bus_re;
          entry_im <= (column % 2 == 0) ? even_bus_im : odd_bus_im;
        end else begin
          entry_re <= negated_re[row];
          entry_im <= negated_im[row];
        end
      end

      assign t_re[ENTRY] = entry_re;
      assign t_im[ENTRY] = entry_im;
    end
  end

  // B writes
  logic [7:0] b_clk;

  for (genvar e = 0; e < 8; e++) begin : g_b
    epd_clock_gate u_gate_b (
      .clk         (clk),
      .enable      ((s3_valid && (s3_tb_write[28 + e] || s3_bb_write[e])) || mf_loaded_rows[e]),
      .test_enable (scan_en),
      .gated_clk   (b_clk[e])
    );

    logic signed [17:0] entry_re;
    logic signed [17:0] entry_im;

    always_ff @(posedge b_clk[e]) begin
      if (s3_valid && s3_tb_write[28 + e]) begin
        entry_re <= out_value[0];
        entry_im <= out_value[1];
      end else if (s3_valid && s3_bb_write[e]) begin
        entry_re <= out_value[2];
        entry_im <= out_value[3];
      end else begin
        entry_re <= mf_value_re;
        entry_im <= mf_value_im;
      end
    end

    assign b_re[e] = entry_re;
    assign b_im[e] = entry_im;
  end

  // D and GD writes
  logic [7:0] d_clk;
  logic [7:0] gd_clk;

  for (genvar e = 0; e < 8; e++) begin : g_d
    epd_clock_gate u_gate_d (
      .clk         (clk),
      .enable      ((s3_valid && (s3_da_write[e] || s3_db_write[e])) || gram_diag_rows[e]),
      .test_enable (scan_en),
      .gated_clk   (d_clk[e])
    );

    epd_clock_gate u_gate_gd (
      .clk         (clk),
      .enable      (gram_diag_rows[e]),
      .test_enable (scan_en),
      .gated_clk   (gd_clk[e])
    );

    logic signed [17:0] entry_d;
    logic signed [17:0] entry_gd;

    always_ff @(posedge d_clk[e]) begin
      if (s3_valid && s3_da_write[e]) begin
        entry_d <= (s3_kind == KIND_PT) ? $signed(p_value) : out_value[0];
      end else if (s3_valid && s3_db_write[e]) begin
        entry_d <= out_value[1];
      end else begin
        entry_d <= load_diag_value;
      end
    end

    always_ff @(posedge gd_clk[e]) begin
      entry_gd <= load_diag_gram;
    end

    assign d_value[e]  = entry_d;
    assign gd_value[e] = entry_gd;
  end

  // L writes
  logic [7:1] l_clk;

  for (genvar e = 1; e < 8; e++) begin : g_l
    epd_clock_gate u_gate_l (
      .clk         (clk),
      .enable      (s3_valid && (s3_la_write[e] || s3_lb_write[e])),
      .test_enable (scan_en),
      .gated_clk   (l_clk[e])
    );

    logic signed [17:0] entry_re;
    logic signed [17:0] entry_im;

    always_ff @(posedge l_clk[e]) begin
      if (s3_la_write[e]) begin
        entry_re <= out_value[0];
        entry_im <= out_value[1];
      end else begin
        entry_re <= out_value[2];
        entry_im <= out_value[3];
      end
    end

    assign l_re[e] = entry_re;
    assign l_im[e] = entry_im;
  end

  // Layer noise reciprocal
  logic r0l_clk;

  epd_clock_gate u_gate_r0l (
    .clk         (clk),
    .enable      (s3_valid && (s3_r0l_a || s3_r0l_b)),
    .test_enable (scan_en),
    .gated_clk   (r0l_clk)
  );

  always_ff @(posedge r0l_clk) begin
    run_r0l <= s3_r0l_a ? 17'(out_value[0]) : 17'(out_value[2]);
  end

  // Layers finished
  always_ff @(posedge lane_clk) begin
    if (reset || start_program) begin
      p_count <= '0;
      m_count <= '0;
    end else begin
      if (s3_valid && s3_kind == KIND_PT && s3_last) begin
        p_count <= p_count + 4'd1;
      end
      if (s3_valid && s3_kind == KIND_MT && s3_last) begin
        m_count <= m_count + 4'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Result port
  // -------------------------------------------------------------------------

  logic [3:0] mean_count;

  // The mean of layer 7 is w[7], final before the last mean sum of layer 6.
  assign mean_count = (m_count == 4'd7) ? 4'd8 : m_count;

  assign result_busy       = has_run_job;
  assign result_count      = (p_count < mean_count) ? p_count : mean_count;
  assign result_emitted    = emitted;
  assign result_p          = d_value[emitted[2:0]];
  assign result_mu_re      = b_re[emitted[2:0]];
  assign result_mu_im      = b_im[emitted[2:0]];
  assign result_gd         = gd_value[emitted[2:0]];
  assign result_parity     = run_parity;
  assign result_slot       = run_slot;
  assign result_iter       = run_iter;
  assign result_modulation = run_modulation;
  assign result_beta       = run_beta;
  assign result_lp1        = run_lp1;
  assign result_r0         = run_r0;
  assign result_n0s        = run_n0s;
  assign result_r0l        = run_r0l;
  assign result_pclamp     = run_pclamp;

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  // No read of a value in flight
  logic [35:0] tb_in_flight;
  logic [7:0]  l_in_flight;
  logic [7:0]  d_in_flight;
  logic        ya_used;
  logic        yb_used;
  logic        xa_used;
  logic        xb_used;

  always_comb begin
    tb_in_flight = '0;
    l_in_flight  = '0;
    d_in_flight  = '0;
    if (s3_valid) begin
      tb_in_flight = s3_tb_write;
      tb_in_flight[35:28] = tb_in_flight[35:28] | s3_bb_write;
      l_in_flight  = s3_la_write | s3_lb_write;
      d_in_flight  = s3_da_write | s3_db_write;
    end
  end

  assign ya_used = scale_kind ? (op_half_a != HALF_NONE && op_half_a != HALF_R0L)
                 : (op_kind == KIND_PT) ? op_valid_a : op_kind != KIND_NOP;
  assign yb_used = scale_kind ? (op_half_b != HALF_NONE && op_half_b != HALF_R0L)
                 : (op_kind == KIND_MT) ? op_first : pair_kind ? op_valid_b : op_kind != KIND_NOP;
  assign xa_used = full_kind || (pair_kind && op_valid_a);
  assign xb_used = pair_kind && op_valid_b;

  no_early_read : assert property (@(posedge lane_clk) disable iff (reset)
    !(issue) || (((ya_used ? op_ya_select : 36'd0) & tb_in_flight) == '0
           && ((yb_used ? op_yb_select : 36'd0) & tb_in_flight) == '0
           && ((xa_used ? op_xa_select[7:0] : 8'd0) & l_in_flight) == '0
           && ((xb_used ? op_xb_select : 8'd0) & l_in_flight) == '0
           && ((xa_used ? op_xa_select[15:8] : 8'd0) & tb_in_flight[35:28]) == '0));

  no_early_diagonal : assert property (@(posedge lane_clk) disable iff (reset)
    !(issue && op_kind == KIND_DG) || ((d_in_flight & ((8'd1 << op_ya_row) | (8'd1 << op_yb_row))) == '0));

  load_bus_free : assert property (@(posedge lane_clk) disable iff (reset)
    !(gram_loaded) || (!(s3_valid && s3_tb_write[27:0] != '0)));

  taken_when_ready : assert property (@(posedge lane_clk) disable iff (reset)
    !(result_taken) || (has_run_job && emitted < result_count));

  pivot_when_asked : assert property (@(posedge lane_clk) disable iff (reset)
    !(set_pivot) || (!pivot_request || (recip_grant && pivot_request)));

  copy_in_range : assert property (@(posedge lane_clk) disable iff (reset)
    !(copy_now) || (copy_column < 3'd7));

  dispatch_when_ready : assert property (@(posedge lane_clk) disable iff (reset)
    !(job_valid) || (job_ready));

  // Gate enables
  copy_strobe : assert property (@(posedge lane_clk) disable iff (reset)
    copy_write == ((running && op_copy) ? 7'(8'd1 << copy_column) : 7'd0));

  pipeline_in_run : assert property (@(posedge clk) disable iff (reset)
    !(s1_valid || s2_valid || s3_valid) || has_run_job);

endmodule
