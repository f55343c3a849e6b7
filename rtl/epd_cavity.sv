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
  output logic [2:0]  cm_tag,
  output logic [17:0] cm_t_re,
  output logic [17:0] cm_t_im,
  output logic [23:0] cm_gl,
  output logic [1:0]  cm_modulation,

  input  logic [2:0]  mc_tag,
  output logic [15:0] mc_r0,
  output logic [4:0]  mc_n0s,
  input  logic [2:0]  mp_tag,
  output logic [2:0]  mp_slot,
  output logic [2:0]  mp_layer,

  output logic        cd_valid,
  output logic        cd_part,
  output logic [19:0] cd_ih,
  output logic        cd_flag,
  output logic [19:0] cd_ti,
  input  logic        cd_ready,

  input  logic [2:0]  dc_tag,
  output logic [2:0]  dc_slot,
  output logic [2:0]  dc_layer,
  output logic        dc_half,
  output logic [7:0]  dc_beta,
  output logic [16:0] dc_lp,
  output logic [17:0] dc_gp_re,
  output logic [17:0] dc_gp_im,
  output logic [15:0] dc_cap,
  output logic [7:0]  dc_stamp,
  output logic        dc_stalled,

  input  logic        tag_free_valid,
  input  logic [2:0]  tag_free_tag,

  output logic        cl_valid,
  input  logic        cl_ready,
  output logic [2:0]  cl_slot,
  output logic [2:0]  cl_layer
);

  // Six tags cover a layer from its entry to its prior write at one layer
  // every six cycles.
  localparam int TAGS = 6;

  typedef logic [2:0] tag_t;

  // Tags never pass TAGS - 1; the clamp keeps every read in range for
  // synthesis, which cannot see that.
  function automatic tag_t row(tag_t index);
    return index > tag_t'(TAGS - 1) ? tag_t'(0) : index;
  endfunction

  function automatic logic [17:0] saturate_18(logic signed [38:0] value);
    if (value > 39'sd131071) begin
      return 18'h1ffff;
    end else if (value < -39'sd131072) begin
      return 18'h20000;
    end else begin
      return value[17:0];
    end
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
  // Tags
  // ---------------------------------------------------------------------------

  // Tags are taken in turn, so that consecutive layers alternate in parity
  // and the response registers below need two entries only.
  logic [TAGS-1:0] tag_busy;
  tag_t            new_tag;
  logic            accept;
  logic            final_free;
  tag_t            final_tag;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      tag_busy <= '0;
      new_tag  <= '0;
    end else begin
      if (accept) begin
        new_tag <= new_tag == tag_t'(TAGS - 1) ? tag_t'(0) : new_tag + tag_t'(1);
      end
      for (int index = 0; index < TAGS; index++) begin
        if (accept && new_tag == tag_t'(index)) begin
          tag_busy[index] <= 1'b1;
        end else if ((tag_free_valid && tag_free_tag == tag_t'(index)) ||
                     (final_free && final_tag == tag_t'(index))) begin
          tag_busy[index] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Context table
  // ---------------------------------------------------------------------------

  // Prior precision cap, min(max(15 max(gd, 0), lp1), 65535 - max(gd, 0)).
  // gd = 2 G_ii of a 16-bit Gram entry stays below 65535, so the second term
  // is never negative.
  logic [16:0] gd_positive;
  logic [20:0] gd_times_15;
  logic [20:0] cap_low;
  logic [16:0] cap_high;
  logic [15:0] cap;

  assign gd_positive = res_gd[17] ? 17'd0 : res_gd[16:0];
  assign gd_times_15 = ({4'd0, gd_positive} << 4) - {4'd0, gd_positive};
  assign cap_low     = gd_times_15 > {4'd0, res_lp1} ? gd_times_15 : {4'd0, res_lp1};
  assign cap_high    = 17'd65535 - gd_positive;
  assign cap         = 16'(cap_low > {4'd0, cap_high} ? {4'd0, cap_high} : cap_low);

  // Written at entry and read by tag here, in the moment unit (r0, n0s and
  // the post address) and in the damping unit. N0 lambda is a 17-bit value
  // in an 18-bit field.
  logic [2:0]  ctx_slot       [TAGS];
  logic [2:0]  ctx_layer      [TAGS];
  logic [1:0]  ctx_iter       [TAGS];
  logic [7:0]  ctx_beta       [TAGS];
  logic [16:0] ctx_lp         [TAGS];
  logic [17:0] ctx_gp_re      [TAGS];
  logic [17:0] ctx_gp_im      [TAGS];
  logic [15:0] ctx_cap        [TAGS];
  logic        ctx_flag       [TAGS];
  logic [15:0] ctx_r0         [TAGS];
  logic [16:0] ctx_r0l        [TAGS];
  logic [4:0]  ctx_n0s        [TAGS];

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < TAGS; index++) begin
      if (accept && new_tag == tag_t'(index)) begin
        ctx_slot[index]       <= res_slot;
        ctx_layer[index]      <= res_layer;
        ctx_iter[index]       <= res_iter;
        ctx_beta[index]       <= res_beta > 8'd128 ? 8'd128 : res_beta;
        ctx_lp[index]         <= res_lp[16:0];
        ctx_gp_re[index]      <= res_gp_re;
        ctx_gp_im[index]      <= res_gp_im;
        ctx_cap[index]        <= cap;
        ctx_flag[index]       <= res_flag || res_p < 18'd32;
        ctx_r0[index]         <= res_r0;
        ctx_r0l[index]        <= res_r0l;
        ctx_n0s[index]        <= res_n0s;
      end
    end
  end

  assign mc_r0  = ctx_r0[row(mc_tag)];
  assign mc_n0s = ctx_n0s[row(mc_tag)];

  assign mp_slot  = ctx_slot[row(mp_tag)];
  assign mp_layer = ctx_layer[row(mp_tag)];

  assign dc_slot  = ctx_slot[row(dc_tag)];
  assign dc_layer = ctx_layer[row(dc_tag)];
  assign dc_half  = ctx_iter[row(dc_tag)] == 2'd2;
  assign dc_beta  = ctx_beta[row(dc_tag)];
  assign dc_lp    = ctx_lp[row(dc_tag)];
  assign dc_gp_re = ctx_gp_re[row(dc_tag)];
  assign dc_gp_im = ctx_gp_im[row(dc_tag)];
  assign dc_cap   = ctx_cap[row(dc_tag)];

  // ---------------------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------------------

  // A layer waits from its 1/P grant until its back stage starts. At most
  // two wait, so a response lands in a register of the layer's tag parity
  // once the layer before the last one has started, which then reads it for
  // five more cycles while the response comes six cycles after its grant.
  // Entry waits for that condition and six cycles after the last entry, so
  // that an uncontended layer never waits after entry.
  logic       front_valid;
  logic [1:0] flight_count;
  logic [2:0] since_accept;
  logic       p_grant;
  logic       u_grant;
  logic       next_valid;
  logic       back_start;
  logic       back_running;
  logic [2:0] back_step;

  assign res_ready = !front_valid && !tag_busy[row(new_tag)] && flight_count != 2'd2 && since_accept == 3'd6;
  assign accept    = res_valid && res_ready;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      flight_count <= '0;
      since_accept <= 3'd6;
    end else begin
      flight_count <= flight_count + 2'(p_grant) - 2'(back_start);
      if (accept) begin
        since_accept <= 3'd1;
      end else if (since_accept != 3'd6) begin
        since_accept <= since_accept + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Front: P lp, u, nm and both requests
  // ---------------------------------------------------------------------------

  tag_t               front_tag;
  logic [1:0]         front_modulation;
  logic [17:0]        front_p;
  logic [17:0]        front_mu_re;
  logic [17:0]        front_mu_im;
  logic [2:0]         front_step;
  logic               front_p_granted;
  logic               front_u_granted;
  logic signed [36:0] front_product;
  logic [13:0]        front_u;
  logic               front_u_small;
  logic               front_done;
  logic               front_advance;

  // Steps 1 to 3 use the multiplier and steps 3 and 4 write nm into the
  // back stage's input registers, which the last layer reads at its start
  // (nm_re) and two cycles later (nm_im).
  assign front_advance = front_valid && front_step != 3'd5 &&
                         !(front_step == 3'd3 && next_valid && !back_start) &&
                         !(front_step == 3'd4 && (next_valid || back_running && back_step == 3'd0));
  assign front_done    = front_valid && front_step == 3'd5 && front_u_granted;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      front_valid <= 1'b0;
    end else if (accept) begin
      front_valid <= 1'b1;
    end else if (front_done) begin
      front_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      front_tag        <= new_tag;
      front_modulation <= res_modulation;
      front_p          <= res_p;
      front_mu_re      <= res_mu_re;
      front_mu_im      <= res_mu_im;
      front_step       <= 3'd1;
    end else if (front_advance) begin
      front_step <= front_step + 3'd1;
    end
  end

  // Multiplier A: P lp, P gp_re, P gp_im
  logic signed [18:0] multiplier_a_b;

  always_comb begin
    case (front_step)
      3'd1:    multiplier_a_b = {2'b00, ctx_lp[row(front_tag)]};
      3'd2:    multiplier_a_b = 19'($signed(ctx_gp_re[row(front_tag)]));
      default: multiplier_a_b = 19'($signed(ctx_gp_im[row(front_tag)]));
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (front_advance && front_step <= 3'd3) begin
      front_product <= $signed({1'b0, front_p}) * multiplier_a_b;
    end
  end

  // u = rnd(2^26 - P lp, 13), raised to 32
  logic signed [37:0] u_difference;
  logic signed [24:0] u_raw;
  logic               u_small;
  logic [13:0]        u_value;

  assign u_difference = 38'sd67112960 - 38'(front_product);
  assign u_raw        = 25'(u_difference >>> 13);
  assign u_small      = u_raw < 25'sd32;
  assign u_value      = u_small ? 14'd32 : u_raw[13:0];

  always_ff @(posedge gated_clk) begin
    if (front_advance && front_step == 3'd2) begin
      front_u       <= u_value;
      front_u_small <= u_small;
    end
  end

  // nm = sat(rnd(8192 mu - P gp, 13), 18)
  logic signed [37:0] nm_sum;
  logic [17:0]        nm_value;

  assign nm_sum   = (38'($signed(front_step == 3'd3 ? front_mu_re : front_mu_im)) <<< 13) + 38'sd4096 -
                    38'(front_product);
  assign nm_value = saturate_18(39'(nm_sum >>> 13));

  // Requests, 1/P first. 1/u follows its grant, so that ih is ready before t.
  logic        p_request;
  logic        u_request;
  logic [17:0] p_clamped;

  assign p_clamped = front_p < 18'd32 ? 18'd32 : front_p;
  assign p_request = front_valid && !front_p_granted && flight_count != 2'd2;
  assign u_request = front_valid && front_p_granted && !front_u_granted && front_step >= 3'd2;

  assign c_req_valid = p_request || u_request;
  assign c_req_x     = u_request ? {18'd0, front_step == 3'd2 ? u_value : front_u} : {14'd0, p_clamped};
  assign c_req_tag   = {u_request, front_tag};
  assign p_grant     = p_request && c_req_ready;
  assign u_grant     = u_request && c_req_ready;

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      front_p_granted <= 1'b0;
      front_u_granted <= 1'b0;
    end else begin
      if (p_grant) begin
        front_p_granted <= 1'b1;
      end
      if (u_grant) begin
        front_u_granted <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Back stage inputs: nm, 1/u and ih
  // ---------------------------------------------------------------------------

  logic [17:0] next_nm_re;
  logic [17:0] next_nm_im;
  tag_t        next_tag;
  logic [1:0]  next_modulation;
  logic        next_u_small;

  always_ff @(posedge gated_clk) begin
    if (front_advance && front_step == 3'd3) begin
      next_nm_re <= nm_value;
    end
    if (front_advance && front_step == 3'd4) begin
      next_nm_im <= nm_value;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else if (front_done) begin
      next_valid <= 1'b1;
    end else if (back_start) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (front_done) begin
      next_tag        <= front_tag;
      next_modulation <= front_modulation;
      next_u_small    <= front_u_small;
    end
  end

  // Responses, in registers of the layer's tag parity
  logic        u_return;
  logic        p_return;
  logic        return_parity;
  logic [1:0]  u_held;
  logic [15:0] held_ru      [2];
  logic [4:0]  held_nu      [2];
  logic [19:0] held_ih      [2];
  logic        held_ih_small[2];

  assign u_return      = c_rsp_valid && c_rsp_tag[3];
  assign p_return      = c_rsp_valid && !c_rsp_tag[3];
  assign return_parity = c_rsp_tag[0];

  // ip = usat(rnd(8192 rp, np + 3), 20), a left shift for np <= 10
  logic [21:0]        ip_left;
  logic [4:0]         ip_right_amount;
  logic [16:0]        ip_right;
  logic [19:0]        ip;
  logic signed [20:0] ih_raw;
  logic               ih_small;

  assign ip_left         = {6'd0, c_rsp_r} << (5'd10 - c_rsp_n);
  assign ip_right_amount = c_rsp_n - 5'd10;
  assign ip_right        = 17'(({1'b0, c_rsp_r} + (17'd1 << (ip_right_amount - 5'd1))) >> ip_right_amount);
  assign ip              = c_rsp_n <= 5'd10 ? (ip_left[21:20] != 2'd0 ? 20'hfffff : ip_left[19:0])
                                            : {3'd0, ip_right};
  assign ih_raw          = $signed({1'b0, ip}) - $signed({4'b0000, ctx_lp[row(c_rsp_tag[2:0])]});
  assign ih_small        = ih_raw < 21'sd32;

  always_ff @(posedge gated_clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (u_return && return_parity == parity[0]) begin
        held_ru[parity] <= c_rsp_r;
        held_nu[parity] <= c_rsp_n;
      end
      if (p_return && return_parity == parity[0]) begin
        held_ih[parity]       <= ih_small ? 20'd32 : ih_raw[19:0];
        held_ih_small[parity] <= ih_small;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      u_held <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (back_start && next_tag[0] == parity[0]) begin
          u_held[parity] <= 1'b0;
        end else if (u_return && return_parity == parity[0]) begin
          u_held[parity] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Back stage: t, gl, g and TI on multiplier B
  // ---------------------------------------------------------------------------

  // Steps 0 to 5 issue t_re, gl, t_im, g, TI_re and TI_im. A layer starts
  // six cycles after the last one at the earliest, once the last layer's
  // outputs are taken, since its results are overwritten, and while the
  // damping unit's queue has room.
  tag_t       back_tag;
  logic [1:0] back_modulation;
  logic       back_u_small;
  logic [2:0] since_start;
  logic       handoff_pending;
  logic [1:0] final_count;
  logic       outputs_free;
  logic       start_final;
  logic       u_now;

  assign u_now        = u_return && c_rsp_tag[2:0] == next_tag;
  assign start_final  = ctx_iter[row(next_tag)] == 2'd3;
  assign outputs_free = (!handoff_pending || cm_ready) && !(start_final && final_count == 2'd2);
  assign back_start   = next_valid && (u_held[next_tag[0]] || u_now) && outputs_free && since_start == 3'd6 &&
                        (cd_ready || start_final);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      back_running <= 1'b0;
      since_start  <= 3'd6;
    end else begin
      if (back_start) begin
        back_running <= 1'b1;
      end else if (back_step == 3'd4) begin
        back_running <= 1'b0;
      end
      if (back_start) begin
        since_start <= 3'd1;
      end else if (since_start != 3'd6) begin
        since_start <= since_start + 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (back_start) begin
      back_step       <= 3'd0;
      back_tag        <= next_tag;
      back_modulation <= next_modulation;
      back_u_small    <= next_u_small;
    end else if (back_running) begin
      back_step <= back_step + 3'd1;
    end
  end

  logic               back_parity;
  logic [15:0]        ru;
  logic [4:0]         nu;
  logic [19:0]        back_ih;
  logic [17:0]        t_re;
  logic [17:0]        t_im;
  logic signed [20:0] multiplier_b_a;
  logic signed [17:0] multiplier_b_b;
  logic [2:0]         issue_step;
  logic               issue_valid;
  logic [4:0]         issue_amount;

  assign back_parity = back_tag[0];
  assign ru          = u_now ? c_rsp_r : held_ru[next_tag[0]];
  assign nu          = u_now ? c_rsp_n : held_nu[next_tag[0]];
  assign back_ih     = held_ih[back_parity];
  assign issue_valid = back_start || back_running;
  assign issue_step  = back_start ? 3'd0 : back_step + 3'd1;

  always_comb begin
    case (issue_step)
      3'd0: begin
        multiplier_b_a = 21'($signed(next_nm_re));
        multiplier_b_b = {2'b00, ru};
        issue_amount   = nu + 5'd3;
      end
      3'd1: begin
        multiplier_b_a = {1'b0, back_ih};
        multiplier_b_b = {1'b0, ctx_r0l[row(back_tag)]};
        issue_amount   = ctx_n0s[row(back_tag)] - 5'd3;
      end
      3'd2: begin
        multiplier_b_a = 21'($signed(next_nm_im));
        multiplier_b_b = {2'b00, held_ru[back_parity]};
        issue_amount   = held_nu[back_parity] + 5'd3;
      end
      3'd3: begin
        multiplier_b_a = {1'b0, back_ih};
        multiplier_b_b = {2'b00, ctx_r0[row(back_tag)]};
        issue_amount   = ctx_n0s[row(back_tag)] - 5'd3;
      end
      3'd4: begin
        multiplier_b_a = {1'b0, back_ih};
        multiplier_b_b = $signed(t_re);
        issue_amount   = 5'd13;
      end
      default: begin
        multiplier_b_a = {1'b0, back_ih};
        multiplier_b_b = $signed(t_im);
        issue_amount   = 5'd13;
      end
    endcase
  end

  // Rounding shift of each product: nu + 3 for t, n0s - 3 for g and gl
  // (8 to 28), 13 for TI
  logic signed [38:0] product_b;
  logic [2:0]         product_step;
  logic               product_valid;
  logic [4:0]         product_amount;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= issue_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue_valid) begin
      product_b      <= multiplier_b_a * multiplier_b_b;
      product_step   <= issue_step;
      product_amount <= issue_amount;
    end
  end

  logic signed [38:0] rounded;
  logic [17:0]        t_value;
  logic [23:0]        wide_value;
  logic [19:0]        ti_value;

  assign rounded    = (product_b + (39'sd1 <<< (product_amount - 5'd1))) >>> product_amount;
  assign t_value    = saturate_18(rounded);
  assign wide_value = rounded[38:24] != 15'd0 ? 24'hffffff : rounded[23:0];
  assign ti_value   = rounded > 39'sd524287 ? 20'h7ffff : rounded < -39'sd524288 ? 20'h80000 : rounded[19:0];

  logic [23:0] gl;
  logic [23:0] g;

  always_ff @(posedge gated_clk) begin
    if (product_valid && product_step == 3'd0) begin
      t_re <= t_value;
    end
    if (product_valid && product_step == 3'd1) begin
      gl <= wide_value;
    end
    if (product_valid && product_step == 3'd2) begin
      t_im <= t_value;
    end
    if (product_valid && product_step == 3'd3) begin
      g <= wide_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs: hand-off, store write, damping fields and iteration 3
  // ---------------------------------------------------------------------------

  logic back_flag;
  logic back_final;

  assign back_flag  = ctx_flag[row(back_tag)] || back_u_small || held_ih_small[back_parity];
  assign back_final = ctx_iter[row(back_tag)] == 2'd3;

  // The hand-off waits from the cycle after gl is written. t_im follows one
  // cycle later, and the moment unit takes it one cycle after the hand-off.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      handoff_pending <= 1'b0;
    end else if (product_valid && product_step == 3'd1 && !back_final) begin
      handoff_pending <= 1'b1;
    end else if (cm_ready) begin
      handoff_pending <= 1'b0;
    end
  end

  // The modulation travels with the layer through the front, next and back
  // registers, because the moment unit's engines start on it in the hand-off
  // cycle.
  assign cm_valid      = handoff_pending;
  assign cm_tag        = back_tag;
  assign cm_t_re       = t_re;
  assign cm_t_im       = t_im;
  assign cm_gl         = gl;
  assign cm_modulation = back_modulation;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      cav_we <= 1'b0;
    end else begin
      cav_we <= product_valid && product_step == 3'd3;
    end
  end

  assign cav_waddr      = {ctx_slot[row(back_tag)], ctx_layer[row(back_tag)]};
  assign cav_mean_wdata = {28'd0, t_im, t_re};
  assign cav_var_wdata  = {19'd0, back_flag, back_ih, g};

  assign cd_valid = product_valid && product_step >= 3'd4 && !back_final;
  assign cd_part  = product_step == 3'd5;
  assign cd_ih    = back_ih;
  assign cd_flag  = back_flag;
  assign cd_ti    = ti_value;

  // Iteration 3 frees its tag with its store write and reaches the LLR unit
  // from the next cycle, through a queue of two.
  logic       cl_transfer;
  logic       final_write;
  logic       final_read;
  logic [2:0] final_slot  [2];
  logic [2:0] final_layer [2];

  assign final_free  = cav_we && back_final;
  assign final_tag   = back_tag;
  assign cl_transfer = cl_valid && cl_ready;
  assign cl_valid    = final_count != 2'd0;
  assign cl_slot     = final_slot[final_read];
  assign cl_layer    = final_layer[final_read];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      final_count <= '0;
      final_write <= 1'b0;
      final_read  <= 1'b0;
    end else begin
      final_count <= final_count + 2'(final_free) - 2'(cl_transfer);
      if (final_free) begin
        final_write <= !final_write;
      end
      if (cl_transfer) begin
        final_read <= !final_read;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (final_free) begin
      final_slot[final_write]  <= ctx_slot[row(back_tag)];
      final_layer[final_write] <= ctx_layer[row(back_tag)];
    end
  end

  assign active = res_valid || front_valid || next_valid || back_running || product_valid || handoff_pending ||
                  cav_we || cl_valid || c_rsp_valid || tag_free_valid || flight_count != 2'd0 ||
                  since_accept != 3'd6 || since_start != 3'd6;

  // ---------------------------------------------------------------------------
  // Latency bookkeeping for the damping unit's check
  // ---------------------------------------------------------------------------

  // A layer that waits after entry is exempt from the latency check.
  logic [7:0] cycle_count;
  logic [7:0] ctx_stamp   [TAGS];
  logic       ctx_stalled [TAGS];
  logic       front_wait;
  logic       next_wait;
  logic       handoff_wait;

  assign front_wait   = front_valid && (p_request && !c_req_ready || u_request && !c_req_ready ||
                                        front_step != 3'd5 && !front_advance);
  assign next_wait    = next_valid && !back_start && (u_held[next_tag[0]] || u_now);
  assign handoff_wait = handoff_pending && !cm_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < TAGS; index++) begin
      if (accept && new_tag == tag_t'(index)) begin
        ctx_stamp[index]   <= cycle_count;
        ctx_stalled[index] <= 1'b0;
      end else if ((front_wait && front_tag == tag_t'(index)) || (next_wait && next_tag == tag_t'(index)) ||
                   (handoff_wait && back_tag == tag_t'(index))) begin
        ctx_stalled[index] <= 1'b1;
      end
    end
  end

  assign dc_stamp   = ctx_stamp[row(dc_tag)];
  assign dc_stalled = ctx_stalled[row(dc_tag)];

endmodule
