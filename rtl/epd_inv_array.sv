// ---------------------------------------------------------------------------
// epd_inv_array.sv  Inversion array of complex MAC lanes
// ---------------------------------------------------------------------------

module epd_inv_array
  import epd_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Jobs
  input  logic        job_valid,
  output logic        job_ready,
  input  logic        job_parity,
  input  logic [2:0]  job_slot,
  input  logic [1:0]  job_iter,
  input  logic [31:0] job_n0,
  input  logic [15:0] job_modulation,
  input  logic [7:0]  job_beta,
  input  logic [1:0]  gram_write,

  // Store reads
  output logic        gram_re0,
  output logic [7:0]  gram_raddr0,
  input  logic [63:0] gram_rdata0,
  output logic        gram_re1,
  output logic [7:0]  gram_raddr1,
  input  logic [63:0] gram_rdata1,
  output logic        mf_re,
  output logic [6:0]  mf_raddr,
  input  logic [63:0] mf_rdata,
  output logic        prior_re,
  output logic [6:0]  prior_raddr,
  input  logic [63:0] prior_mean_rdata,
  input  logic [63:0] prior_prec_rdata,

  // Layer results
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_parity,
  output logic [2:0]  res_slot,
  output logic [2:0]  res_layer,
  output logic [1:0]  res_iter,
  output logic [17:0] res_p,
  output logic [17:0] res_mu_re,
  output logic [17:0] res_mu_im,
  output logic [17:0] res_lp,
  output logic [17:0] res_gp_re,
  output logic [17:0] res_gp_im,
  output logic [17:0] res_gd,
  output logic [16:0] res_lp1,
  output logic [15:0] res_r0,
  output logic [4:0]  res_n0s,
  output logic [16:0] res_r0l,
  output logic [1:0]  res_modulation,
  output logic [7:0]  res_beta,
  output logic        res_flag,

  // Reciprocal port of the array
  output logic        a_req_valid,
  input  logic        a_req_ready,
  output logic [31:0] a_req_x,
  output logic [3:0]  a_req_tag,
  input  logic        a_rsp_valid,
  input  logic [15:0] a_rsp_r,
  input  logic [4:0]  a_rsp_n,
  input  logic        a_rsp_flag,
  input  logic [3:0]  a_rsp_tag
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // -------------------------------------------------------------------------
  // Lane signals
  // -------------------------------------------------------------------------

  logic [LANES-1:0]  lane_job_ready;

  logic [LANES-1:0]  lane_job_valid;
  logic [LANES-1:0]  lane_gram_request;
  logic [LANES-1:0]  lane_gram_parity;
  logic [7:0]        lane_gram_address [LANES];
  logic [LANES-1:0]  lane_gram_grant;
  logic [LANES-1:0]  lane_mf_request;
  logic [6:0]        lane_mf_address [LANES];
  logic [LANES-1:0]  lane_mf_grant;
  logic [LANES-1:0]  lane_prior_request;
  logic [6:0]        lane_prior_address [LANES];
  logic [LANES-1:0]  lane_prior_grant;
  logic [LANES-1:0]  lane_recip_request;
  logic [31:0]       lane_recip_x [LANES];
  logic [LANES-1:0]  lane_recip_kind;
  logic [LANES-1:0]  lane_recip_grant;
  logic [LANES-1:0]  response_valid;
  logic [LANES-1:0]  response_kind;
  logic [15:0]       response_r [LANES];
  logic [4:0]        response_n [LANES];
  logic [LANES-1:0]  lane_result_busy;
  logic [3:0]        lane_result_count [LANES];
  logic [3:0]        lane_result_emitted [LANES];
  logic [17:0]       lane_result_p [LANES];
  logic [17:0]       lane_result_mu_re [LANES];
  logic [17:0]       lane_result_mu_im [LANES];
  logic [17:0]       lane_result_gd [LANES];
  logic [LANES-1:0]  lane_result_parity;
  logic [2:0]        lane_result_slot [LANES];
  logic [1:0]        lane_result_iter [LANES];
  logic [15:0]       lane_result_modulation [LANES];
  logic [7:0]        lane_result_beta [LANES];
  logic [16:0]       lane_result_lp1 [LANES];
  logic [15:0]       lane_result_r0 [LANES];
  logic [4:0]        lane_result_n0s [LANES];
  logic [16:0]       lane_result_r0l [LANES];
  logic [LANES-1:0]  lane_result_pclamp;
  logic [LANES-1:0]  lane_result_taken;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    epd_cmac_lane u_lane (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .job_ready         (lane_job_ready[lane]),
      .job_valid         (lane_job_valid[lane]),
      .job_parity        (job_parity),
      .job_slot          (job_slot),
      .job_iter          (job_iter),
      .job_n0            (job_n0),
      .job_modulation    (job_modulation),
      .job_beta          (job_beta),
      .gram_request      (lane_gram_request[lane]),
      .gram_parity       (lane_gram_parity[lane]),
      .gram_address      (lane_gram_address[lane]),
      .gram_grant        (lane_gram_grant[lane]),
      .gram_rdata0       (gram_rdata0),
      .gram_rdata1       (gram_rdata1),
      .mf_request        (lane_mf_request[lane]),
      .mf_address        (lane_mf_address[lane]),
      .mf_grant          (lane_mf_grant[lane]),
      .mf_rdata          (mf_rdata),
      .prior_request     (lane_prior_request[lane]),
      .prior_address     (lane_prior_address[lane]),
      .prior_grant       (lane_prior_grant[lane]),
      .prior_mean_rdata  (prior_mean_rdata),
      .prior_prec_rdata  (prior_prec_rdata),
      .recip_request     (lane_recip_request[lane]),
      .recip_x           (lane_recip_x[lane]),
      .recip_kind        (lane_recip_kind[lane]),
      .recip_grant       (lane_recip_grant[lane]),
      .recip_valid       (response_valid[lane]),
      .recip_valid_kind  (response_kind[lane]),
      .recip_r           (response_r[lane]),
      .recip_n           (response_n[lane]),
      .result_busy       (lane_result_busy[lane]),
      .result_count      (lane_result_count[lane]),
      .result_emitted    (lane_result_emitted[lane]),
      .result_p          (lane_result_p[lane]),
      .result_mu_re      (lane_result_mu_re[lane]),
      .result_mu_im      (lane_result_mu_im[lane]),
      .result_gd         (lane_result_gd[lane]),
      .result_parity     (lane_result_parity[lane]),
      .result_slot       (lane_result_slot[lane]),
      .result_iter       (lane_result_iter[lane]),
      .result_modulation (lane_result_modulation[lane]),
      .result_beta       (lane_result_beta[lane]),
      .result_lp1        (lane_result_lp1[lane]),
      .result_r0         (lane_result_r0[lane]),
      .result_n0s        (lane_result_n0s[lane]),
      .result_r0l        (lane_result_r0l[lane]),
      .result_pclamp     (lane_result_pclamp[lane]),
      .result_taken      (lane_result_taken[lane])
    );
  end

  // -------------------------------------------------------------------------
  // Dispatch
  // -------------------------------------------------------------------------

  logic [LANE_BITS-1:0] dispatch_lane;
  logic                 dispatch;
  logic [LANE_BITS-1:0] head_lane;
  logic                 head_done;
  logic [4:0]           jobs_held;

  // Jobs go to the lanes in turn, and their results leave in the same
  // turn. Every job runs the same program, so the lanes finish in that
  // order and no lane waits long for an older job's results to leave
  // before it can load its next job.
  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_lane <= '0;
    end else if (dispatch) begin
      dispatch_lane <= (int'(dispatch_lane) == LANES - 1) ? '0 : dispatch_lane + 1'b1;
    end
  end

  assign job_ready = !reset && lane_job_ready[dispatch_lane];
  assign dispatch  = job_valid && job_ready;

  always_comb begin
    lane_job_valid = '0;
    if (dispatch) begin
      lane_job_valid[dispatch_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_lane <= '0;
      jobs_held <= '0;
    end else begin
      if (head_done) begin
        head_lane <= (int'(head_lane) == LANES - 1) ? '0 : head_lane + 1'b1;
      end
      jobs_held <= jobs_held + 5'(dispatch) - 5'(head_done);
    end
  end

  // -------------------------------------------------------------------------
  // Store reads
  // -------------------------------------------------------------------------

  logic [LANES-1:0] bank0_request;
  logic [LANES-1:0] bank1_request;
  logic [LANES-1:0] bank0_grant;
  logic [LANES-1:0] bank1_grant;
  logic             emit_prior_read;
  logic [6:0]       emit_prior_address;

  assign bank0_request = lane_gram_request & ~lane_gram_parity;
  assign bank1_request = lane_gram_request & lane_gram_parity;

  epd_lane_arbiter #(.WIDTH(LANES)) u_bank0_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (bank0_request),
    .enable  (!gram_write[0]),
    .grant   (bank0_grant)
  );

  epd_lane_arbiter #(.WIDTH(LANES)) u_bank1_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (bank1_request),
    .enable  (!gram_write[1]),
    .grant   (bank1_grant)
  );

  epd_lane_arbiter #(.WIDTH(LANES)) u_mf_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (lane_mf_request),
    .enable  (1'b1),
    .grant   (lane_mf_grant)
  );

  // The result path reads the prior words again and goes first.
  epd_lane_arbiter #(.WIDTH(LANES)) u_prior_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (lane_prior_request),
    .enable  (!emit_prior_read),
    .grant   (lane_prior_grant)
  );

  assign lane_gram_grant = bank0_grant | bank1_grant;

  always_comb begin
    gram_raddr0 = '0;
    gram_raddr1 = '0;
    mf_raddr    = '0;
    prior_raddr = emit_prior_address;
    for (int lane = 0; lane < LANES; lane++) begin
      if (bank0_grant[lane]) begin
        gram_raddr0 = lane_gram_address[lane];
      end
      if (bank1_grant[lane]) begin
        gram_raddr1 = lane_gram_address[lane];
      end
      if (lane_mf_grant[lane]) begin
        mf_raddr = lane_mf_address[lane];
      end
      if (lane_prior_grant[lane]) begin
        prior_raddr = lane_prior_address[lane];
      end
    end
  end

  assign gram_re0 = bank0_grant != '0;
  assign gram_re1 = bank1_grant != '0;
  assign mf_re    = lane_mf_grant != '0;
  assign prior_re = emit_prior_read || (lane_prior_grant != '0);

  // -------------------------------------------------------------------------
  // Reciprocal requests and responses
  // -------------------------------------------------------------------------

  logic [LANES-1:0] recip_grant;

  epd_lane_arbiter #(.WIDTH(LANES)) u_recip_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (lane_recip_request),
    .enable  (a_req_ready),
    .grant   (recip_grant)
  );

  assign lane_recip_grant = recip_grant;
  assign a_req_valid      = lane_recip_request != '0;

  always_comb begin
    a_req_x   = '0;
    a_req_tag = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (recip_grant[lane]) begin
        a_req_x   = lane_recip_x[lane];
        a_req_tag = {lane_recip_kind[lane], 3'(lane)};
      end
    end
  end

  // One response register for each lane keeps the fan-out out of the lanes.
  logic [LANES-1:0] response_write;
  logic [LANES-1:0] response_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= '0;
    end else begin
      response_valid <= response_write;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_response
    assign response_write[lane] = a_rsp_valid && a_rsp_tag[2:0] == 3'(lane);

    epd_clock_gate u_gate_response (
      .clk         (clk),
      .enable      (response_write[lane]),
      .test_enable (scan_en),
      .gated_clk   (response_clk[lane])
    );

    logic [15:0] mantissa;
    logic [4:0]  shift;

    always_ff @(posedge response_clk[lane]) begin
      response_kind[lane] <= a_rsp_tag[3];
      mantissa            <= a_rsp_r;
      shift               <= a_rsp_n;
    end

    assign response_r[lane] = mantissa;
    assign response_n[lane] = shift;
  end

  // -------------------------------------------------------------------------
  // Layer results in job order
  // -------------------------------------------------------------------------

  logic                 head_ready;
  logic                 emit_start;
  logic                 emit_move;
  logic                 result_free;

  // Stage between the lane and the output register, which waits for the
  // prior word read in the same cycle as the lane values are taken.
  logic        emit_valid;
  logic        emit_prior_needed;
  logic        emit_prior_fresh;
  logic        emit_prior_held;
  logic [17:0] emit_prior_lp;
  logic [35:0] emit_prior_gp;
  logic        emit_prior_flag;
  logic        emit_parity;
  logic [2:0]  emit_slot;
  logic [2:0]  emit_layer;
  logic [1:0]  emit_iter;
  logic [17:0] emit_p;
  logic [17:0] emit_mu_re;
  logic [17:0] emit_mu_im;
  logic [17:0] emit_gd;
  logic [16:0] emit_lp1;
  logic [15:0] emit_r0;
  logic [4:0]  emit_n0s;
  logic [16:0] emit_r0l;
  logic [1:0]  emit_modulation;
  logic [7:0]  emit_beta;
  logic        emit_pclamp;

  logic [3:0]  head_emitted;
  logic [1:0]  head_iter;
  logic [2:0]  head_slot;

  assign head_emitted = lane_result_emitted[head_lane];
  assign head_iter    = lane_result_iter[head_lane];
  assign head_slot    = lane_result_slot[head_lane];
  assign head_ready   = lane_result_busy[head_lane] && head_emitted < lane_result_count[head_lane];

  assign result_free = !res_valid || res_ready;
  assign emit_move   = emit_valid && (!emit_prior_needed || emit_prior_fresh || emit_prior_held) && result_free;
  assign emit_start  = head_ready && (!emit_valid || emit_move);
  assign head_done   = emit_start && head_emitted == 4'd7;

  assign emit_prior_read    = emit_start && head_iter != 2'd1;
  assign emit_prior_address = {head_iter == 2'd3, head_slot, head_emitted[2:0]};

  always_comb begin
    lane_result_taken = '0;
    if (emit_start) begin
      lane_result_taken[head_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      emit_valid <= 1'b0;
    end else if (emit_start) begin
      emit_valid <= 1'b1;
    end else if (emit_move) begin
      emit_valid <= 1'b0;
    end
  end

  // A stage that waits never starts, so the capture needs no emit_start
  // term.
  logic emit_prior_capture;
  logic emit_clk;
  logic prior_clk;

  assign emit_prior_capture = emit_valid && emit_prior_fresh && !emit_move;

  always_ff @(posedge clk) begin
    if (emit_start) begin
      emit_prior_fresh <= head_iter != 2'd1;
      emit_prior_held  <= 1'b0;
    end else if (emit_prior_capture) begin
      emit_prior_fresh <= 1'b0;
      emit_prior_held  <= 1'b1;
    end
  end

  // Stage values
  epd_clock_gate u_gate_emit (
    .clk         (clk),
    .enable      (emit_start),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    emit_prior_needed <= head_iter != 2'd1;
    emit_parity       <= lane_result_parity[head_lane];
    emit_slot         <= head_slot;
    emit_layer        <= head_emitted[2:0];
    emit_iter         <= head_iter;
    emit_p            <= lane_result_p[head_lane];
    emit_mu_re        <= lane_result_mu_re[head_lane];
    emit_mu_im        <= lane_result_mu_im[head_lane];
    emit_gd           <= lane_result_gd[head_lane];
    emit_lp1          <= lane_result_lp1[head_lane];
    emit_r0           <= lane_result_r0[head_lane];
    emit_n0s          <= lane_result_n0s[head_lane];
    emit_r0l          <= lane_result_r0l[head_lane];
    emit_modulation   <= lane_result_modulation[head_lane][2 * head_emitted[2:0] +: 2];
    emit_beta         <= lane_result_beta[head_lane];
    emit_pclamp       <= lane_result_pclamp[head_lane];
  end

  // Prior words held while the output register is full
  epd_clock_gate u_gate_prior (
    .clk         (clk),
    .enable      (emit_prior_capture),
    .test_enable (scan_en),
    .gated_clk   (prior_clk)
  );

  always_ff @(posedge prior_clk) begin
    emit_prior_lp   <= prior_prec_rdata[17:0];
    emit_prior_flag <= prior_prec_rdata[18];
    emit_prior_gp   <= prior_mean_rdata[35:0];
  end

  logic [17:0] prior_lp;
  logic [35:0] prior_gp;
  logic        prior_flag;

  always_comb begin
    if (!emit_prior_needed) begin
      prior_lp   = {1'b0, emit_lp1};
      prior_gp   = '0;
      prior_flag = 1'b0;
    end else if (emit_prior_fresh) begin
      prior_lp   = prior_prec_rdata[17:0];
      prior_gp   = prior_mean_rdata[35:0];
      prior_flag = prior_prec_rdata[18];
    end else begin
      prior_lp   = emit_prior_lp;
      prior_gp   = emit_prior_gp;
      prior_flag = emit_prior_flag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else if (emit_move) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  // Result registers
  logic result_clk;

  epd_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (emit_move),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_parity     <= emit_parity;
    res_slot       <= emit_slot;
    res_layer      <= emit_layer;
    res_iter       <= emit_iter;
    res_p          <= emit_p;
    res_mu_re      <= emit_mu_re;
    res_mu_im      <= emit_mu_im;
    res_lp         <= prior_lp;
    res_gp_re      <= prior_gp[17:0];
    res_gp_im      <= prior_gp[35:18];
    res_gd         <= emit_gd;
    res_lp1        <= emit_lp1;
    res_r0         <= emit_r0;
    res_n0s        <= emit_n0s;
    res_r0l        <= emit_r0l;
    res_modulation <= emit_modulation;
    res_beta       <= emit_beta;
    res_flag       <= emit_pclamp | prior_flag;
  end

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  no_result_while_idle : assert property (@(posedge clk) disable iff (reset)
    !(emit_start) || (jobs_held != '0));

  two_jobs_a_lane : assert property (@(posedge clk) disable iff (reset)
    jobs_held <= 5'(2 * LANES));

  response_expected : assert property (@(posedge clk) disable iff (reset)
    !(a_rsp_valid) || (int'(a_rsp_tag[2:0]) < LANES && !a_rsp_flag));

  one_bank_reader : assert property (@(posedge clk) disable iff (reset)
    (bank0_grant & (bank0_grant - 1'b1)) == '0 && (bank1_grant & (bank1_grant - 1'b1)) == '0
    && (lane_mf_grant & (lane_mf_grant - 1'b1)) == '0 && (lane_prior_grant & (lane_prior_grant - 1'b1)) == '0);

endmodule
