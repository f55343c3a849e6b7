// ---------------------------------------------------------------------------
// epd_chain_tb.sv  Cavity, moment and damping against the model
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module epd_chain_tb;

  localparam int MAX_VECTORS = 40000;
  localparam int PRINT_LIMIT = 10;

  logic clk = 1'b0;
  logic reset;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Array side
  // ---------------------------------------------------------------------------

  logic        res_valid;
  logic        res_ready;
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
  logic        a_rsp_valid;

  // ---------------------------------------------------------------------------
  // Unit connections
  // ---------------------------------------------------------------------------

  logic        c_req_valid;
  logic        c_req_ready;
  logic [31:0] c_req_x;
  logic [3:0]  c_req_tag;
  logic        c_rsp_valid;
  logic [15:0] c_rsp_r;
  logic [4:0]  c_rsp_n;
  logic        c_rsp_flag;
  logic [3:0]  c_rsp_tag;
  logic        m_req_valid;
  logic        m_req_ready;
  logic [31:0] m_req_x;
  logic [3:0]  m_req_tag;
  logic        m_rsp_valid;
  logic [15:0] m_rsp_r;
  logic [4:0]  m_rsp_n;
  logic        m_rsp_flag;
  logic [3:0]  m_rsp_tag;

  logic        cav_we;
  logic [5:0]  cav_waddr;
  logic [63:0] cav_mean_wdata;
  logic [63:0] cav_var_wdata;

  logic        cm_valid;
  logic        cm_ready;
  logic [2:0]  cm_tag;
  logic [17:0] cm_t_re;
  logic [17:0] cm_t_im;
  logic [23:0] cm_gl;
  logic [1:0]  cm_modulation;

  logic [2:0]  mc_tag;
  logic [15:0] mc_r0;
  logic [4:0]  mc_n0s;
  logic [2:0]  mp_tag;
  logic [2:0]  mp_slot;
  logic [2:0]  mp_layer;

  logic        cd_valid;
  logic        cd_part;
  logic [19:0] cd_ih;
  logic        cd_flag;
  logic [19:0] cd_ti;
  logic        cd_ready;

  logic [2:0]  dc_tag;
  logic [2:0]  dc_slot;
  logic [2:0]  dc_layer;
  logic        dc_half;
  logic [7:0]  dc_beta;
  logic [16:0] dc_lp;
  logic [17:0] dc_gp_re;
  logic [17:0] dc_gp_im;
  logic [15:0] dc_cap;
  logic [7:0]  dc_stamp;
  logic        dc_stalled;

  logic        tag_free_valid;
  logic [2:0]  tag_free_tag;

  logic        cl_valid;
  logic        cl_ready;
  logic [2:0]  cl_slot;
  logic [2:0]  cl_layer;

  logic        post_we;
  logic [5:0]  post_waddr;
  logic [63:0] post_mean_wdata;
  logic [63:0] post_var_wdata;
  logic        post_re;
  logic [5:0]  post_raddr;
  logic [63:0] post_mean_rdata;
  logic [63:0] post_var_rdata;

  logic        md_valid;
  logic [2:0]  md_tag;
  logic        md_stalled;

  logic        prior_we;
  logic [6:0]  prior_waddr;
  logic [63:0] prior_mean_wdata;
  logic [63:0] prior_prec_wdata;
  logic        prior_done_valid;
  logic [2:0]  prior_done_slot;
  logic        prior_done_half;

  epd_recip u_recip (
    .clk         (clk),
    .reset       (reset),
    .a_req_valid (a_req_valid),
    .a_req_ready (a_req_ready),
    .a_req_x     (a_req_x),
    .a_req_tag   (4'd0),
    .a_rsp_valid (a_rsp_valid),
    .a_rsp_r     (),
    .a_rsp_n     (),
    .a_rsp_flag  (),
    .a_rsp_tag   (),
    .c_req_valid (c_req_valid),
    .c_req_ready (c_req_ready),
    .c_req_x     (c_req_x),
    .c_req_tag   (c_req_tag),
    .c_rsp_valid (c_rsp_valid),
    .c_rsp_r     (c_rsp_r),
    .c_rsp_n     (c_rsp_n),
    .c_rsp_flag  (c_rsp_flag),
    .c_rsp_tag   (c_rsp_tag),
    .m_req_valid (m_req_valid),
    .m_req_ready (m_req_ready),
    .m_req_x     (m_req_x),
    .m_req_tag   (m_req_tag),
    .m_rsp_valid (m_rsp_valid),
    .m_rsp_r     (m_rsp_r),
    .m_rsp_n     (m_rsp_n),
    .m_rsp_flag  (m_rsp_flag),
    .m_rsp_tag   (m_rsp_tag)
  );

  epd_cavity u_cavity (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_slot       (res_slot),
    .res_layer      (res_layer),
    .res_iter       (res_iter),
    .res_p          (res_p),
    .res_mu_re      (res_mu_re),
    .res_mu_im      (res_mu_im),
    .res_lp         (res_lp),
    .res_gp_re      (res_gp_re),
    .res_gp_im      (res_gp_im),
    .res_gd         (res_gd),
    .res_lp1        (res_lp1),
    .res_r0         (res_r0),
    .res_n0s        (res_n0s),
    .res_r0l        (res_r0l),
    .res_modulation (res_modulation),
    .res_beta       (res_beta),
    .res_flag       (res_flag),
    .c_req_valid    (c_req_valid),
    .c_req_ready    (c_req_ready),
    .c_req_x        (c_req_x),
    .c_req_tag      (c_req_tag),
    .c_rsp_valid    (c_rsp_valid),
    .c_rsp_r        (c_rsp_r),
    .c_rsp_n        (c_rsp_n),
    .c_rsp_tag      (c_rsp_tag),
    .cav_we         (cav_we),
    .cav_waddr      (cav_waddr),
    .cav_mean_wdata (cav_mean_wdata),
    .cav_var_wdata  (cav_var_wdata),
    .cm_valid       (cm_valid),
    .cm_ready       (cm_ready),
    .cm_tag         (cm_tag),
    .cm_t_re        (cm_t_re),
    .cm_t_im        (cm_t_im),
    .cm_gl          (cm_gl),
    .cm_modulation  (cm_modulation),
    .mc_tag         (mc_tag),
    .mc_r0          (mc_r0),
    .mc_n0s         (mc_n0s),
    .mp_tag         (mp_tag),
    .mp_slot        (mp_slot),
    .mp_layer       (mp_layer),
    .cd_valid       (cd_valid),
    .cd_part        (cd_part),
    .cd_ih          (cd_ih),
    .cd_flag        (cd_flag),
    .cd_ti          (cd_ti),
    .cd_ready       (cd_ready),
    .dc_tag         (dc_tag),
    .dc_slot        (dc_slot),
    .dc_layer       (dc_layer),
    .dc_half        (dc_half),
    .dc_beta        (dc_beta),
    .dc_lp          (dc_lp),
    .dc_gp_re       (dc_gp_re),
    .dc_gp_im       (dc_gp_im),
    .dc_cap         (dc_cap),
    .dc_stamp       (dc_stamp),
    .dc_stalled     (dc_stalled),
    .tag_free_valid (tag_free_valid),
    .tag_free_tag   (tag_free_tag),
    .cl_valid       (cl_valid),
    .cl_ready       (cl_ready),
    .cl_slot        (cl_slot),
    .cl_layer       (cl_layer)
  );

  epd_moment u_moment (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .cm_valid        (cm_valid),
    .cm_ready        (cm_ready),
    .cm_tag          (cm_tag),
    .cm_t_re         (cm_t_re),
    .cm_t_im         (cm_t_im),
    .cm_gl           (cm_gl),
    .cm_modulation   (cm_modulation),
    .mc_tag          (mc_tag),
    .mc_r0           (mc_r0),
    .mc_n0s          (mc_n0s),
    .mp_tag          (mp_tag),
    .mp_slot         (mp_slot),
    .mp_layer        (mp_layer),
    .m_req_valid     (m_req_valid),
    .m_req_ready     (m_req_ready),
    .m_req_x         (m_req_x),
    .m_req_tag       (m_req_tag),
    .m_rsp_valid     (m_rsp_valid),
    .m_rsp_r         (m_rsp_r),
    .m_rsp_n         (m_rsp_n),
    .m_rsp_tag       (m_rsp_tag),
    .post_we         (post_we),
    .post_waddr      (post_waddr),
    .post_mean_wdata (post_mean_wdata),
    .post_var_wdata  (post_var_wdata),
    .md_valid        (md_valid),
    .md_tag          (md_tag),
    .md_stalled      (md_stalled)
  );

  epd_damping u_damping (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .cd_valid         (cd_valid),
    .cd_part          (cd_part),
    .cd_ih            (cd_ih),
    .cd_flag          (cd_flag),
    .cd_ti            (cd_ti),
    .cd_ready         (cd_ready),
    .md_valid         (md_valid),
    .md_tag           (md_tag),
    .md_stalled       (md_stalled),
    .dc_tag           (dc_tag),
    .dc_slot          (dc_slot),
    .dc_layer         (dc_layer),
    .dc_half          (dc_half),
    .dc_beta          (dc_beta),
    .dc_lp            (dc_lp),
    .dc_gp_re         (dc_gp_re),
    .dc_gp_im         (dc_gp_im),
    .dc_cap           (dc_cap),
    .dc_stamp         (dc_stamp),
    .dc_stalled       (dc_stalled),
    .tag_free_valid   (tag_free_valid),
    .tag_free_tag     (tag_free_tag),
    .post_re          (post_re),
    .post_raddr       (post_raddr),
    .post_mean_rdata  (post_mean_rdata),
    .post_var_rdata   (post_var_rdata),
    .prior_we         (prior_we),
    .prior_waddr      (prior_waddr),
    .prior_mean_wdata (prior_mean_wdata),
    .prior_prec_wdata (prior_prec_wdata),
    .prior_done_valid (prior_done_valid),
    .prior_done_slot  (prior_done_slot),
    .prior_done_half  (prior_done_half)
  );

  // Post stores, behavioural two-port models
  epd_sram_2p #(.DEPTH(64)) u_post_mean (
    .clk   (clk),
    .re    (post_re),
    .raddr (post_raddr),
    .rdata (post_mean_rdata),
    .we    (post_we),
    .waddr (post_waddr),
    .wdata (post_mean_wdata)
  );

  epd_sram_2p #(.DEPTH(64)) u_post_var (
    .clk   (clk),
    .re    (post_re),
    .raddr (post_raddr),
    .rdata (post_var_rdata),
    .we    (post_we),
    .waddr (post_waddr),
    .wdata (post_var_wdata)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [615:0] vectors [MAX_VECTORS];
  int           vector_count;

  function automatic logic [1:0] vector_iter(int index);
    return vectors[index][605:604];
  endfunction

  function automatic logic [5:0] vector_address(int index);
    return {vectors[index][614:612], vectors[index][610:608]};
  endfunction

  // ---------------------------------------------------------------------------
  // Expectations, in layer order at each write port
  // ---------------------------------------------------------------------------

  int cav_queue   [$];
  int post_queue  [$];
  int prior_queue [$];
  int final_queue [$];
  int sent_cycle  [MAX_VECTORS];
  int cav_cycle   [MAX_VECTORS];

  int cycle;
  int errors;
  int next_input;
  int input_percent;
  int spacing;
  int last_sent;
  int reset_at;
  int resets;
  int array_percent;
  int final_percent;
  int checked_cav;
  int checked_post;
  int checked_prior;
  int checked_final;
  int latency_least;
  int latency_most;
  int free_least;
  int free_most;
  int free_count;
  int stalled_count;
  int first_sent;

  function automatic void complain(string text);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  task automatic check_writes();
    int index;

    if (cav_we) begin
      if (cav_queue.size() == 0) begin
        complain("cavity store write without a layer");
      end else begin
        index = cav_queue.pop_front();
        checked_cav++;
        cav_cycle[index] = cycle;
        if (cav_waddr !== vector_address(index) || cav_mean_wdata !== vectors[index][383:320] ||
            cav_var_wdata !== vectors[index][319:256]) begin
          complain($sformatf("layer %0d cavity write %h %h at %0d, expected %h %h at %0d", index,
                             cav_mean_wdata, cav_var_wdata, cav_waddr, vectors[index][383:320],
                             vectors[index][319:256], vector_address(index)));
        end
      end
    end

    if (post_we) begin
      if (post_queue.size() == 0) begin
        complain("post store write without a layer");
      end else begin
        index = post_queue.pop_front();
        checked_post++;
        if (post_waddr !== vector_address(index) || post_mean_wdata !== vectors[index][255:192] ||
            post_var_wdata !== vectors[index][191:128]) begin
          complain($sformatf("layer %0d post write %h %h at %0d, expected %h %h at %0d", index,
                             post_mean_wdata, post_var_wdata, post_waddr, vectors[index][255:192],
                             vectors[index][191:128], vector_address(index)));
        end
      end
    end

    if (prior_done_valid !== prior_we) begin
      complain("prior_done_valid differs from the prior write");
    end

    if (prior_we) begin
      if (prior_queue.size() == 0) begin
        complain("prior store write without a layer");
      end else begin
        int latency;
        index = prior_queue.pop_front();
        checked_prior++;
        if (prior_waddr !== {vector_iter(index) == 2'd2, vector_address(index)} ||
            prior_mean_wdata !== vectors[index][127:64] || prior_prec_wdata !== vectors[index][63:0] ||
            prior_done_slot !== vector_address(index)[5:3] || prior_done_half !== (vector_iter(index) == 2'd2)) begin
          complain($sformatf("layer %0d prior write %h %h at %0d, expected %h %h", index, prior_mean_wdata,
                             prior_prec_wdata, prior_waddr, vectors[index][127:64], vectors[index][63:0]));
        end
        latency = cycle - sent_cycle[index];
        latency_least = latency < latency_least ? latency : latency_least;
        latency_most  = latency > latency_most ? latency : latency_most;
        if (u_damping.write_stalled) begin
          stalled_count++;
        end else begin
          free_count++;
          free_least = latency < free_least ? latency : free_least;
          free_most  = latency > free_most ? latency : free_most;
        end
      end
    end
  endtask

  // Iteration 3 notifications, one cycle or more after their store write
  task automatic check_final(bit transfer);
    int index;
    if (transfer) begin
      if (final_queue.size() == 0) begin
        complain("cl transfer without a layer");
      end else begin
        index = final_queue.pop_front();
        checked_final++;
        if ({cl_slot, cl_layer} !== vector_address(index)) begin
          complain($sformatf("layer %0d cl at %0d, expected %0d", index, {cl_slot, cl_layer},
                             vector_address(index)));
        end
        if (cav_cycle[index] < 0 || cav_cycle[index] >= cycle) begin
          complain($sformatf("layer %0d cl before its store write", index));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Array driver
  // ---------------------------------------------------------------------------

  task automatic present(int index);
    logic [615:0] line;
    line           = vectors[index];
    res_valid      = 1'b1;
    res_slot       = line[614:612];
    res_layer      = line[610:608];
    res_iter       = line[605:604];
    res_p          = line[601:584];
    res_mu_im      = line[581:564];
    res_mu_re      = line[561:544];
    res_lp         = line[541:524];
    res_gp_im      = line[521:504];
    res_gp_re      = line[501:484];
    res_gd         = line[481:464];
    res_lp1        = line[460:444];
    res_r0         = line[443:428];
    res_n0s        = line[424:420];
    res_r0l        = line[416:400];
    res_modulation = line[397:396];
    res_beta       = line[395:388];
    res_flag       = line[384];
  endtask

  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/datapath/vec/chain.hex";
    end
    if (!$value$plusargs("input=%d", input_percent)) begin
      input_percent = 100;
    end
    if (!$value$plusargs("spacing=%d", spacing)) begin
      spacing = 0;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    if (!$value$plusargs("array=%d", array_percent)) begin
      array_percent = 0;
    end
    if (!$value$plusargs("final=%d", final_percent)) begin
      final_percent = 100;
    end

    // All ones marks the end, since the padding bits of a vector are 0
    for (int index = 0; index < MAX_VECTORS; index++) begin
      vectors[index] = '1;
    end
    $readmemh(path, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count] != '1) begin
      vector_count++;
    end
    if (vector_count < 100) begin
      $display("BENCH FAIL only %0d vectors in %s", vector_count, path);
      $finish;
    end

    errors        = 0;
    cycle         = 0;
    next_input    = 0;
    last_sent     = -1000;
    resets        = 0;
    checked_cav   = 0;
    checked_post  = 0;
    checked_prior = 0;
    checked_final = 0;
    latency_least = 1 << 30;
    latency_most  = 0;
    free_least    = 1 << 30;
    free_most     = 0;
    free_count    = 0;
    stalled_count = 0;
    first_sent    = -1;
    res_valid     = 1'b0;
    a_req_valid   = 1'b0;
    a_req_x       = '0;
    cl_ready      = 1'b0;

    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    while (next_input < vector_count || cav_queue.size() > 0 || post_queue.size() > 0 ||
           prior_queue.size() > 0 || final_queue.size() > 0) begin
      @(negedge clk);
      cycle++;

      // Reset of the clk domain in mid-traffic at its minimum length. Layers
      // in flight are lost, and the first cycle after it takes a layer.
      if (reset_at > 0 && cycle % reset_at == 0) begin
        reset     = 1'b1;
        res_valid = 1'b0;
        repeat (8) @(negedge clk);
        cycle += 8;
        reset = 1'b0;
        cav_queue.delete();
        post_queue.delete();
        prior_queue.delete();
        final_queue.delete();
        resets++;
        if (!res_ready || cav_we || post_we || prior_we || cl_valid) begin
          complain("units not empty after reset");
        end
      end

      // Results of the last rising edge
      check_writes();

      // Inputs for this cycle
      if (!res_valid && next_input < vector_count && $urandom_range(99) < input_percent &&
          cycle - last_sent >= spacing) begin
        present(next_input);
      end
      a_req_valid = $urandom_range(99) < array_percent;
      a_req_x     = $urandom();
      cl_ready    = $urandom_range(99) < final_percent;

      // Transfers at the next rising edge
      #0.2;
      check_final(cl_valid && cl_ready);
      if (res_valid && res_ready) begin
        sent_cycle[next_input] = cycle;
        last_sent              = cycle;
        if (first_sent < 0) begin
          first_sent = cycle;
        end
        cav_cycle[next_input]  = -1;
        cav_queue.push_back(next_input);
        if (vector_iter(next_input) == 2'd3) begin
          final_queue.push_back(next_input);
        end else begin
          post_queue.push_back(next_input);
          prior_queue.push_back(next_input);
        end
        next_input++;
        @(posedge clk);
        #0.1;
        res_valid = 1'b0;
      end

      if (cycle > 200 * MAX_VECTORS) begin
        complain("watchdog");
        break;
      end
    end

    repeat (4) begin
      @(negedge clk);
      cycle++;
      check_writes();
    end

    if ((resets == 0 && checked_cav != vector_count) || prior_queue.size() != 0 || post_queue.size() != 0) begin
      complain($sformatf("%0d cavity, %0d post, %0d prior writes for %0d layers", checked_cav, checked_post,
                         checked_prior, vector_count));
    end
    $display("layers %0d: cavity writes %0d, post writes %0d, prior writes %0d, cl %0d, resets %0d", vector_count,
             checked_cav, checked_post, checked_prior, checked_final, resets);
    if (free_count > 0) begin
      $display("latency to the prior write: %0d to %0d cycles, %0d to %0d without a stall (%0d layers, %0d stalled)",
               latency_least, latency_most, free_least, free_most, free_count, stalled_count);
    end else begin
      $display("latency to the prior write: %0d to %0d cycles, every layer stalled (%0d layers)", latency_least,
               latency_most, stalled_count);
    end
    $display("FIGURE cycles %0d", cycle);
    if (next_input > 1) begin
      $display("FIGURE interval %0.2f cycles a layer at the array side", real'(last_sent - first_sent) / (next_input - 1));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
