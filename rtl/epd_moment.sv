// ---------------------------------------------------------------------------
// epd_moment.sv  Posterior moments per layer and modulation
// ---------------------------------------------------------------------------

module epd_moment (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        cm_valid,
  output logic        cm_ready,
  input  logic [2:0]  cm_tag,
  input  logic [17:0] cm_t_re,
  input  logic [17:0] cm_t_im,
  input  logic [23:0] cm_gl,
  input  logic [1:0]  cm_modulation,

  output logic [2:0]  mc_tag,
  input  logic [15:0] mc_r0,
  input  logic [4:0]  mc_n0s,
  output logic [2:0]  mp_tag,
  input  logic [2:0]  mp_slot,
  input  logic [2:0]  mp_layer,

  output logic        m_req_valid,
  input  logic        m_req_ready,
  output logic [31:0] m_req_x,
  output logic [3:0]  m_req_tag,
  input  logic        m_rsp_valid,
  input  logic [15:0] m_rsp_r,
  input  logic [4:0]  m_rsp_n,
  input  logic [3:0]  m_rsp_tag,

  output logic        post_we,
  output logic [5:0]  post_waddr,
  output logic [63:0] post_mean_wdata,
  output logic [63:0] post_var_wdata,

  output logic        md_valid,
  output logic [2:0]  md_tag,
  output logic        md_stalled
);

  typedef logic [2:0] tag_t;

  localparam logic [1:0] MOD_QPSK  = 2'd0;
  localparam logic [1:0] MOD_QAM16 = 2'd1;

  // ---------------------------------------------------------------------------
  // Constellation constants
  // ---------------------------------------------------------------------------

  // Each engine holds one level magnitude M and works on the level of the
  // sign of t (near) or of the other sign (far). 64-QAM runs the near and
  // the far levels of a dimension in two slots; 16-QAM and QPSK run all
  // levels of a dimension in one slot and leave the second idle.
  //
  // The sums are built from small multiples: for 64-QAM M = 1264 (2j + 1)
  // and M^2 / 8192 = 195 (2j + 1)^2 + (0, 0, 1, 2); for 16-QAM 7772 =
  // 3 x 2591 - 1 and 7374 = 9 x 819 + 3; QPSK has 5793 and 4097.
  function automatic logic [13:0] level_magnitude(logic [1:0] modulation, int engine);
    case (modulation)
      MOD_QPSK:  return 14'd5793;
      MOD_QAM16: return engine % 2 == 1 ? 14'd7772 : 14'd2591;
      default:   return 14'(1264 * (2 * engine + 1));
    endcase
  endfunction

  function automatic logic level_far(logic [1:0] modulation, int engine, logic slot_odd);
    case (modulation)
      MOD_QPSK:  return engine == 1;
      MOD_QAM16: return engine >= 2;
      default:   return slot_odd;
    endcase
  endfunction

  function automatic logic level_used(logic [1:0] modulation, int engine, logic slot_odd);
    case (modulation)
      MOD_QPSK:  return !slot_odd && engine < 2;
      MOD_QAM16: return !slot_odd;
      default:   return 1'b1;
    endcase
  endfunction

  // Nearest level among the near ones, from the distance of t to 0
  function automatic logic [1:0] nearest_engine(logic signed [17:0] t, logic [1:0] modulation);
    case (modulation)
      MOD_QPSK:  return 2'd0;
      MOD_QAM16: return 2'(t > 18'sd5181 || t < -18'sd5181);
      default:   return 2'(t > 18'sd2528 || t < -18'sd2528) + 2'(t > 18'sd5056 || t < -18'sd5056) +
                        2'(t > 18'sd7584 || t < -18'sd7584);
    endcase
  endfunction

  // rnd(x, a) for a shift a of -11 to 9
  function automatic logic [50:0] round_shift(logic [38:0] value, logic signed [5:0] amount);
    logic [50:0] wide;
    wide = 51'(value);
    if (amount > 6'sd0) begin
      return (wide + (51'd1 << (amount - 6'sd1))) >> amount;
    end else begin
      return wide << (-amount);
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
  // Admission
  // ---------------------------------------------------------------------------

  // The engines and the sum stage run a fixed schedule from the accepting
  // cycle s, so layers enter six cycles apart at least. The sum stage waits
  // in its last step while an older X holds the queue. A layer enters behind
  // one still before its last step only once the queued X is granted, in
  // this cycle at the latest, since the queue is then free within five
  // cycles and the sum stage in time.
  logic       accept;
  logic [2:0] since_accept;
  logic       queue_valid;
  logic       queue_granted;
  logic       sum_pending;
  logic       grant;

  assign cm_ready = !reset && since_accept == 3'd6 && (!queue_valid || queue_granted || grant || !sum_pending);
  assign accept   = cm_valid && cm_ready;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      since_accept <= 3'd6;
    end else if (accept) begin
      since_accept <= 3'd1;
    end else if (since_accept != 3'd6) begin
      since_accept <= since_accept + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Layer inputs
  // ---------------------------------------------------------------------------

  // t_im is valid from the cycle after the hand-off and is taken then.
  logic [17:0] input_t_re;
  logic [17:0] input_t_im;
  logic [23:0] input_gl;
  logic [1:0]  input_modulation;
  tag_t        input_tag;
  logic        accepted;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      input_t_re       <= cm_t_re;
      input_gl         <= cm_gl;
      input_modulation <= cm_modulation;
      input_tag        <= cm_tag;
    end
    if (accepted) begin
      input_t_im <= cm_t_im;
    end
  end

  // ---------------------------------------------------------------------------
  // Engine slots
  // ---------------------------------------------------------------------------

  // Slot k runs in cycle s + k: real near, real far, imaginary near,
  // imaginary far.
  logic       slot_valid;
  logic [1:0] slot;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
    end else if (accept) begin
      slot_valid <= 1'b1;
    end else if (slot == 2'd3) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      slot <= 2'd1;
    end else if (slot_valid) begin
      slot <= slot + 2'd1;
    end
  end

  logic               engine_valid;
  logic [1:0]         engine_slot;
  logic [1:0]         engine_modulation;
  logic signed [17:0] engine_t;

  // Between layers the engines work on the offered layer, so that the
  // accepting cycle is slot 0 without waiting for the accept decision.
  assign engine_valid      = accept || slot_valid;
  assign engine_slot       = slot_valid ? slot : 2'd0;
  assign engine_modulation = slot_valid ? input_modulation : cm_modulation;
  assign engine_t          = !slot_valid ? cm_t_re : engine_slot[1] ? input_t_im : input_t_re;

  // ---------------------------------------------------------------------------
  // Engine stage 1: distances
  // ---------------------------------------------------------------------------

  // dist = usat(rnd(d^2, 13), 18) with d = t - L, which saturates for |d|
  // of 46341 or more. The near level has the sign of t, the far one the
  // other sign.
  logic [17:0] distance [4];

  for (genvar engine = 0; engine < 4; engine++) begin : g_distance
    logic [13:0]        level;
    logic               below;
    logic signed [18:0] difference;
    logic signed [33:0] square;

    assign level      = level_magnitude(engine_modulation, engine);
    assign below      = engine_t[17] ^ level_far(engine_modulation, engine, engine_slot[0]);
    assign difference = below ? 19'(engine_t) + 19'(level) : 19'(engine_t) - 19'(level);
    assign square     = $signed(difference[16:0]) * $signed(difference[16:0]) + 34'sd4096;
    assign distance[engine] = difference > 19'sd46340 || difference < -19'sd46340 ? 18'h3ffff : square[30:13];
  end

  logic        stage1_valid;
  logic [1:0]  stage1_slot;
  logic [1:0]  stage1_modulation;
  logic        stage1_negative;
  logic [1:0]  stage1_nearest;
  logic [17:0] stage1_distance [4];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= engine_valid;
    end
  end

  // The stage registers load every cycle; their valid bits qualify them.
  always_ff @(posedge gated_clk) begin
    stage1_slot       <= engine_slot;
    stage1_modulation <= engine_modulation;
    stage1_negative   <= engine_t[17];
    stage1_nearest    <= nearest_engine(engine_t, engine_modulation);
    stage1_distance   <= distance;
  end

  // ---------------------------------------------------------------------------
  // Engine stage 2: rnd(dist gl, 15)
  // ---------------------------------------------------------------------------

  // The clamp at 65535 follows in stage 3.
  logic [26:0] rounded_product [4];

  for (genvar engine = 0; engine < 4; engine++) begin : g_argument
    logic [42:0] product;

    assign product = stage1_distance[engine] * input_gl + 43'd16384;
    assign rounded_product[engine] = product[41:15];
  end

  logic        stage2_valid;
  logic [1:0]  stage2_slot;
  logic [1:0]  stage2_modulation;
  logic        stage2_negative;
  logic [1:0]  stage2_nearest;
  logic [26:0] stage2_product [4];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage2_slot       <= stage1_slot;
    stage2_modulation <= stage1_modulation;
    stage2_negative   <= stage1_negative;
    stage2_nearest    <= stage1_nearest;
    stage2_product    <= rounded_product;
  end

  // x = min(rnd(dist gl, 15), 65535)
  logic [15:0] stage2_argument [4];

  for (genvar engine = 0; engine < 4; engine++) begin : g_clamp
    assign stage2_argument[engine] = stage2_product[engine][26:16] != 11'd0 ? 16'hffff :
                                     stage2_product[engine][15:0];
  end

  // ---------------------------------------------------------------------------
  // Engine stage 3: weights
  // ---------------------------------------------------------------------------

  // x grows with the distance, so the nearest level of a dimension, which
  // its near slot holds, has the least x. The far slot keeps that least x.
  logic [15:0] least_argument;
  logic [15:0] held_least;
  logic [15:0] weight [4];

  assign least_argument = stage2_slot[0] ? held_least : stage2_argument[stage2_nearest];

  always_ff @(posedge gated_clk) begin
    if (stage2_valid && !stage2_slot[0]) begin
      held_least <= least_argument;
    end
  end

  for (genvar engine = 0; engine < 4; engine++) begin : g_weight
    logic [15:0] excess;
    logic [15:0] fraction;

    assign excess = stage2_argument[engine] - least_argument;

    epd_exp2_table u_exp2 (
      .fraction (excess[5:0]),
      .value    (fraction)
    );

    assign weight[engine] = level_used(stage2_modulation, engine, stage2_slot[0]) && excess[15:10] == 6'd0 ?
                            fraction >> excess[9:6] : 16'd0;
  end

  // The operand signs and the modulation class of stage 4 are decoded here,
  // with a copy of the class, 64-QAM and 16-QAM, for each sum that uses it,
  // so that stage 4 starts from registers of small fan-out.
  logic [3:0] sign;
  logic [1:0] class_next;

  for (genvar engine = 0; engine < 4; engine++) begin : g_sign
    assign sign[engine] = stage2_negative ^ level_far(stage2_modulation, engine, stage2_slot[0]);
  end

  assign class_next[1] = stage2_modulation != MOD_QPSK && stage2_modulation != MOD_QAM16;
  assign class_next[0] = stage2_modulation == MOD_QAM16;

  logic        stage3_valid;
  logic [1:0]  stage3_slot;
  logic [1:0]  stage3_a1_class;
  logic        stage3_c1_qam16;
  logic [1:0]  stage3_a2_class;
  logic [1:0]  stage3_c2_class;
  logic [6:0]  stage3_a1_negate;
  logic [1:0]  stage3_c1_negate;
  logic [15:0] stage3_weight [4];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage3_slot      <= stage2_slot;
    stage3_a1_class  <= class_next;
    stage3_c1_qam16  <= class_next[0];
    stage3_a2_class  <= class_next;
    stage3_c2_class  <= class_next;
    stage3_a1_negate <= {sign[3], sign[3] ^ class_next[1], sign[2], sign[2], sign[1], sign[1], sign[0]};
    stage3_c1_negate <= {!sign[3], !sign[1]};
    stage3_weight    <= weight;
  end

  // ---------------------------------------------------------------------------
  // Engine stages 4 and 5: terms of a slot and sums of a dimension
  // ---------------------------------------------------------------------------

  // Per dimension: W = 4 + sum w, so that Z = rnd(sum w, 3) = W >> 3, A1 = sum +-w m, C1 = sum +-w c1, A2 = sum w n,
  // C2 = sum w c2, with sum w L = K1 A1 + C1 and sum w L^2 / 8192 rounded =
  // K2 A2 + C2 for the constants K1, K2 of the modulation. The sign is that
  // of the level.
  //
  // The multiples are sums of shifted weights (m = 3 = 1 + 2, 5 = 1 + 4,
  // 7 = 8 - 1, n = 9 = 1 + 8, 25 = 1 + 8 + 16, 49 = 1 + 16 + 32), and an
  // operand of negative sign enters as its complement plus one, so that each
  // sum is one adder tree without an add-or-subtract choice inside it. A1 and
  // A2 leave stage 4 as two part sums, which stage 5 adds into its sums.
  logic [18:0] w          [4];
  logic [18:0] a1_operand [7];
  logic [17:0] c1_operand [2];
  logic [22:0] a2_operand [9];
  logic [19:0] c2_operand [5];

  for (genvar engine = 0; engine < 4; engine++) begin : g_term
    assign w[engine] = 19'(stage3_weight[engine]);
  end

  // A1, m = 1, 3, 5, 7 by engine in 64-QAM and 1, 3 in 16-QAM
  assign a1_operand[0] = w[0];
  assign a1_operand[1] = w[1];
  assign a1_operand[2] = stage3_a1_class != 2'd0 ? w[1] << 1 : 19'd0;
  assign a1_operand[3] = w[2];
  assign a1_operand[4] = stage3_a1_class[1] ? w[2] << 2 : 19'd0;
  assign a1_operand[5] = w[3];
  assign a1_operand[6] = stage3_a1_class[1] ? w[3] << 3 : stage3_a1_class[0] ? w[3] << 1 : 19'd0;

  // C1, -w on the outer levels of 16-QAM
  assign c1_operand[0] = stage3_c1_qam16 ? 18'(w[1]) : 18'd0;
  assign c1_operand[1] = stage3_c1_qam16 ? 18'(w[3]) : 18'd0;

  // A2, n = 1, 9, 25, 49 by engine in 64-QAM and 1, 9 in 16-QAM
  assign a2_operand[0] = 23'(w[0]);
  assign a2_operand[1] = 23'(w[1]);
  assign a2_operand[2] = stage3_a2_class != 2'd0 ? 23'(w[1]) << 3 : 23'd0;
  assign a2_operand[3] = 23'(w[2]);
  assign a2_operand[4] = stage3_a2_class[1] ? 23'(w[2]) << 3 : 23'd0;
  assign a2_operand[5] = stage3_a2_class[1] ? 23'(w[2]) << 4 : 23'd0;
  assign a2_operand[6] = 23'(w[3]);
  assign a2_operand[7] = stage3_a2_class[1] ? 23'(w[3]) << 4 : stage3_a2_class[0] ? 23'(w[3]) << 3 : 23'd0;
  assign a2_operand[8] = stage3_a2_class[1] ? 23'(w[3]) << 5 : 23'd0;

  // C2, 3 w on the outer levels of 16-QAM, w and 2 w on the outer two of 64-QAM
  assign c2_operand[0] = stage3_c2_class[0] ? 20'(w[1]) : 20'd0;
  assign c2_operand[1] = stage3_c2_class[0] ? 20'(w[1]) << 1 : 20'd0;
  assign c2_operand[2] = stage3_c2_class[1] ? 20'(w[2]) : 20'd0;
  assign c2_operand[3] = stage3_c2_class[0] ? 20'(w[3]) : 20'd0;
  assign c2_operand[4] = stage3_c2_class != 2'd0 ? 20'(w[3]) << 1 : 20'd0;

  // The low part of A1 holds engines 0 and 1 and stays below 4 x 65536 in
  // magnitude, the high part below 14 x 65536. The low part of A2 holds its
  // first four operands and stays below 11 x 65536, the high part below
  // 73 x 65536. The parts are therefore narrower than the sums.
  logic [18:0] term_w;
  logic [18:0] term_a1_low;
  logic [20:0] term_a1_high;
  logic [17:0] term_c1;
  logic [19:0] term_a2_low;
  logic [22:0] term_a2_high;
  logic [19:0] term_c2;

  always_comb begin
    term_w       = w[0] + w[1] + w[2] + w[3];
    term_a1_low  = '0;
    term_a1_high = '0;
    for (int index = 0; index < 7; index++) begin
      if (index < 3) begin
        term_a1_low = term_a1_low + (a1_operand[index] ^ {19{stage3_a1_negate[index]}}) +
                      19'(stage3_a1_negate[index]);
      end else begin
        term_a1_high = term_a1_high + (21'(a1_operand[index]) ^ {21{stage3_a1_negate[index]}}) +
                       21'(stage3_a1_negate[index]);
      end
    end
    term_c1 = '0;
    for (int index = 0; index < 2; index++) begin
      term_c1 = term_c1 + (c1_operand[index] ^ {18{stage3_c1_negate[index]}}) + 18'(stage3_c1_negate[index]);
    end
    term_a2_low  = '0;
    term_a2_high = '0;
    for (int index = 0; index < 9; index++) begin
      if (index < 4) begin
        term_a2_low = term_a2_low + 20'(a2_operand[index]);
      end else begin
        term_a2_high = term_a2_high + a2_operand[index];
      end
    end
    term_c2 = '0;
    for (int index = 0; index < 5; index++) begin
      term_c2 = term_c2 + c2_operand[index];
    end
  end

  logic        stage4_valid;
  logic        stage4_odd;
  logic [18:0] stage4_w;
  logic [18:0] stage4_a1_low;
  logic [20:0] stage4_a1_high;
  logic [17:0] stage4_c1;
  logic [19:0] stage4_a2_low;
  logic [22:0] stage4_a2_high;
  logic [19:0] stage4_c2;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage4_odd     <= stage3_slot[0];
    stage4_w       <= term_w;
    stage4_a1_low  <= term_a1_low;
    stage4_a1_high <= term_a1_high;
    stage4_c1      <= term_c1;
    stage4_a2_low  <= term_a2_low;
    stage4_a2_high <= term_a2_high;
    stage4_c2      <= term_c2;
  end

  logic [18:0]        sum_w;
  logic signed [21:0] sum_a1;
  logic signed [17:0] sum_c1;
  logic [23:0]        sum_a2;
  logic [19:0]        sum_c2;

  always_ff @(posedge gated_clk) begin
    if (stage4_valid) begin
      sum_w  <= (stage4_odd ? sum_w : 19'd4) + stage4_w;
      sum_a1 <= (stage4_odd ? sum_a1 : 22'sd0) + 22'($signed(stage4_a1_low)) + 22'($signed(stage4_a1_high));
      sum_c1 <= (stage4_odd ? sum_c1 : 18'sd0) + $signed(stage4_c1);
      sum_a2 <= (stage4_odd ? sum_a2 : 24'd0) + 24'(stage4_a2_low) + 24'(stage4_a2_high);
      sum_c2 <= (stage4_odd ? sum_c2 : 20'd0) + stage4_c2;
    end
  end

  // ---------------------------------------------------------------------------
  // Sum stage: S1, S2, V, Y, X, ZZ and J on three multipliers
  // ---------------------------------------------------------------------------

  // Steps 0 to 5 run in cycles s + 6 to s + 11:
  //   0  S1 and S2 of the real dimension, Z_re^2
  //   1  Z_re S2_re and S1_re^2 (V_re), Y_im = Zsq_re r0
  //   2  S1 and S2 of the imaginary dimension, Z_im^2
  //   3  Z_im S2_im and S1_im^2 (V_im), Y_re = Zsq_im r0
  //   4  Y_re V_re and Y_im V_im, ZZ
  //   5  J_re, J_im and X, held while an older X holds the queue
  logic       sum_valid;
  logic [5:0] sum_step;
  logic [2:0] sum_delay;
  tag_t       sum_tag;
  logic [1:0] sum_modulation;
  logic       sum_advance;
  logic       sum_hold;

  assign sum_advance = sum_valid && !sum_hold;
  assign sum_pending = slot_valid || stage1_valid || stage2_valid || stage3_valid || stage4_valid || sum_delay != 3'd0 ||
                       sum_valid;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sum_delay <= '0;
    end else if (accept) begin
      sum_delay <= 3'd1;
    end else if (sum_delay != 3'd0) begin
      sum_delay <= sum_delay == 3'd5 ? 3'd0 : sum_delay + 3'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else if (sum_delay == 3'd5) begin
      sum_valid <= 1'b1;
    end else if (sum_advance && sum_step[5]) begin
      sum_valid <= 1'b0;
    end
  end

  // One-hot step
  always_ff @(posedge gated_clk) begin
    if (sum_delay == 3'd5) begin
      sum_step       <= 6'b000001;
      sum_tag        <= input_tag;
      sum_modulation <= input_modulation;
    end else if (sum_advance) begin
      sum_step <= sum_step << 1;
    end
  end

  assign mc_tag = sum_tag;

  // Finishing constants of the modulation
  logic [12:0] k1_constant;
  logic [12:0] k2_constant;

  always_comb begin
    case (sum_modulation)
      MOD_QPSK: begin
        k1_constant = 13'd5793;
        k2_constant = 13'd4097;
      end
      MOD_QAM16: begin
        k1_constant = 13'd2591;
        k2_constant = 13'd819;
      end
      default: begin
        k1_constant = 13'd1264;
        k2_constant = 13'd195;
      end
    endcase
  end

  // Held values
  logic [15:0]        z_re;
  logic [15:0]        z_im;
  logic signed [16:0] s1_re;
  logic signed [16:0] s1_im;
  logic [15:0]        s2;
  logic [18:0]        z_square;
  logic [18:0]        v_re;
  logic [18:0]        v_im;
  logic [18:0]        y_re;
  logic [18:0]        y_im;
  logic [37:0]        xy_re;
  logic [37:0]        xy_im;
  logic [18:0]        zz;
  logic [4:0]         n0s;

  logic [15:0] z_now;

  assign z_now = sum_w[18:3];

  // Multiplier operands
  logic signed [24:0] multiplier_a_x;
  logic signed [19:0] multiplier_a_y;
  logic signed [19:0] multiplier_b_x;
  logic signed [19:0] multiplier_b_y;
  logic signed [21:0] multiplier_c_x;
  logic signed [16:0] multiplier_c_y;
  logic signed [16:0] s1_square_input;

  always_comb begin
    multiplier_a_x = ({25{sum_step[0] || sum_step[2]}} & 25'(sum_a2)) |
                     ({25{sum_step[1]}} & 25'(z_re)) |
                     ({25{sum_step[3]}} & 25'(z_im)) |
                     ({25{sum_step[4]}} & 25'(y_re)) |
                     ({25{sum_step[5]}} & 25'(s1_re));
    multiplier_a_y = ({20{sum_step[0] || sum_step[2]}} & 20'(k2_constant)) |
                     ({20{sum_step[1] || sum_step[3]}} & 20'(s2)) |
                     ({20{sum_step[4]}} & 20'(v_re)) |
                     ({20{sum_step[5]}} & 20'(z_im));
    multiplier_b_x = ({20{sum_step[0] || sum_step[2]}} & 20'(z_now)) |
                     ({20{sum_step[1] || sum_step[3]}} & 20'(s1_square_input)) |
                     ({20{sum_step[4]}} & 20'(y_im));
    multiplier_b_y = ({20{sum_step[0] || sum_step[2]}} & 20'(z_now)) |
                     ({20{sum_step[1] || sum_step[3]}} & 20'(s1_square_input)) |
                     ({20{sum_step[4]}} & 20'(v_im));
    multiplier_c_x = ({22{sum_step[0] || sum_step[2]}} & 22'(sum_a1)) |
                     ({22{sum_step[1] || sum_step[3]}} & 22'(z_square)) |
                     ({22{sum_step[4]}} & 22'(z_re)) |
                     ({22{sum_step[5]}} & 22'(s1_im));
    multiplier_c_y = ({17{sum_step[0] || sum_step[2]}} & 17'(k1_constant)) |
                     ({17{sum_step[1] || sum_step[3]}} & 17'(mc_r0)) |
                     ({17{sum_step[4]}} & 17'(z_im)) |
                     ({17{sum_step[5]}} & 17'(z_re));
  end

  logic signed [44:0] product_a;
  logic signed [39:0] product_b;
  logic signed [38:0] product_c;

  assign product_a = multiplier_a_x * multiplier_a_y;
  assign product_b = multiplier_b_x * multiplier_b_y;
  assign product_c = multiplier_c_x * multiplier_c_y;

  // S1 = rnd(rnd(K1 A1 + C1, 13), 3), S2 = rnd(rnd(K2 A2 + C2, 13), 3)
  logic signed [16:0] s1_value;
  logic [15:0]        s2_value;
  logic signed [38:0] s1_wide;
  logic [44:0]        s2_wide;

  assign s1_wide  = ((product_c + 39'(sum_c1) + 39'sd4096) >>> 13) + 39'sd4;
  assign s1_value = 17'(s1_wide >>> 3);
  assign s2_wide  = ((45'(product_a) + 45'(sum_c2) + 45'd4096) >> 13) + 45'd4;
  assign s2_value = 16'(s2_wide >> 3);

  // V = rnd(max(Z S2 - S1^2, 0), 12), rnd(Z^2, 12), Y = rnd(Zsq r0, 16)
  logic signed [45:0] v_difference;
  logic [18:0]        v_value;
  logic [18:0]        z_square_value;
  logic [18:0]        y_value;

  assign v_difference   = 46'(product_a) - 46'(product_b);
  assign v_value        = v_difference < 46'sd0 ? 19'd0 : 19'((v_difference + 46'sd2048) >>> 12);
  assign z_square_value = 19'((product_b + 40'sd2048) >>> 12);
  assign y_value        = 19'((product_c + 39'sd32768) >>> 16);

  // ZZ = rnd(Z_re Z_im, 12), J = rnd(S1 Z, 12)
  logic [18:0]        zz_value;
  logic signed [19:0] j_re_value;
  logic signed [19:0] j_im_value;

  assign zz_value   = 19'((product_c + 39'sd2048) >>> 12);
  assign j_re_value = 20'((product_a + 45'sd2048) >>> 12);
  assign j_im_value = 20'((product_c + 39'sd2048) >>> 12);

  always_ff @(posedge gated_clk) begin
    if (sum_advance && (sum_step[0] || sum_step[2])) begin
      s2           <= s2_value;
      z_square     <= z_square_value;
      s1_square_input <= s1_value;
    end
    if (sum_advance && sum_step[0]) begin
      z_re  <= z_now;
      s1_re <= s1_value;
    end
    if (sum_advance && sum_step[2]) begin
      z_im  <= z_now;
      s1_im <= s1_value;
    end
    if (sum_advance && sum_step[1]) begin
      v_re <= v_value;
      y_im <= y_value;
      n0s  <= mc_n0s;
    end
    if (sum_advance && sum_step[3]) begin
      v_im <= v_value;
      y_re <= y_value;
    end
    if (sum_advance && sum_step[4]) begin
      xy_re  <= 38'(product_a);
      xy_im  <= 38'(product_b);
      zz     <= zz_value;
    end
  end

  // X = max(usat(rnd(Y_re V_re + Y_im V_im, n0s - 22), 32), 16)
  logic [50:0] x_rounded;
  logic [31:0] x_value;

  assign x_rounded = round_shift(39'(xy_re) + 39'(xy_im), 6'($signed({1'b0, n0s})) - 6'sd22);
  assign x_value   = x_rounded[50:32] != 19'd0 ? 32'hffffffff :
                     x_rounded[31:0] < 32'd16 ? 32'd16 : x_rounded[31:0];

  // ---------------------------------------------------------------------------
  // X queue and reciprocal request
  // ---------------------------------------------------------------------------

  // One entry holds X with ZZ and J from step 5 until the K stage has read
  // ZZ and J, five cycles after the grant; step 5 of the next layer may
  // write it in that last cycle.
  logic [31:0]        queue_x;
  logic [18:0]        queue_zz;
  logic signed [19:0] queue_j_re;
  logic signed [19:0] queue_j_im;
  tag_t               queue_tag;
  logic               queue_release;
  logic               queue_write;
  logic               step5;

  assign step5       = sum_valid && sum_step[5];
  assign sum_hold    = step5 && queue_valid && !queue_release;
  assign queue_write = step5 && !sum_hold;

  assign m_req_valid = queue_valid && !queue_granted;
  assign m_req_x     = queue_x;
  assign m_req_tag   = {1'b0, queue_tag};
  assign grant       = m_req_valid && m_req_ready;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      queue_valid   <= 1'b0;
      queue_granted <= 1'b0;
    end else if (queue_write) begin
      queue_valid   <= 1'b1;
      queue_granted <= 1'b0;
    end else if (queue_release) begin
      queue_valid   <= 1'b0;
      queue_granted <= 1'b0;
    end else if (grant) begin
      queue_granted <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (queue_write) begin
      queue_x    <= x_value;
      queue_zz   <= zz;
      queue_j_re <= j_re_value;
      queue_j_im <= j_im_value;
      queue_tag  <= sum_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // K stage: Z2, ZJ and K1, K2 on multiplier D
  // ---------------------------------------------------------------------------

  // Cycles after the grant edge G: G+3 Z2 = rnd(ZZ^2, 12), G+4 and G+5
  // ZJ = rnd(ZZ J, 12), G+6 to G+8 the products with rq, which arrives in
  // cycle G+6, and G+9 the common shift. The queue entry is released at
  // G+5, so grants are six cycles apart and two layers can overlap here.
  logic [9:1]         k_at;
  tag_t               k_tag;
  tag_t               k_late_tag;
  logic signed [42:0] k_product [3];
  logic [15:0]        k_rq;
  logic [4:0]         k_nq;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      k_at <= '0;
    end else begin
      k_at <= {k_at[8:1], grant};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (grant) begin
      k_tag <= queue_tag;
    end
    if (k_at[6]) begin
      k_late_tag <= k_tag;
    end
  end

  assign queue_release = k_at[5];

  always_ff @(posedge gated_clk) begin
    if (m_rsp_valid) begin
      k_rq <= m_rsp_r;
      k_nq <= m_rsp_n;
    end
  end

  logic [4:0]         nq;
  logic signed [26:0] multiplier_d_x;
  logic signed [19:0] multiplier_d_y;
  logic signed [46:0] product_d;
  logic signed [6:0]  k_amount;
  logic [23:0]        k_bias;

  assign nq       = ({5{k_at[6]}} & m_rsp_n) | ({5{!k_at[6]}} & k_nq);
  assign k_amount = $signed({2'b00, nq}) - 7'sd7;
  assign k_bias   = k_amount > 7'sd0 ? 24'd1 << (k_amount - 7'sd1) : 24'd0;

  // One step at most of 3 to 8 is active, so the operands are an AND-OR.
  always_comb begin
    multiplier_d_x = ({27{k_at[3] || k_at[4] || k_at[5]}} & 27'(queue_zz)) |
                     ({27{k_at[6]}} & 27'(k_product[0])) |
                     ({27{k_at[7]}} & 27'(k_product[1])) |
                     ({27{k_at[8]}} & 27'(k_product[2]));
    multiplier_d_y = ({20{k_at[3]}} & 20'(queue_zz)) |
                     ({20{k_at[4]}} & queue_j_re) |
                     ({20{k_at[5]}} & queue_j_im) |
                     ({20{k_at[6]}} & 20'(m_rsp_r)) |
                     ({20{k_at[7] || k_at[8]}} & 20'(k_rq));
  end

  assign product_d = multiplier_d_x * multiplier_d_y;

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < 3; index++) begin
      if (k_at[3 + index]) begin
        k_product[index] <= 43'((product_d + 47'sd2048) >>> 12);
      end else if (k_at[6 + index]) begin
        k_product[index] <= 43'(product_d + 47'(k_bias));
      end
    end
  end

  // rnd(v, a) >> s, with s the least shift that fits K2 and both parts of K1,
  // is one shift of v + bias by T = max(a, length(K2) - 20, length(K1) - 19),
  // where the length of a negative part is that of its complement. T is below
  // 0 only when the values fit unshifted.
  function automatic logic [5:0] unsigned_length(logic [42:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int bit_index = 0; bit_index < 43; bit_index++) begin
      if (value[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
    return length;
  endfunction

  function automatic logic signed [6:0] larger(logic signed [6:0] first, logic signed [6:0] second);
    return first > second ? first : second;
  endfunction

  logic signed [6:0]  k2_need;
  logic signed [6:0]  k1_re_need;
  logic signed [6:0]  k1_im_need;
  logic signed [6:0]  k_early_need;
  logic signed [6:0]  k_total;
  logic [5:0]         k_right;
  logic [1:0]         k_left;
  logic [19:0]        k2_value;
  logic signed [47:0] k1_re_shifted;
  logic signed [47:0] k1_im_shifted;

  assign k2_need       = $signed({1'b0, unsigned_length(k_product[0])}) - 7'sd20;
  assign k1_re_need    = $signed({1'b0, unsigned_length(k_product[1][42] ? ~k_product[1] : k_product[1])}) - 7'sd19;
  assign k1_im_need    = $signed({1'b0, unsigned_length(k_product[2][42] ? ~k_product[2] : k_product[2])}) - 7'sd19;
  assign k_total       = larger(k_early_need, k1_im_need);
  assign k_right       = k_total[6] ? 6'd0 : k_total[5:0];
  assign k_left        = k_total[6] ? 2'(-k_total) : 2'd0;
  assign k2_value      = 20'((k_product[0] >> k_right) << k_left);
  assign k1_re_shifted = (48'(k_product[1]) >>> k_right) <<< k_left;
  assign k1_im_shifted = (48'(k_product[2]) >>> k_right) <<< k_left;

  // K2 and K1_re are final in G+8, so their part of T is taken then.
  always_ff @(posedge gated_clk) begin
    if (k_at[8]) begin
      k_early_need <= larger(k_amount, larger(k2_need, k1_re_need));
    end
  end

  // ---------------------------------------------------------------------------
  // Post store write and hand-off to the damping unit
  // ---------------------------------------------------------------------------

  logic [19:0] post_k2;
  logic [19:0] post_k1_re;
  logic [19:0] post_k1_im;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      post_we  <= 1'b0;
      md_valid <= 1'b0;
    end else begin
      post_we  <= k_at[9];
      md_valid <= post_we;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (k_at[9]) begin
      post_waddr <= {mp_slot, mp_layer};
      post_k2    <= k2_value;
      post_k1_re <= k1_re_shifted[19:0];
      post_k1_im <= k1_im_shifted[19:0];
    end
  end

  assign mp_tag          = k_late_tag;
  assign post_mean_wdata = {24'd0, post_k1_im, post_k1_re};
  assign post_var_wdata  = {44'd0, post_k2};
  assign md_tag          = k_late_tag;

  assign active = cm_valid || since_accept != 3'd6 || sum_pending || queue_valid || k_at != '0 || post_we || md_valid;

  // ---------------------------------------------------------------------------
  // Waits, for the damping unit's latency check
  // ---------------------------------------------------------------------------

  // A layer waits if the sum stage holds it or its X is not granted at once.
  logic sum_waited;
  logic queue_waited;
  logic k_stalled;
  logic k_late_stalled;

  always_ff @(posedge clk) begin
    if (sum_delay == 3'd5) begin
      sum_waited <= 1'b0;
    end else if (sum_hold) begin
      sum_waited <= 1'b1;
    end
    if (queue_write) begin
      queue_waited <= sum_waited || sum_hold;
    end else if (m_req_valid && !m_req_ready) begin
      queue_waited <= 1'b1;
    end
    if (grant) begin
      k_stalled <= queue_waited || !m_req_ready;
    end
    if (k_at[6]) begin
      k_late_stalled <= k_stalled;
    end
  end

  assign md_stalled = k_late_stalled;

endmodule
