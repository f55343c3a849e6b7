// ---------------------------------------------------------------------------
// epd_inv_array_tb.sv  Inversion array against the reference model
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module epd_inv_array_tb;

  import epd_pkg::*;

  `include "job_layout.svh"

  // -------------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------------

  string  vector_file;
  int     job_total;
  int     stall_percent;
  int     gap_percent;
  int     single;
  int     write_percent;
  int     seed;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "build/unit/inv_array/vectors/jobs.hex";
    end
    if (!$value$plusargs("jobs=%d", job_total)) begin
      job_total = JOB_COUNT;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("single=%d", single)) begin
      single = 0;
    end
    if (!$value$plusargs("write=%d", write_percent)) begin
      write_percent = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (job_total > JOB_COUNT) begin
      job_total = JOB_COUNT;
    end
  end

  // -------------------------------------------------------------------------
  // Clock and reset
  // -------------------------------------------------------------------------

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // -------------------------------------------------------------------------
  // Device
  // -------------------------------------------------------------------------

  logic        job_valid;
  logic        job_ready;
  logic        job_parity;
  logic [2:0]  job_slot;
  logic [1:0]  job_iter;
  logic [31:0] job_n0;
  logic [15:0] job_modulation;
  logic [7:0]  job_beta;
  logic [1:0]  gram_write;
  logic        gram_re0;
  logic [7:0]  gram_raddr0;
  logic [63:0] gram_rdata0;
  logic        gram_re1;
  logic [7:0]  gram_raddr1;
  logic [63:0] gram_rdata1;
  logic        mf_re;
  logic [6:0]  mf_raddr;
  logic [63:0] mf_rdata;
  logic        prior_re;
  logic [6:0]  prior_raddr;
  logic [63:0] prior_mean_rdata;
  logic [63:0] prior_prec_rdata;
  logic        res_valid;
  logic        res_ready;
  logic        res_parity;
  logic [2:0]  res_slot;
  logic [2:0]  res_layer;
  logic [1:0]  res_iter;
  logic [17:0] res_p;
  logic [17:0] res_mu_re;
  logic [17:0] res_mu_im;
  logic [17:0] res_lp;
  logic [17:0] res_gp_re;
  logic [17:0] res_gp_im;
  logic [17:0] res_gd;
  logic [16:0] res_lp1;
  logic [15:0] res_r0;
  logic [4:0]  res_n0s;
  logic [16:0] res_r0l;
  logic [1:0]  res_modulation;
  logic [7:0]  res_beta;
  logic        res_flag;
  logic        a_req_valid;
  logic        a_req_ready;
  logic [31:0] a_req_x;
  logic [3:0]  a_req_tag;
  logic        a_rsp_valid;
  logic [15:0] a_rsp_r;
  logic [4:0]  a_rsp_n;
  logic        a_rsp_flag;
  logic [3:0]  a_rsp_tag;

  epd_inv_array dut (.*);

  logic        c_req_ready;
  logic        c_rsp_valid;
  logic [15:0] c_rsp_r;
  logic [4:0]  c_rsp_n;
  logic        c_rsp_flag;
  logic [3:0]  c_rsp_tag;
  logic        m_req_ready;
  logic        m_rsp_valid;
  logic [15:0] m_rsp_r;
  logic [4:0]  m_rsp_n;
  logic        m_rsp_flag;
  logic [3:0]  m_rsp_tag;

  epd_recip u_recip (
    .clk         (clk),
    .reset       (reset),
    .a_req_valid (a_req_valid),
    .a_req_ready (a_req_ready),
    .a_req_x     (a_req_x),
    .a_req_tag   (a_req_tag),
    .a_rsp_valid (a_rsp_valid),
    .a_rsp_r     (a_rsp_r),
    .a_rsp_n     (a_rsp_n),
    .a_rsp_flag  (a_rsp_flag),
    .a_rsp_tag   (a_rsp_tag),
    .c_req_valid (1'b0),
    .c_req_ready (c_req_ready),
    .c_req_x     (32'd0),
    .c_req_tag   (4'd0),
    .c_rsp_valid (c_rsp_valid),
    .c_rsp_r     (c_rsp_r),
    .c_rsp_n     (c_rsp_n),
    .c_rsp_flag  (c_rsp_flag),
    .c_rsp_tag   (c_rsp_tag),
    .m_req_valid (1'b0),
    .m_req_ready (m_req_ready),
    .m_req_x     (32'd0),
    .m_req_tag   (4'd0),
    .m_rsp_valid (m_rsp_valid),
    .m_rsp_r     (m_rsp_r),
    .m_rsp_n     (m_rsp_n),
    .m_rsp_flag  (m_rsp_flag),
    .m_rsp_tag   (m_rsp_tag)
  );

  // -------------------------------------------------------------------------
  // Stores
  // -------------------------------------------------------------------------

  logic [63:0] gram_bank0 [256];
  logic [63:0] gram_bank1 [256];
  logic [63:0] mf_store [128];
  logic [63:0] prior_mean [128];
  logic [63:0] prior_prec [128];

  // An ingress write leaves another word on the read data of its bank.
  int gram_read_conflicts = 0;

  always @(posedge clk) begin
    if (gram_write[0]) begin
      gram_rdata0 <= {$urandom, $urandom};
    end else if (gram_re0) begin
      gram_rdata0 <= gram_bank0[gram_raddr0];
    end
    if (gram_write[1]) begin
      gram_rdata1 <= {$urandom, $urandom};
    end else if (gram_re1) begin
      gram_rdata1 <= gram_bank1[gram_raddr1];
    end
    if (!reset && ((gram_write[0] && gram_re0) || (gram_write[1] && gram_re1))) begin
      gram_read_conflicts <= gram_read_conflicts + 1;
      if (gram_read_conflicts < 20) begin
        $display("MISMATCH Gram read of a bank under write at cycle %0d", cycle);
      end
    end
    if (mf_re) begin
      mf_rdata <= mf_store[mf_raddr];
    end
    if (prior_re) begin
      prior_mean_rdata <= prior_mean[prior_raddr];
      prior_prec_rdata <= prior_prec[prior_raddr];
    end
  end

  // -------------------------------------------------------------------------
  // Vectors
  // -------------------------------------------------------------------------

  logic [JOB_BITS-1:0] vectors [JOB_COUNT];

  function automatic logic signed [31:0] field(input int job, input int low, input int width);
    logic [JOB_BITS-1:0] line;
    logic [31:0]         bits;
    line = vectors[job];
    bits = 32'(line >> low);
    if (width < 32) begin
      bits = bits & ((32'd1 << width) - 32'd1);
      if (bits[width - 1]) begin
        bits = bits | ~((32'd1 << width) - 32'd1);
      end
    end
    return bits;
  endfunction

  function automatic logic [31:0] ufield(input int job, input int low, input int width);
    logic [JOB_BITS-1:0] line;
    line = vectors[job];
    if (width < 32) begin
      return 32'(line >> low) & ((32'd1 << width) - 32'd1);
    end
    return 32'(line >> low);
  endfunction

  // Job attributes chosen by the bench
  logic [1:0]  job_iteration [JOB_COUNT];
  logic [15:0] job_mod_word [JOB_COUNT];
  logic [7:0]  job_beta_word [JOB_COUNT];

  function automatic logic iteration_one_priors(input int job);
    logic ok;
    ok = 1'b1;
    for (int l = 0; l < 8; l++) begin
      if (ufield(job, F_LP[l], 18) != ufield(job, F_LP1, 17)) ok = 1'b0;
      if (field(job, F_GP_RE[l], 18) != 0) ok = 1'b0;
      if (field(job, F_GP_IM[l], 18) != 0) ok = 1'b0;
      if (ufield(job, F_FLAG_IN[l], 1) != 0) ok = 1'b0;
    end
    return ok;
  endfunction

  // Entry (r, c) of the full Hermitian matrix as the ingress writes it
  function automatic logic [31:0] gram_entry(input int job, input int r, input int c);
    logic signed [15:0] re;
    logic signed [15:0] im;
    if (c <= r) begin
      re = 16'(field(job, F_G_RE[r][c], 16));
      im = 16'(field(job, F_G_IM[r][c], 16));
    end else begin
      re = 16'(field(job, F_G_RE[c][r], 16));
      im = 16'(field(job, F_G_IM[c][r], 16));
      im = (im == -16'sd32768) ? 16'sd32767 : -im;
    end
    return {im, re};
  endfunction

  task automatic fill_stores(input int job, input logic parity, input logic [2:0] slot, input logic [1:0] iteration);
    for (int r = 0; r < 8; r++) begin
      for (int word = 0; word < 4; word++) begin
        logic [63:0] value;
        value = {gram_entry(job, r, 2 * word + 1), gram_entry(job, r, 2 * word)};
        if (parity) begin
          gram_bank1[32 * slot + 4 * r + word] = value;
        end else begin
          gram_bank0[32 * slot + 4 * r + word] = value;
        end
      end
      mf_store[64 * parity + 8 * slot + r] = {ufield(job, F_Y_IM[r], 32), ufield(job, F_Y_RE[r], 32)};
      if (iteration != 2'd1) begin
        prior_mean[64 * (int'(iteration) - 2) + 8 * slot + r] = {28'd0, 18'(ufield(job, F_GP_IM[r], 18)),
                                                           18'(ufield(job, F_GP_RE[r], 18))};
        prior_prec[64 * (int'(iteration) - 2) + 8 * slot + r] = {45'd0, 1'(ufield(job, F_FLAG_IN[r], 1)),
                                                           18'(ufield(job, F_LP[r], 18))};
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Job driver
  // -------------------------------------------------------------------------

  int     dispatched = 0;
  int     finished = 0;
  int     mismatches = 0;
  int     checked_layers = 0;
  logic   done_jobs [JOB_COUNT];
  longint dispatch_cycle [JOB_COUNT];
  longint finish_cycle [JOB_COUNT];
  int     job_lane [JOB_COUNT];

  initial begin
    for (int j = 0; j < JOB_COUNT; j++) begin
      done_jobs[j] = 1'b0;
    end
    job_valid = 1'b0;
    res_ready = 1'b0;
  end

  initial begin
    int unused;
    unused = $urandom(seed);
    $readmemh(vector_file, vectors);
    repeat (8) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    for (int j = 0; j < job_total; j++) begin
      logic       parity;
      logic [2:0] slot;
      logic [1:0] iteration;
      slot   = 3'(j & 7);
      parity = slot[0];
      if (iteration_one_priors(j) && ($urandom % 2 == 0)) begin
        iteration = 2'd1;
      end else begin
        iteration = 2'd2 + 2'($urandom % 2);
      end
      job_iteration[j] = iteration;
      job_mod_word[j]  = 16'($urandom);
      job_beta_word[j] = 8'($urandom);
      // A slot's store words are used again only after its job has left.
      while (j >= 8 && !done_jobs[j - 8]) begin
        @(negedge clk);
      end
      while (single != 0 && finished < j) begin
        @(negedge clk);
      end
      while ($urandom % 100 < gap_percent) begin
        @(negedge clk);
      end
      fill_stores(j, parity, slot, iteration);
      job_valid      = 1'b1;
      job_parity     = parity;
      job_slot       = slot;
      job_iter       = iteration;
      job_n0         = ufield(j, F_N0, 32);
      job_modulation = job_mod_word[j];
      job_beta       = job_beta_word[j];
      while (!job_ready) begin
        @(negedge clk);
      end
      @(posedge clk);
      dispatch_cycle[j] = cycle;
      dispatched = j + 1;
      @(negedge clk);
      job_valid = 1'b0;
    end
  end

  // Inputs change on the falling edge, outputs are sampled on the rising one.
  always @(negedge clk) begin
    if (!reset) begin
      res_ready = ($urandom % 100) >= stall_percent;
    end
  end

  // -------------------------------------------------------------------------
  // Ingress writes
  // -------------------------------------------------------------------------

  // A write run covers 1 to 32 cycles of one bank, up to the 32 words of a
  // subcarrier. A run that meets a lane's reads of its bank holds them back.
  int         write_left = 0;
  logic       write_bank = 1'b0;
  int         write_cycles = 0;
  int         reads_held = 0;
  logic [1:0] read_before = 2'b00;

  initial begin
    gram_write = 2'b00;
  end

  always @(negedge clk) begin
    if (reset || write_percent == 0) begin
      gram_write = 2'b00;
    end else begin
      if (write_left == 0 && ($urandom % 100) < write_percent) begin
        write_left = $urandom_range(1, 32);
        write_bank = 1'($urandom);
      end
      if (write_left > 0) begin
        gram_write = write_bank ? 2'b10 : 2'b01;
        write_left--;
      end else begin
        gram_write = 2'b00;
      end
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      if (gram_write != 2'b00) begin
        write_cycles <= write_cycles + 1;
      end
      if ((gram_write & read_before) != 2'b00) begin
        reads_held <= reads_held + 1;
      end
      read_before <= {gram_re1, gram_re0};
    end
  end

  // -------------------------------------------------------------------------
  // Result checker
  // -------------------------------------------------------------------------

  int expected_layer = 0;

  task automatic compare(input string name, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      mismatches++;
      if (mismatches <= 20) begin
        $display("MISMATCH job %0d layer %0d %s: %0h expected %0h", finished, expected_layer, name, seen, wanted);
      end
    end
  endtask

  always @(posedge clk) begin
    if (!reset && res_valid && res_ready) begin
      int j;
      int l;
      j = finished;
      l = expected_layer;
      if (j >= dispatched) begin
        mismatches++;
        $display("MISMATCH result without a job at cycle %0d", cycle);
      end else begin
        compare("layer", 32'(res_layer), 32'(l));
        compare("parity", 32'(res_parity), 32'(j & 1));
        compare("slot", 32'(res_slot), 32'(j & 7));
        compare("iter", 32'(res_iter), 32'(job_iteration[j]));
        compare("p", 32'(res_p), ufield(j, F_P[l], 18));
        compare("mu_re", 32'(res_mu_re), ufield(j, F_MU_RE[l], 18));
        compare("mu_im", 32'(res_mu_im), ufield(j, F_MU_IM[l], 18));
        compare("lp", 32'(res_lp), ufield(j, F_LP[l], 18));
        compare("gp_re", 32'(res_gp_re), ufield(j, F_GP_RE[l], 18));
        compare("gp_im", 32'(res_gp_im), ufield(j, F_GP_IM[l], 18));
        compare("gd", 32'(res_gd), ufield(j, F_GD[l], 18));
        compare("lp1", 32'(res_lp1), ufield(j, F_LP1, 17));
        compare("r0", 32'(res_r0), ufield(j, F_R0, 16));
        compare("n0s", 32'(res_n0s), ufield(j, F_N0S, 5));
        compare("r0l", 32'(res_r0l), ufield(j, F_R0L, 17));
        compare("modulation", 32'(res_modulation), (32'(job_mod_word[j]) >> (2 * l)) & 32'd3);
        compare("beta", 32'(res_beta), 32'(job_beta_word[j]));
        compare("flag", 32'(res_flag), (ufield(j, F_FLAG, 8) >> l) & 32'd1);
        checked_layers++;
      end
      if (l == 7) begin
        expected_layer = 0;
        done_jobs[j] = 1'b1;
        finish_cycle[j] = cycle;
        finished++;
      end else begin
        expected_layer++;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Lane timing
  // -------------------------------------------------------------------------

  longint program_start [LANES][$];
  longint first_issue [LANES][$];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_probe
    logic waiting = 1'b0;
    always @(posedge clk) begin
      if (dut.g_lane[lane].u_lane.start_program) begin
        program_start[lane].push_back(cycle);
        waiting <= 1'b1;
      end
      if (waiting && dut.g_lane[lane].u_lane.issue) begin
        first_issue[lane].push_back(cycle);
        waiting <= 1'b0;
      end
    end
  end

  // Job j runs as job j / LANES of lane j % LANES
  task automatic report();
    int     count;
    longint total;
    longint shortest;
    longint longest;
    longint latency;
    longint first;
    longint last;
    count = 0;
    total = 0;
    shortest = 1 << 30;
    longest = 0;
    for (int j = 0; j < finished; j++) begin
      if (j / LANES < first_issue[j % LANES].size()) begin
        latency = finish_cycle[j] - first_issue[j % LANES][j / LANES] + 1;
        total += latency;
        count++;
        if (latency < shortest) shortest = latency;
        if (latency > longest) longest = latency;
      end
    end
    if (count > 0) begin
      $display("FIGURE first_op_to_last_result_min %0d", shortest);
      $display("FIGURE first_op_to_last_result_mean %0d", total / longint'(count));
      $display("FIGURE first_op_to_last_result_max %0d", longest);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int starts;
      starts = program_start[lane].size();
      if (starts > 2) begin
        $display("FIGURE lane%0d_program_period %0d", lane,
                 (program_start[lane][starts - 1] - program_start[lane][1]) / longint'(starts - 2));
      end
    end
    if (finished > 20) begin
      first = finish_cycle[finished / 4];
      last = finish_cycle[finished - 1];
      $display("FIGURE job_interval_x100 %0d", (last - first) * 100 / longint'(finished - 1 - finished / 4));
    end
    $display("FIGURE cycles %0d", cycle);
  endtask

  // -------------------------------------------------------------------------
  // End of run
  // -------------------------------------------------------------------------

  initial begin
    longint limit;
    limit = 2000 + longint'(job_total) * 400;
    wait (!reset);
    while (finished < job_total && cycle < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    report();
    $display("jobs %0d of %0d, layers checked %0d, mismatches %0d, Gram write cycles %0d, reads held %0d, reads under write %0d",
             finished, job_total, checked_layers, mismatches, write_cycles, reads_held, gram_read_conflicts);
    if (write_percent > 0 && reads_held == 0) begin
      $display("MISMATCH no Gram write met a read of its bank");
      mismatches++;
    end
    if (finished == job_total && mismatches == 0 && gram_read_conflicts == 0 && !res_valid) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
