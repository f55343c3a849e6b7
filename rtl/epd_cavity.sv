// ---------------------------------------------------------------------------
// epd_cavity.sv  Cavity mean and variance per layer
// ---------------------------------------------------------------------------

module epd_cavity (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        res_valid,
  output logic        res_ready,
  input  logic [2:0]  res_slot,
  input  logic [2:0]  res_layer,
  input  logic [1:0]  res_iter,
  input  logic [17:0] res_p,
  input  logic [17:0] res_mu_re,
  input  logic [17:0] res_mu_im,
  input  logic [17:0] res_lp,
  input  logic [17:0] res_gp_re,
  input  logic [17:0] res_gp_im,
  input  logic [17:0] res_gd,
  input  logic [16:0] res_lp1,
  input  logic [15:0] res_r0,
  input  logic [4:0]  res_n0s,
  input  logic [16:0] res_r0l,
  input  logic [1:0]  res_modulation,
  input  logic [7:0]  res_beta,
  input  logic        res_flag,

  output logic        c_req_valid,
  input  logic        c_req_ready,
  output logic [31:0] c_req_x,
  output logic [3:0]  c_req_tag,
  input  logic        c_rsp_valid,
  input  logic [15:0] c_rsp_r,
  input  logic [4:0]  c_rsp_n,
  input  logic [3:0]  c_rsp_tag,

  output logic        cav_we,
  output logic [5:0]  cav_waddr,
  output logic [63:0] cav_mean_wdata,
  output logic [63:0] cav_var_wdata,

  output logic        cm_valid,
  input  logic        cm_ready,
  output logic [2:0]  cm_slot,
  output logic [2:0]  cm_layer,
  output logic [1:0]  cm_iter,
  output logic [17:0] cm_t_re,
  output logic [17:0] cm_t_im,
  output logic [19:0] cm_ih,
  output logic [23:0] cm_gl,
  output logic [17:0] cm_lp,
  output logic [17:0] cm_gp_re,
  output logic [17:0] cm_gp_im,
  output logic [15:0] cm_cap,
  output logic [15:0] cm_r0,
  output logic [4:0]  cm_n0s,
  output logic [1:0]  cm_modulation,
  output logic [7:0]  cm_beta,
  output logic        cm_flag,
  output logic [7:0]  cm_stamp,
  output logic        cm_stalled,

  output logic        cl_valid,
  input  logic        cl_ready,
  output logic [2:0]  cl_slot,
  output logic [2:0]  cl_layer
);

  localparam int DEPTH = 6;

  typedef logic [2:0] entry_t;

  function automatic entry_t next_entry(entry_t index);
    return index == entry_t'(DEPTH - 1) ? entry_t'(0) : index + entry_t'(1);
  endfunction

  // Entry pointers never pass DEPTH - 1; the clamp keeps every read in range
  // for synthesis, which cannot see that.
  function automatic entry_t row(entry_t index);
    return index > entry_t'(DEPTH - 1) ? entry_t'(0) : index;
  endfunction


  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic gated_clk;
  logic active;

  epd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active || reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Cycle stamp
  // ---------------------------------------------------------------------------

  // Free-running on the ungated clock, so that it counts alike in the damping
  // unit. Only the latency assertion reads it.
  logic [7:0] cycle_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= 8'd0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry bookkeeping
  // ---------------------------------------------------------------------------

  entry_t      alloc_entry;
  entry_t      head_entry;
  logic [2:0]  entry_count;
  logic [DEPTH-1:0] entry_busy;
  logic [DEPTH-1:0] p_done;
  logic [DEPTH-1:0] u_done;
  logic [DEPTH-1:0] entry_stalled;

  logic        accept;
  logic        pop;
  logic [DEPTH-1:0] stall_mask;

  logic        front1_valid;

  assign res_ready = !front1_valid && entry_count != 3'(DEPTH);
  assign accept    = res_valid && res_ready;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      alloc_entry <= '0;
      head_entry  <= '0;
      entry_count <= '0;
    end else begin
      if (accept) begin
        alloc_entry <= next_entry(alloc_entry);
      end
      if (pop) begin
        head_entry <= next_entry(head_entry);
      end
      entry_count <= entry_count + 3'(accept) - 3'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Entry storage
  // ---------------------------------------------------------------------------

  logic [2:0]  entry_slot       [DEPTH];
  logic [2:0]  entry_layer      [DEPTH];
  logic [1:0]  entry_iter       [DEPTH];
  logic [17:0] entry_lp         [DEPTH];
  logic [17:0] entry_gp_re      [DEPTH];
  logic [17:0] entry_gp_im      [DEPTH];
  logic [15:0] entry_cap        [DEPTH];
  logic [15:0] entry_r0         [DEPTH];
  logic [4:0]  entry_n0s        [DEPTH];
  logic [16:0] entry_r0l        [DEPTH];
  logic [1:0]  entry_modulation [DEPTH];
  logic [7:0]  entry_beta       [DEPTH];
  logic [7:0]  entry_stamp      [DEPTH];
  logic        entry_flag_in    [DEPTH];
  logic [17:0] entry_nm_re      [DEPTH];
  logic [17:0] entry_nm_im      [DEPTH];
  logic        entry_flag_u     [DEPTH];
  logic [19:0] entry_ih         [DEPTH];
  logic [23:0] entry_g          [DEPTH];
  logic [23:0] entry_gl         [DEPTH];
  logic        entry_flag_ih    [DEPTH];
  logic [17:0] entry_t_re       [DEPTH];
  logic [17:0] entry_t_im       [DEPTH];

  // Prior precision cap, min(max(15 max(gd, 0), lp1), 65535 - max(gd, 0)).
  // gd = 2 G_ii of a 16-bit Gram entry stays below 65535, so the second term
  // is never negative.
  localparam logic [16:0] PRECISION_LIMIT = 17'd65535;

  logic [16:0] gd_positive;
  logic [20:0] gd_times_15;
  logic [20:0] cap_low;
  logic [16:0] cap_high;
  logic [15:0] cap;

  assign gd_positive = res_gd[17] ? 17'd0 : res_gd[16:0];
  assign gd_times_15 = ({4'd0, gd_positive} << 4) - {4'd0, gd_positive};
  assign cap_low     = gd_times_15 > {4'd0, res_lp1} ? gd_times_15 : {4'd0, res_lp1};
  assign cap_high    = PRECISION_LIMIT - gd_positive;
  assign cap         = 16'(cap_low > {4'd0, cap_high} ? {4'd0, cap_high} : cap_low);

  // Layer fields
  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (accept && alloc_entry == entry_t'(index)) begin
        entry_slot[index]       <= res_slot;
        entry_layer[index]      <= res_layer;
        entry_iter[index]       <= res_iter;
        entry_lp[index]         <= res_lp;
        entry_gp_re[index]      <= res_gp_re;
        entry_gp_im[index]      <= res_gp_im;
        entry_cap[index]        <= cap;
        entry_r0[index]         <= res_r0;
        entry_n0s[index]        <= res_n0s;
        entry_r0l[index]        <= res_r0l;
        entry_modulation[index] <= res_modulation;
        entry_beta[index]       <= res_beta;
        entry_stamp[index]      <= cycle_count;
        entry_flag_in[index]    <= res_flag || res_p < 18'd32;
      end
    end
  end

  // Entry state
  logic        front2_valid;
  logic        front3_valid;
  entry_t      front2_entry;
  logic        front2_advance;
  logic        p_write;
  entry_t      p_write_entry;
  logic        u_write;
  entry_t      u_write_entry;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      entry_busy    <= '0;
      p_done        <= '0;
      u_done        <= '0;
      entry_stalled <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (accept && alloc_entry == entry_t'(index)) begin
          entry_busy[index]    <= 1'b1;
          p_done[index]        <= 1'b0;
          u_done[index]        <= 1'b0;
          entry_stalled[index] <= 1'b0;
        end else begin
          if (pop && head_entry == entry_t'(index)) begin
            entry_busy[index] <= 1'b0;
          end
          if (p_write && p_write_entry == entry_t'(index)) begin
            p_done[index] <= 1'b1;
          end
          if (u_write && u_write_entry == entry_t'(index)) begin
            u_done[index] <= 1'b1;
          end
          if (stall_mask[index]) begin
            entry_stalled[index] <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Front stage 1: products of P
  // ---------------------------------------------------------------------------

  entry_t      front1_entry;
  logic [17:0] front1_p;
  logic [17:0] front1_lp;
  logic [17:0] front1_mu_re;
  logic [17:0] front1_mu_im;
  logic [17:0] front1_gp_re;
  logic [17:0] front1_gp_im;
  logic        front1_advance;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      front1_valid <= 1'b0;
    end else if (accept) begin
      front1_valid <= 1'b1;
    end else if (front1_advance) begin
      front1_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      front1_entry <= alloc_entry;
      front1_p     <= res_p;
      front1_lp    <= res_lp;
      front1_mu_re <= res_mu_re;
      front1_mu_im <= res_mu_im;
      front1_gp_re <= res_gp_re;
      front1_gp_im <= res_gp_im;
    end
  end

  // ---------------------------------------------------------------------------
  // Front stage 2: u, nm and the request of 1/P
  // ---------------------------------------------------------------------------

  logic [26:0]        front2_plp_low;
  logic [26:0]        front2_plp_high;
  logic signed [27:0] front2_pgp_re_low;
  logic signed [27:0] front2_pgp_re_high;
  logic signed [27:0] front2_pgp_im_low;
  logic signed [27:0] front2_pgp_im_high;
  logic [17:0]        front2_mu_re;
  logic [17:0]        front2_mu_im;
  logic [17:0]        front2_pc;

  assign front1_advance = front1_valid && (!front2_valid || front2_advance);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      front2_valid <= 1'b0;
    end else if (front1_advance) begin
      front2_valid <= 1'b1;
    end else if (front2_advance) begin
      front2_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (front1_advance) begin
      front2_entry       <= front1_entry;
      front2_plp_low     <= front1_p * front1_lp[8:0];
      front2_plp_high    <= front1_p * front1_lp[17:9];
      front2_pgp_re_low  <= $signed(front1_gp_re) * $signed({1'b0, front1_p[8:0]});
      front2_pgp_re_high <= $signed(front1_gp_re) * $signed({1'b0, front1_p[17:9]});
      front2_pgp_im_low  <= $signed(front1_gp_im) * $signed({1'b0, front1_p[8:0]});
      front2_pgp_im_high <= $signed(front1_gp_im) * $signed({1'b0, front1_p[17:9]});
      front2_mu_re       <= front1_mu_re;
      front2_mu_im       <= front1_mu_im;
      front2_pc          <= front1_p < 18'd32 ? 18'd32 : front1_p;
    end
  end

  // u = rnd(2^26 - P lp, 13)
  logic [35:0]        plp;
  logic signed [37:0] u_difference;
  logic signed [24:0] u_raw;
  logic               u_small;
  logic [13:0]        u_value;

  assign plp          = {9'd0, front2_plp_low} + {front2_plp_high, 9'd0};
  assign u_difference = 38'sd67112960 - $signed({2'b00, plp});
  assign u_raw        = 25'(u_difference >>> 13);
  assign u_small      = u_raw < 25'sd32;
  assign u_value      = u_small ? 14'd32 : u_raw[13:0];

  // nm = sat(rnd(8192 mu - P gp, 13), 18)
  logic signed [36:0] pgp_re;
  logic signed [36:0] pgp_im;
  logic signed [37:0] nm_re_sum;
  logic signed [37:0] nm_im_sum;
  logic signed [24:0] nm_re_wide;
  logic signed [24:0] nm_im_wide;
  logic [17:0]        nm_re;
  logic [17:0]        nm_im;

  assign pgp_re     = 37'(front2_pgp_re_low) + (37'(front2_pgp_re_high) <<< 9);
  assign pgp_im     = 37'(front2_pgp_im_low) + (37'(front2_pgp_im_high) <<< 9);
  assign nm_re_sum  = (38'($signed(front2_mu_re)) <<< 13) + 38'sd4096 - 38'(pgp_re);
  assign nm_im_sum  = (38'($signed(front2_mu_im)) <<< 13) + 38'sd4096 - 38'(pgp_im);
  assign nm_re_wide = 25'(nm_re_sum >>> 13);
  assign nm_im_wide = 25'(nm_im_sum >>> 13);
  assign nm_re      = saturate_18(35'(nm_re_wide));
  assign nm_im      = saturate_18(35'(nm_im_wide));

  function automatic logic [17:0] saturate_18(logic signed [34:0] value);
    if (value > 35'sd131071) begin
      return 18'h1ffff;
    end else if (value < -35'sd131072) begin
      return 18'h20000;
    end else begin
      return value[17:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Front stage 3: request of 1/u
  // ---------------------------------------------------------------------------

  entry_t      front3_entry;
  logic [13:0] front3_u;
  logic        front3_leave;
  logic        u_request;
  logic        p_request;

  // The request of 1/u is older and goes first. A stage that asks leaves when
  // it is granted, so a request stays unchanged until its grant.
  assign u_request      = front3_valid;
  assign p_request      = front2_valid && !front3_valid;
  assign front3_leave   = front3_valid && c_req_ready;
  assign front2_advance = front2_valid && !front3_valid && c_req_ready;

  assign c_req_valid = u_request || p_request;
  assign c_req_x     = u_request ? {18'd0, front3_u} : {14'd0, front2_pc};
  assign c_req_tag   = u_request ? {1'b1, front3_entry} : {1'b0, front2_entry};

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      front3_valid <= 1'b0;
    end else if (front2_advance) begin
      front3_valid <= 1'b1;
    end else if (front3_leave) begin
      front3_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (front2_advance) begin
      front3_entry <= front2_entry;
      front3_u     <= u_value;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (front2_advance && front2_entry == entry_t'(index)) begin
        entry_nm_re[index]  <= nm_re;
        entry_nm_im[index]  <= nm_im;
        entry_flag_u[index] <= u_small;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Precision chain: ip, ih, g and gl from 1/P
  // ---------------------------------------------------------------------------

  logic   p_return;
  logic   u_return;
  entry_t return_entry;

  assign p_return     = c_rsp_valid && !c_rsp_tag[3];
  assign u_return     = c_rsp_valid && c_rsp_tag[3];
  assign return_entry = c_rsp_tag[2:0];

  // ip = usat(rnd(8192 rp, np + 3), 20), a left shift for np <= 10
  logic [21:0] ip_left;
  logic [4:0]  ip_right_amount;
  logic [16:0] ip_right;
  logic [19:0] ip;
  logic signed [20:0] ih_raw;

  assign ip_left         = {6'd0, c_rsp_r} << (5'd10 - c_rsp_n);
  assign ip_right_amount = c_rsp_n - 5'd10;
  assign ip_right        = 17'(({1'b0, c_rsp_r} + (17'd1 << (ip_right_amount - 5'd1))) >> ip_right_amount);
  assign ip              = c_rsp_n <= 5'd10 ? (ip_left[21:20] != 2'd0 ? 20'hfffff : ip_left[19:0])
                                            : {3'd0, ip_right};
  assign ih_raw          = $signed({1'b0, ip}) - $signed({3'b000, entry_lp[row(return_entry)]});

  logic               precision_a_valid;
  entry_t             precision_a_entry;
  logic signed [20:0] precision_a_ih_raw;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      precision_a_valid <= 1'b0;
    end else begin
      precision_a_valid <= p_return;
    end
  end

  always_ff @(posedge gated_clk) begin
    precision_a_entry  <= return_entry;
    precision_a_ih_raw <= ih_raw;
  end

  // ih floor and products with r0 and r0l
  logic        ih_small;
  logic [19:0] ih;
  logic [15:0] ih_r0;
  logic [16:0] ih_r0l;

  assign ih_small = precision_a_ih_raw < 21'sd32;
  assign ih       = ih_small ? 20'd32 : precision_a_ih_raw[19:0];
  assign ih_r0    = entry_r0[row(precision_a_entry)];
  assign ih_r0l   = entry_r0l[row(precision_a_entry)];

  logic        precision_b_valid;
  entry_t      precision_b_entry;
  logic [19:0] precision_b_ih;
  logic        precision_b_small;
  logic [4:0]  precision_b_n0s;
  logic [27:0] precision_b_g_low;
  logic [27:0] precision_b_g_high;
  logic [28:0] precision_b_gl_low;
  logic [27:0] precision_b_gl_high;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      precision_b_valid <= 1'b0;
    end else begin
      precision_b_valid <= precision_a_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    precision_b_entry   <= precision_a_entry;
    precision_b_ih      <= ih;
    precision_b_small   <= ih_small;
    precision_b_n0s     <= entry_n0s[row(precision_a_entry)];
    precision_b_g_low   <= ih * ih_r0[7:0];
    precision_b_g_high  <= ih * ih_r0[15:8];
    precision_b_gl_low  <= ih * ih_r0l[8:0];
    precision_b_gl_high <= ih * ih_r0l[16:9];
  end

  // g and gl, rounded by n0s - 3, which is at least 1
  logic [35:0] g_product;
  logic [36:0] gl_product;
  logic [4:0]  g_amount;
  logic [36:0] g_rounded;
  logic [37:0] gl_rounded;
  logic [23:0] g_value;
  logic [23:0] gl_value;

  assign g_product  = {8'd0, precision_b_g_low} + {precision_b_g_high, 8'd0};
  assign gl_product = {8'd0, precision_b_gl_low} + {precision_b_gl_high, 9'd0};
  assign g_amount   = precision_b_n0s - 5'd3;
  assign g_rounded  = ({1'b0, g_product} + (37'd1 << (g_amount - 5'd1))) >> g_amount;
  assign gl_rounded = ({1'b0, gl_product} + (38'd1 << (g_amount - 5'd1))) >> g_amount;
  assign g_value    = g_rounded[36:24] != 13'd0 ? 24'hffffff : g_rounded[23:0];
  assign gl_value   = gl_rounded[37:24] != 14'd0 ? 24'hffffff : gl_rounded[23:0];

  assign p_write       = precision_b_valid;
  assign p_write_entry = precision_b_entry;

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (p_write && p_write_entry == entry_t'(index)) begin
        entry_ih[index]      <= precision_b_ih;
        entry_g[index]       <= g_value;
        entry_gl[index]      <= gl_value;
        entry_flag_ih[index] <= precision_b_small;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Mean chain: t from 1/u
  // ---------------------------------------------------------------------------

  logic [17:0] return_nm_re;
  logic [17:0] return_nm_im;

  assign return_nm_re = entry_nm_re[row(return_entry)];
  assign return_nm_im = entry_nm_im[row(return_entry)];

  logic               mean_valid;
  entry_t             mean_entry;
  logic [4:0]         mean_nu;
  logic signed [26:0] mean_re_low;
  logic signed [26:0] mean_re_high;
  logic signed [26:0] mean_im_low;
  logic signed [26:0] mean_im_high;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      mean_valid <= 1'b0;
    end else begin
      mean_valid <= u_return;
    end
  end

  always_ff @(posedge gated_clk) begin
    mean_entry   <= return_entry;
    mean_nu      <= c_rsp_n;
    mean_re_low  <= $signed(return_nm_re) * $signed({1'b0, c_rsp_r[7:0]});
    mean_re_high <= $signed(return_nm_re) * $signed({1'b0, c_rsp_r[15:8]});
    mean_im_low  <= $signed(return_nm_im) * $signed({1'b0, c_rsp_r[7:0]});
    mean_im_high <= $signed(return_nm_im) * $signed({1'b0, c_rsp_r[15:8]});
  end

  // t = sat(rnd(nm ru, nu + 3), 18); nu is at most 13, since u is at most 8192
  logic signed [34:0] t_re_product;
  logic signed [34:0] t_im_product;
  logic [4:0]         t_amount;
  logic signed [34:0] t_bias;
  logic signed [34:0] t_re_wide;
  logic signed [34:0] t_im_wide;

  assign t_re_product = 35'(mean_re_low) + (35'(mean_re_high) <<< 8);
  assign t_im_product = 35'(mean_im_low) + (35'(mean_im_high) <<< 8);
  assign t_amount     = mean_nu + 5'd3;
  assign t_bias       = 35'sd1 <<< (t_amount - 5'd1);
  assign t_re_wide    = (t_re_product + t_bias) >>> t_amount;
  assign t_im_wide    = (t_im_product + t_bias) >>> t_amount;

  assign u_write       = mean_valid;
  assign u_write_entry = mean_entry;

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (u_write && u_write_entry == entry_t'(index)) begin
        entry_t_re[index] <= saturate_18(t_re_wide);
        entry_t_im[index] <= saturate_18(t_im_wide);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output and store write
  // ---------------------------------------------------------------------------

  logic head_ready;
  logic head_final;
  logic head_flag;
  logic cl_wait;
  logic cl_space;
  logic pop_final;

  assign head_ready = entry_count != 3'd0 && p_done[row(head_entry)] && u_done[row(head_entry)];
  assign head_final = entry_iter[row(head_entry)] == 2'd3;
  assign head_flag  = entry_flag_in[row(head_entry)] || entry_flag_u[row(head_entry)] ||
                      entry_flag_ih[row(head_entry)];
  assign cl_space   = !cl_wait || !cl_valid || cl_ready;
  assign pop_final  = head_ready && head_final && cl_space;
  assign pop        = (cm_valid && cm_ready) || pop_final;

  assign cm_valid      = head_ready && !head_final;
  assign cm_slot       = entry_slot[row(head_entry)];
  assign cm_layer      = entry_layer[row(head_entry)];
  assign cm_iter       = entry_iter[row(head_entry)];
  assign cm_t_re       = entry_t_re[row(head_entry)];
  assign cm_t_im       = entry_t_im[row(head_entry)];
  assign cm_ih         = entry_ih[row(head_entry)];
  assign cm_gl         = entry_gl[row(head_entry)];
  assign cm_lp         = entry_lp[row(head_entry)];
  assign cm_gp_re      = entry_gp_re[row(head_entry)];
  assign cm_gp_im      = entry_gp_im[row(head_entry)];
  assign cm_cap        = entry_cap[row(head_entry)];
  assign cm_r0         = entry_r0[row(head_entry)];
  assign cm_n0s        = entry_n0s[row(head_entry)];
  assign cm_modulation = entry_modulation[row(head_entry)];
  assign cm_beta       = entry_beta[row(head_entry)];
  assign cm_flag       = head_flag;
  assign cm_stamp      = entry_stamp[row(head_entry)];
  assign cm_stalled    = entry_stalled[row(head_entry)];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      cav_we <= 1'b0;
    end else begin
      cav_we <= pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    cav_waddr      <= {entry_slot[row(head_entry)], entry_layer[row(head_entry)]};
    cav_mean_wdata <= {28'd0, entry_t_im[row(head_entry)], entry_t_re[row(head_entry)]};
    cav_var_wdata  <= {19'd0, head_flag, entry_ih[row(head_entry)], entry_g[row(head_entry)]};
  end

  // Iteration 3 reaches the LLR unit one cycle after its store write
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      cl_wait  <= 1'b0;
      cl_valid <= 1'b0;
    end else begin
      if (pop_final) begin
        cl_wait <= 1'b1;
      end else if (!cl_valid || cl_ready) begin
        cl_wait <= 1'b0;
      end
      if (!cl_valid || cl_ready) begin
        cl_valid <= cl_wait;
      end
    end
  end

  logic [2:0] cl_wait_slot;
  logic [2:0] cl_wait_layer;

  always_ff @(posedge gated_clk) begin
    if (pop_final) begin
      cl_wait_slot  <= entry_slot[row(head_entry)];
      cl_wait_layer <= entry_layer[row(head_entry)];
    end
    if (cl_wait && (!cl_valid || cl_ready)) begin
      cl_slot  <= cl_wait_slot;
      cl_layer <= cl_wait_layer;
    end
  end

  // ---------------------------------------------------------------------------
  // Stalls and activity
  // ---------------------------------------------------------------------------

  // A layer that waits in any cycle is exempt from the latency check. Without
  // a wait each layer leaves the front and the output in fixed time.
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      stall_mask[index] = (front1_valid && front1_entry == entry_t'(index) && !front1_advance) ||
                          (front2_valid && front2_entry == entry_t'(index) && !front2_advance) ||
                          (front3_valid && front3_entry == entry_t'(index) && !front3_leave) ||
                          (entry_busy[index] && p_done[index] && u_done[index] &&
                           !(pop && head_entry == entry_t'(index)));
    end
  end

  assign active = res_valid || entry_count != 3'd0 || cav_we || cl_wait || cl_valid;

endmodule
