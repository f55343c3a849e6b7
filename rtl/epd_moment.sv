// ---------------------------------------------------------------------------
// epd_moment.sv  Posterior moments per layer and modulation
// ---------------------------------------------------------------------------

module epd_moment (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        cm_valid,
  output logic        cm_ready,
  input  logic [2:0]  cm_slot,
  input  logic [2:0]  cm_layer,
  input  logic [1:0]  cm_iter,
  input  logic [17:0] cm_t_re,
  input  logic [17:0] cm_t_im,
  input  logic [19:0] cm_ih,
  input  logic [23:0] cm_gl,
  input  logic [17:0] cm_lp,
  input  logic [17:0] cm_gp_re,
  input  logic [17:0] cm_gp_im,
  input  logic [15:0] cm_cap,
  input  logic [15:0] cm_r0,
  input  logic [4:0]  cm_n0s,
  input  logic [1:0]  cm_modulation,
  input  logic [7:0]  cm_beta,
  input  logic        cm_flag,
  input  logic [7:0]  cm_stamp,
  input  logic        cm_stalled,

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
  output logic [2:0]  md_slot,
  output logic [2:0]  md_layer,
  output logic [1:0]  md_iter,
  output logic [19:0] md_ti_re,
  output logic [19:0] md_ti_im,
  output logic [19:0] md_ih,
  output logic [17:0] md_lp,
  output logic [17:0] md_gp_re,
  output logic [17:0] md_gp_im,
  output logic [15:0] md_cap,
  output logic [7:0]  md_beta,
  output logic        md_flag,
  output logic [7:0]  md_stamp,
  output logic        md_stalled
);

  localparam int DEPTH = 8;

  typedef logic [2:0] entry_t;

  function automatic entry_t next_entry(entry_t index);
    return index + entry_t'(1);
  endfunction

  // Signed saturation to 20 bits
  function automatic logic [19:0] saturate_20(logic signed [47:0] value);
    if (value > 48'sd524287) begin
      return 20'h7ffff;
    end else if (value < -48'sd524288) begin
      return 20'h80000;
    end else begin
      return value[19:0];
    end
  endfunction

  // rnd(x, a) for a shift a of -18 to 31, on a product of at most 42 bits
  function automatic logic signed [63:0] round_shift(logic signed [47:0] value, logic signed [6:0] amount);
    logic signed [63:0] wide;
    wide = 64'(value);
    if (amount > 7'sd0) begin
      return (wide + (64'sd1 <<< (amount - 7'sd1))) >>> amount;
    end else begin
      return wide <<< (-amount);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Constellation constants
  // ---------------------------------------------------------------------------

  // Engine 4 + j holds level +L_j and engine 3 - j level -L_j, so QPSK uses
  // engines 3 and 4, 16-QAM engines 2 to 5 and 64-QAM all eight.
  localparam logic [1:0] MOD_QPSK  = 2'd0;
  localparam logic [1:0] MOD_QAM16 = 2'd1;

  function automatic logic [7:0] engines_used(logic [1:0] modulation);
    case (modulation)
      MOD_QPSK:  return 8'b0001_1000;
      MOD_QAM16: return 8'b0011_1100;
      default:   return 8'b1111_1111;
    endcase
  endfunction

  // Exact squares of the level magnitudes
  function automatic logic [26:0] level_square(int pair, logic [1:0] modulation);
    case (modulation)
      MOD_QPSK:  return pair == 0 ? 27'd33558849 : 27'd0;
      MOD_QAM16: return pair == 0 ? 27'd6713281 : (pair == 1 ? 27'd60403984 : 27'd0);
      default: begin
        case (pair)
          0:       return 27'd1597696;
          1:       return 27'd14379264;
          2:       return 27'd39942400;
          default: return 27'd78287104;
        endcase
      end
    endcase
  endfunction

  // Nearest used level of a component t: engine index
  function automatic logic [2:0] nearest_engine(logic signed [17:0] t, logic [1:0] modulation);
    logic signed [18:0] twice;
    logic [2:0]         count;
    twice = {t, 1'b0};
    case (modulation)
      MOD_QPSK: begin
        count = 3'd3 + 3'(twice > 19'sd0);
      end
      MOD_QAM16: begin
        count = 3'd2 + 3'(twice > -19'sd10363) + 3'(twice > 19'sd0) + 3'(twice > 19'sd10363);
      end
      default: begin
        count = 3'(twice > -19'sd15168) + 3'(twice > -19'sd10112) + 3'(twice > -19'sd5056) +
                3'(twice > 19'sd0) + 3'(twice > 19'sd5056) + 3'(twice > 19'sd10112) +
                3'(twice > 19'sd15168);
      end
    endcase
    return count;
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
  // Entry bookkeeping
  // ---------------------------------------------------------------------------

  entry_t           alloc_entry;
  entry_t           request_entry;
  entry_t           head_entry;
  logic [3:0]       entry_count;
  logic [DEPTH-1:0] x_ready;
  logic [DEPTH-1:0] entry_stalled;

  logic accept;
  logic pop;
  logic request_sent;
  logic [DEPTH-1:0] stall_mask;
  logic first_phase;
  logic second_phase;
  logic x_write;
  entry_t x_write_entry;

  assign cm_ready = !first_phase && entry_count != 4'(DEPTH);
  assign accept   = cm_valid && cm_ready;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      alloc_entry   <= '0;
      request_entry <= '0;
      head_entry    <= '0;
      entry_count   <= '0;
    end else begin
      if (accept) begin
        alloc_entry <= next_entry(alloc_entry);
      end
      if (request_sent) begin
        request_entry <= next_entry(request_entry);
      end
      if (pop) begin
        head_entry <= next_entry(head_entry);
      end
      entry_count <= entry_count + 4'(accept) - 4'(pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      x_ready       <= '0;
      entry_stalled <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (accept && alloc_entry == entry_t'(index)) begin
          entry_stalled[index] <= cm_stalled;
        end else if (stall_mask[index]) begin
          entry_stalled[index] <= 1'b1;
        end
        if (x_write && x_write_entry == entry_t'(index)) begin
          x_ready[index] <= 1'b1;
        end else if (request_sent && request_entry == entry_t'(index)) begin
          x_ready[index] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry storage
  // ---------------------------------------------------------------------------

  logic [2:0]  entry_slot  [DEPTH];
  logic [2:0]  entry_layer [DEPTH];
  logic [1:0]  entry_iter  [DEPTH];
  logic [19:0] entry_ih    [DEPTH];
  logic [17:0] entry_lp    [DEPTH];
  logic [17:0] entry_gp_re [DEPTH];
  logic [17:0] entry_gp_im [DEPTH];
  logic [15:0] entry_cap   [DEPTH];
  logic [15:0] entry_r0    [DEPTH];
  logic [4:0]  entry_n0s   [DEPTH];
  logic [7:0]  entry_beta  [DEPTH];
  logic        entry_flag  [DEPTH];
  logic [7:0]  entry_stamp [DEPTH];
  logic [19:0] entry_ti_re [DEPTH];
  logic [19:0] entry_ti_im [DEPTH];
  logic [31:0] entry_x     [DEPTH];
  logic [24:0] entry_z2    [DEPTH];
  logic [25:0] entry_zj_re [DEPTH];
  logic [25:0] entry_zj_im [DEPTH];

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (accept && alloc_entry == entry_t'(index)) begin
        entry_slot[index]  <= cm_slot;
        entry_layer[index] <= cm_layer;
        entry_iter[index]  <= cm_iter;
        entry_ih[index]    <= cm_ih;
        entry_lp[index]    <= cm_lp;
        entry_gp_re[index] <= cm_gp_re;
        entry_gp_im[index] <= cm_gp_im;
        entry_cap[index]   <= cm_cap;
        entry_r0[index]    <= cm_r0;
        entry_n0s[index]   <= cm_n0s;
        entry_beta[index]  <= cm_beta;
        entry_flag[index]  <= cm_flag;
        entry_stamp[index] <= cm_stamp;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Input register, held for the real and the imaginary dimension
  // ---------------------------------------------------------------------------

  entry_t             input_entry;
  logic signed [17:0] input_t_re;
  logic signed [17:0] input_t_im;
  logic [19:0]        input_ih;
  logic [23:0]        input_gl;
  logic [1:0]         input_modulation;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      first_phase  <= 1'b0;
      second_phase <= 1'b0;
    end else begin
      first_phase  <= accept;
      second_phase <= first_phase;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      input_entry      <= alloc_entry;
      input_t_re       <= cm_t_re;
      input_t_im       <= cm_t_im;
      input_ih         <= cm_ih;
      input_gl         <= cm_gl;
      input_modulation <= cm_modulation;
    end
  end

  // ---------------------------------------------------------------------------
  // Dimension stage 1: square of t, nearest level, products of t ih
  // ---------------------------------------------------------------------------

  logic               dim_valid;
  logic signed [17:0] dim_t;

  assign dim_valid = first_phase || second_phase;
  assign dim_t     = second_phase ? input_t_im : input_t_re;

  logic               s1_valid;
  logic               s1_phase;
  entry_t             s1_entry;
  logic [1:0]         s1_modulation;
  logic [23:0]        s1_gl;
  logic signed [27:0] s1_square_low;
  logic signed [26:0] s1_square_high;
  logic signed [17:0] s1_t;
  logic [2:0]         s1_nearest;
  logic signed [28:0] s1_ti_low;
  logic signed [28:0] s1_ti_high;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= dim_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s1_phase         <= second_phase;
    s1_entry         <= input_entry;
    s1_modulation    <= input_modulation;
    s1_gl            <= input_gl;
    s1_square_low    <= dim_t * $signed({1'b0, dim_t[8:0]});
    s1_square_high   <= dim_t * $signed(dim_t[17:9]);
    s1_t             <= dim_t;
    s1_nearest       <= nearest_engine(dim_t, input_modulation);
    s1_ti_low        <= dim_t * $signed({1'b0, input_ih[9:0]});
    s1_ti_high       <= dim_t * $signed({1'b0, input_ih[19:10]});
  end

  // ---------------------------------------------------------------------------
  // Dimension stage 2: level products, distances and TI
  // ---------------------------------------------------------------------------

  // (t - L)^2 = t^2 - 2 t L + L^2, exact
  logic signed [31:0] level_product [4];
  logic signed [36:0] t_square;
  logic [17:0]        distance [8];

  always_comb begin
    case (s1_modulation)
      MOD_QPSK: begin
        level_product[0] = s1_t * 32'sd5793;
        level_product[1] = '0;
      end
      MOD_QAM16: begin
        level_product[0] = s1_t * 32'sd2591;
        level_product[1] = s1_t * 32'sd7772;
      end
      default: begin
        level_product[0] = s1_t * 32'sd1264;
        level_product[1] = s1_t * 32'sd3792;
      end
    endcase
    level_product[2] = s1_t * 32'sd6320;
    level_product[3] = s1_t * 32'sd8848;
  end

  assign t_square = 37'(s1_square_low) + (37'(s1_square_high) <<< 9);

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      logic signed [37:0] upper;
      logic signed [37:0] lower;
      logic signed [37:0] square;
      square = 38'(level_square(pair, s1_modulation));
      upper  = 38'(t_square) - (38'(level_product[pair]) <<< 1) + square + 38'sd4096;
      lower  = 38'(t_square) + (38'(level_product[pair]) <<< 1) + square + 38'sd4096;
      distance[4 + pair] = upper[37:13] > 25'd262143 ? 18'h3ffff : upper[30:13];
      distance[3 - pair] = lower[37:13] > 25'd262143 ? 18'h3ffff : lower[30:13];
    end
  end

  logic signed [38:0] ti_product;
  logic signed [38:0] ti_sum;
  logic signed [47:0] ti_rounded;
  logic [19:0]        ti_value;

  assign ti_product = 39'(s1_ti_low) + (39'(s1_ti_high) <<< 10);
  assign ti_sum     = ti_product + 39'sd4096;
  assign ti_rounded = 48'(ti_sum >>> 13);
  assign ti_value   = saturate_20(ti_rounded);

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (s1_valid && s1_entry == entry_t'(index)) begin
        if (s1_phase) begin
          entry_ti_im[index] <= ti_value;
        end else begin
          entry_ti_re[index] <= ti_value;
        end
      end
    end
  end

  logic        s2_valid;
  logic        s2_phase;
  entry_t      s2_entry;
  logic [1:0]  s2_modulation;
  logic [23:0] s2_gl;
  logic [2:0]  s2_nearest;
  logic [17:0] s2_distance [8];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s2_phase      <= s1_phase;
    s2_entry      <= s1_entry;
    s2_modulation <= s1_modulation;
    s2_gl         <= s1_gl;
    s2_nearest    <= s1_nearest;
    s2_distance   <= distance;
  end

  // ---------------------------------------------------------------------------
  // Dimension stages 3 and 4: exponent argument x = min(rnd(dist gl, 15), 65535)
  // ---------------------------------------------------------------------------

  logic        s3_valid;
  logic        s3_phase;
  entry_t      s3_entry;
  logic [1:0]  s3_modulation;
  logic [2:0]  s3_nearest;
  logic [29:0] s3_x_low  [8];
  logic [29:0] s3_x_high [8];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s3_phase      <= s2_phase;
    s3_entry      <= s2_entry;
    s3_modulation <= s2_modulation;
    s3_nearest    <= s2_nearest;
    for (int engine = 0; engine < 8; engine++) begin
      s3_x_low[engine]  <= s2_distance[engine] * s2_gl[11:0];
      s3_x_high[engine] <= s2_distance[engine] * s2_gl[23:12];
    end
  end

  logic [15:0] argument [8];

  always_comb begin
    for (int engine = 0; engine < 8; engine++) begin
      logic [42:0] sum;
      sum = {13'd0, s3_x_low[engine]} + {1'b0, s3_x_high[engine], 12'd0} + 43'd16384;
      argument[engine] = sum[42:31] != 12'd0 ? 16'hffff : sum[30:15];
    end
  end

  logic        s4_valid;
  logic        s4_phase;
  entry_t      s4_entry;
  logic [1:0]  s4_modulation;
  logic [2:0]  s4_nearest;
  logic [15:0] s4_argument [8];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s4_phase      <= s3_phase;
    s4_entry      <= s3_entry;
    s4_modulation <= s3_modulation;
    s4_nearest    <= s3_nearest;
    s4_argument   <= argument;
  end

  // ---------------------------------------------------------------------------
  // Dimension stage 5: weights
  // ---------------------------------------------------------------------------

  // The nearest level has the least x, because x grows with the distance.
  logic [15:0] least_argument;
  logic [7:0]  used;
  logic [15:0] excess   [8];
  logic [15:0] fraction [8];
  logic [15:0] weight   [8];

  assign least_argument = s4_argument[s4_nearest];
  assign used           = engines_used(s4_modulation);

  for (genvar engine = 0; engine < 8; engine++) begin : g_weight
    assign excess[engine] = s4_argument[engine] - least_argument;

    epd_exp2_table u_exp2 (
      .fraction (excess[engine][5:0]),
      .value    (fraction[engine])
    );

    assign weight[engine] = used[engine] && excess[engine][15:10] == 6'd0 ?
                            fraction[engine] >> excess[engine][9:6] : 16'd0;
  end

  logic        s5_valid;
  logic        s5_phase;
  entry_t      s5_entry;
  logic [1:0]  s5_modulation;
  logic [15:0] s5_weight [8];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s5_phase      <= s4_phase;
    s5_entry      <= s4_entry;
    s5_modulation <= s4_modulation;
    s5_weight     <= weight;
  end

  // ---------------------------------------------------------------------------
  // Dimension stage 6: Z and the pair sums of the weights
  // ---------------------------------------------------------------------------

  // Engines 4 + j and 3 - j hold opposite levels of the same square
  logic [18:0]        weight_sum;
  logic [15:0]        z_value;
  logic signed [16:0] difference [4];
  logic [16:0]        pair_sum   [4];

  always_comb begin
    weight_sum = '0;
    for (int engine = 0; engine < 8; engine++) begin
      weight_sum = weight_sum + 19'(s5_weight[engine]);
    end
    for (int pair = 0; pair < 4; pair++) begin
      difference[pair] = $signed({1'b0, s5_weight[4 + pair]}) - $signed({1'b0, s5_weight[3 - pair]});
      pair_sum[pair]   = {1'b0, s5_weight[4 + pair]} + {1'b0, s5_weight[3 - pair]};
    end
  end

  assign z_value = 16'((weight_sum + 19'd4) >> 3);

  logic               s6_valid;
  logic               s6_phase;
  entry_t             s6_entry;
  logic [1:0]         s6_modulation;
  logic [15:0]        s6_z;
  logic signed [16:0] s6_difference [4];
  logic [16:0]        s6_pair_sum   [4];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s6_phase      <= s5_phase;
    s6_entry      <= s5_entry;
    s6_modulation <= s5_modulation;
    s6_z          <= z_value;
    s6_difference <= difference;
    s6_pair_sum   <= pair_sum;
  end

  // ---------------------------------------------------------------------------
  // Dimension stage 7: S1 and S2, square of Z
  // ---------------------------------------------------------------------------

  logic signed [31:0] mean_term  [4];
  logic [30:0]        power_term [4];

  always_comb begin
    case (s6_modulation)
      MOD_QPSK: begin
        mean_term[0]  = s6_difference[0] * 32'sd5793;
        mean_term[1]  = '0;
        power_term[0] = s6_pair_sum[0] * 31'd4097;
        power_term[1] = '0;
      end
      MOD_QAM16: begin
        mean_term[0]  = s6_difference[0] * 32'sd2591;
        mean_term[1]  = s6_difference[1] * 32'sd7772;
        power_term[0] = s6_pair_sum[0] * 31'd819;
        power_term[1] = s6_pair_sum[1] * 31'd7374;
      end
      default: begin
        mean_term[0]  = s6_difference[0] * 32'sd1264;
        mean_term[1]  = s6_difference[1] * 32'sd3792;
        power_term[0] = s6_pair_sum[0] * 31'd195;
        power_term[1] = s6_pair_sum[1] * 31'd1755;
      end
    endcase
    mean_term[2]  = s6_difference[2] * 32'sd6320;
    mean_term[3]  = s6_difference[3] * 32'sd8848;
    power_term[2] = s6_pair_sum[2] * 31'd4876;
    power_term[3] = s6_pair_sum[3] * 31'd9557;
  end

  logic signed [33:0] mean_sum;
  logic [32:0]        power_sum;
  logic signed [20:0] mean_13;
  logic [19:0]        power_13;
  logic signed [16:0] s1_value;
  logic [15:0]        s2_value;

  assign mean_sum  = 34'(mean_term[0]) + 34'(mean_term[1]) + 34'(mean_term[2]) + 34'(mean_term[3]) +
                     34'sd4096;
  assign power_sum = 33'(power_term[0]) + 33'(power_term[1]) + 33'(power_term[2]) + 33'(power_term[3]) +
                     33'd4096;
  assign mean_13   = 21'(mean_sum >>> 13);
  assign power_13  = 20'(power_sum >> 13);
  assign s1_value  = 17'((mean_13 + 21'sd4) >>> 3);
  assign s2_value  = 16'((power_13 + 20'd4) >> 3);

  logic               s7_valid;
  logic               s7_phase;
  entry_t             s7_entry;
  logic [15:0]        s7_z;
  logic signed [16:0] s7_s1;
  logic [15:0]        s7_s2;
  logic [23:0]        s7_zz_low;
  logic [23:0]        s7_zz_high;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s7_phase   <= s6_phase;
    s7_entry   <= s6_entry;
    s7_z       <= s6_z;
    s7_s1      <= s1_value;
    s7_s2      <= s2_value;
    s7_zz_low  <= s6_z * s6_z[7:0];
    s7_zz_high <= s6_z * s6_z[15:8];
  end

  // ---------------------------------------------------------------------------
  // Dimension stage 8: products of V and rnd(Z^2, 12)
  // ---------------------------------------------------------------------------

  logic [30:0] z_square;
  logic [18:0] z_square_12;

  assign z_square    = 31'({8'd0, s7_zz_low} + {s7_zz_high, 8'd0});
  assign z_square_12 = 19'((z_square + 31'd2048) >> 12);

  logic               s8_valid;
  logic               s8_phase;
  entry_t             s8_entry;
  logic [15:0]        s8_z;
  logic [23:0]        s8_zs2_low;
  logic [23:0]        s8_zs2_high;
  logic signed [26:0] s8_s1s1_low;
  logic signed [25:0] s8_s1s1_high;
  logic [18:0]        s8_z_square;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s8_phase     <= s7_phase;
    s8_entry     <= s7_entry;
    s8_z         <= s7_z;
    s8_zs2_low   <= s7_z * s7_s2[7:0];
    s8_zs2_high  <= s7_z * s7_s2[15:8];
    s8_s1s1_low  <= s7_s1 * $signed({1'b0, s7_s1[8:0]});
    s8_s1s1_high <= s7_s1 * $signed(s7_s1[16:9]);
    s8_z_square  <= z_square_12;
  end

  // ---------------------------------------------------------------------------
  // Dimension stage 9: V and the products of Y
  // ---------------------------------------------------------------------------

  logic [31:0]        zs2;
  logic signed [34:0] s1_square;
  logic signed [34:0] variance_difference;
  logic [19:0]        variance;
  logic [15:0]        layer_r0;

  assign zs2                 = {8'd0, s8_zs2_low} + {s8_zs2_high, 8'd0};
  assign s1_square           = 35'(s8_s1s1_low) + (35'(s8_s1s1_high) <<< 9);
  assign variance_difference = $signed({3'b000, zs2}) - s1_square;
  assign variance            = variance_difference < 35'sd0 ? 20'd0 :
                               20'((variance_difference + 35'sd2048) >>> 12);
  assign layer_r0            = entry_r0[s8_entry];

  logic        s9_valid;
  logic        s9_phase;
  entry_t      s9_entry;
  logic [19:0] s9_variance;
  logic [26:0] s9_y_low;
  logic [26:0] s9_y_high;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      s9_valid <= 1'b0;
    end else begin
      s9_valid <= s8_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s9_phase    <= s8_phase;
    s9_entry    <= s8_entry;
    s9_variance <= variance;
    s9_y_low    <= s8_z_square * layer_r0[7:0];
    s9_y_high   <= s8_z_square * layer_r0[15:8];
  end

  // ---------------------------------------------------------------------------
  // Dimension stage 10: rnd(rnd(Z^2, 12) r0, 16), Y of the other dimension
  // ---------------------------------------------------------------------------

  logic [34:0] y_product;
  logic [19:0] y_value;

  assign y_product = {8'd0, s9_y_low} + {s9_y_high, 8'd0};
  assign y_value   = 20'((y_product + 35'd32768) >> 16);

  logic        s10_valid;
  logic        s10_phase;
  entry_t      s10_entry;
  logic [19:0] s10_variance;
  logic [19:0] s10_y;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      s10_valid <= 1'b0;
    end else begin
      s10_valid <= s9_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s10_phase    <= s9_phase;
    s10_entry    <= s9_entry;
    s10_variance <= s9_variance;
    s10_y        <= y_value;
  end

  logic [19:0] s11_variance;

  always_ff @(posedge gated_clk) begin
    s11_variance <= s10_variance;
  end

  // ---------------------------------------------------------------------------
  // Layer: X = usat(rnd(Y_re V_re + Y_im V_im, n0s - 22), 32)
  // ---------------------------------------------------------------------------

  // In the cycle in which stage 10 holds the real dimension it carries Y_im,
  // and stage 9 holds V_im. One cycle later stage 10 carries Y_re and
  // stage 11 holds V_re.
  logic [19:0] xy_variance;

  assign xy_variance = s10_phase ? s11_variance : s9_variance;

  logic        xy_valid;
  logic        xy_phase;
  entry_t      xy_entry;
  logic [29:0] xy_low;
  logic [29:0] xy_high;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      xy_valid <= 1'b0;
    end else begin
      xy_valid <= s10_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    xy_phase <= s10_phase;
    xy_entry <= s10_entry;
    xy_low   <= s10_y * xy_variance[9:0];
    xy_high  <= s10_y * xy_variance[19:10];
  end

  logic [39:0] xy_product;
  logic [39:0] xy_first;
  logic [40:0] xy_total;

  assign xy_product = {10'd0, xy_low} + {xy_high, 10'd0};
  assign xy_total   = {1'b0, xy_product} + {1'b0, xy_first};

  // Product of the real dimension, one cycle ahead of the imaginary one
  always_ff @(posedge gated_clk) begin
    xy_first <= xy_product;
  end

  logic signed [6:0]  x_amount;
  logic signed [63:0] x_rounded;
  logic [31:0]        x_value;

  assign x_amount  = $signed({2'b00, entry_n0s[xy_entry]}) - 7'sd22;
  assign x_rounded = round_shift($signed({7'd0, xy_total}), x_amount);
  assign x_value   = x_rounded[63:32] != 32'd0 ? 32'hffffffff : x_rounded[31:0];

  assign x_write       = xy_valid && xy_phase;
  assign x_write_entry = xy_entry;

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (x_write && x_write_entry == entry_t'(index)) begin
        entry_x[index] <= x_value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Layer: ZZ, Z2 = rnd(ZZ^2, 12), J and ZJ
  // ---------------------------------------------------------------------------

  // Stage 6 holds Z_im while stage 7 holds Z_re and S1_re. One cycle later
  // stage 7 holds S1_im and stage 8 Z_re.
  logic        pair_first;
  logic        pair_second;
  logic [15:0] j_z;

  assign pair_first  = s6_valid && s6_phase;
  assign pair_second = s7_valid && s7_phase;
  assign j_z         = pair_first ? s6_z : s8_z;

  logic               zz_valid;
  entry_t             zz_entry;
  logic [23:0]        zz_low;
  logic [23:0]        zz_high;
  logic               j_valid;
  logic               j_phase;
  logic signed [24:0] j_low;
  logic signed [24:0] j_high;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      zz_valid <= 1'b0;
      j_valid  <= 1'b0;
    end else begin
      zz_valid <= pair_first;
      j_valid  <= pair_first || pair_second;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pair_first) begin
      zz_entry <= s6_entry;
      zz_low   <= s6_z * s7_z[7:0];
      zz_high  <= s6_z * s7_z[15:8];
    end
    j_phase <= pair_second;
    j_low   <= s7_s1 * $signed({1'b0, j_z[7:0]});
    j_high  <= s7_s1 * $signed({1'b0, j_z[15:8]});
  end

  logic [31:0]        zz_product;
  logic [18:0]        zz_value;
  logic signed [33:0] j_product;
  logic signed [19:0] j_value;

  assign zz_product = {8'd0, zz_low} + {zz_high, 8'd0};
  assign zz_value   = 19'((zz_product + 32'd2048) >> 12);
  assign j_product  = 34'(j_low) + (34'(j_high) <<< 8);
  assign j_value    = 20'((j_product + 34'sd2048) >>> 12);

  logic               zz_ready;
  entry_t             zz_ready_entry;
  logic [18:0]        zz_held;
  logic               j_ready;
  logic               j_ready_phase;
  logic signed [19:0] j_held;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      zz_ready <= 1'b0;
      j_ready  <= 1'b0;
    end else begin
      zz_ready <= zz_valid;
      j_ready  <= j_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (zz_valid) begin
      zz_ready_entry <= zz_entry;
      zz_held        <= zz_value;
    end
    j_ready_phase <= j_phase;
    j_held        <= j_value;
  end

  // Z2 and ZJ_re start when ZZ and J_re are ready, ZJ_im one cycle later
  logic               zj_valid;
  logic               zj_phase;
  entry_t             zj_entry;
  logic signed [28:0] zj_low;
  logic signed [28:0] zj_high;
  logic               z2_valid;
  logic [27:0]        z2_low;
  logic [27:0]        z2_high;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      zj_valid <= 1'b0;
      z2_valid <= 1'b0;
    end else begin
      zj_valid <= j_ready;
      z2_valid <= zz_ready;
    end
  end

  // ZZ stays in zz_held for both parts of J, since the next layer's ZZ comes
  // at least two cycles later.
  always_ff @(posedge gated_clk) begin
    if (zz_ready) begin
      zj_entry <= zz_ready_entry;
    end
    zj_phase <= j_ready_phase;
    zj_low   <= j_held * $signed({1'b0, zz_held[9:0]});
    zj_high  <= j_held * $signed({1'b0, zz_held[18:10]});
    z2_low   <= zz_held * zz_held[9:0];
    z2_high  <= zz_held * zz_held[18:10];
  end

  logic signed [39:0] zj_product;
  logic [25:0]        zj_value;
  logic [37:0]        z2_product;
  logic [24:0]        z2_value;

  assign zj_product = 40'(zj_low) + (40'(zj_high) <<< 10);
  assign zj_value   = 26'((zj_product + 40'sd2048) >>> 12);
  assign z2_product = {10'd0, z2_low} + {z2_high, 10'd0};
  assign z2_value   = 25'((z2_product + 38'd2048) >> 12);

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (z2_valid && zj_entry == entry_t'(index)) begin
        entry_z2[index] <= z2_value;
      end
      if (zj_valid && zj_entry == entry_t'(index)) begin
        if (zj_phase) begin
          entry_zj_im[index] <= zj_value;
        end else begin
          entry_zj_re[index] <= zj_value;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reciprocal of X
  // ---------------------------------------------------------------------------

  assign m_req_valid  = x_ready[request_entry];
  assign m_req_x      = entry_x[request_entry];
  assign m_req_tag    = {1'b0, request_entry};
  assign request_sent = m_req_valid && m_req_ready;

  // ---------------------------------------------------------------------------
  // K1 and K2 from rq, shifted together so that K2 fits in 20 bits
  // ---------------------------------------------------------------------------

  // X below 16 is raised to 16 before its reciprocal, which the reciprocal
  // unit does by itself, so its flag is not used.
  entry_t             k_return_entry;
  logic               k_valid;
  entry_t             k_entry;
  logic [4:0]         k_shift;
  logic [32:0]        k2_low;
  logic [32:0]        k2_high;
  logic signed [34:0] k1_re_low;
  logic signed [34:0] k1_re_high;
  logic signed [34:0] k1_im_low;
  logic signed [34:0] k1_im_high;

  assign k_return_entry = m_rsp_tag[2:0];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      k_valid <= 1'b0;
    end else begin
      k_valid <= m_rsp_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    k_entry    <= k_return_entry;
    k_shift    <= m_rsp_n;
    k2_low     <= entry_z2[k_return_entry] * m_rsp_r[7:0];
    k2_high    <= entry_z2[k_return_entry] * m_rsp_r[15:8];
    k1_re_low  <= $signed(entry_zj_re[k_return_entry]) * $signed({1'b0, m_rsp_r[7:0]});
    k1_re_high <= $signed(entry_zj_re[k_return_entry]) * $signed({1'b0, m_rsp_r[15:8]});
    k1_im_low  <= $signed(entry_zj_im[k_return_entry]) * $signed({1'b0, m_rsp_r[7:0]});
    k1_im_high <= $signed(entry_zj_im[k_return_entry]) * $signed({1'b0, m_rsp_r[15:8]});
  end

  // Products with the rounding bias of rnd(., nq - 7)
  logic signed [6:0]  k_amount;
  logic [41:0]        k_bias;
  logic [41:0]        k2_biased;
  logic signed [42:0] k1_re_biased;
  logic signed [42:0] k1_im_biased;

  assign k_amount     = $signed({2'b00, k_shift}) - 7'sd7;
  assign k_bias       = k_amount > 7'sd0 ? 42'd1 << (k_amount - 7'sd1) : 42'd0;
  assign k2_biased    = {9'd0, k2_low} + {1'b0, k2_high, 8'd0} + k_bias;
  assign k1_re_biased = 43'(k1_re_low) + (43'(k1_re_high) <<< 8) + $signed({1'b0, k_bias});
  assign k1_im_biased = 43'(k1_im_low) + (43'(k1_im_high) <<< 8) + $signed({1'b0, k_bias});

  logic               kb_valid;
  entry_t             kb_entry;
  logic signed [6:0]  kb_amount;
  logic [41:0]        kb_k2;
  logic signed [42:0] kb_k1_re;
  logic signed [42:0] kb_k1_im;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      kb_valid <= 1'b0;
    end else begin
      kb_valid <= k_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    kb_entry  <= k_entry;
    kb_amount <= k_amount;
    kb_k2     <= k2_biased;
    kb_k1_re  <= k1_re_biased;
    kb_k1_im  <= k1_im_biased;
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
  logic signed [6:0]  k_total;
  logic [5:0]         k_right;
  logic [1:0]         k_left;
  logic [19:0]        k2_value;
  logic signed [47:0] k1_re_shifted;
  logic signed [47:0] k1_im_shifted;

  assign k2_need       = $signed({1'b0, unsigned_length({1'b0, kb_k2})}) - 7'sd20;
  assign k1_re_need    = $signed({1'b0, unsigned_length(kb_k1_re[42] ? ~kb_k1_re : kb_k1_re)}) - 7'sd19;
  assign k1_im_need    = $signed({1'b0, unsigned_length(kb_k1_im[42] ? ~kb_k1_im : kb_k1_im)}) - 7'sd19;
  assign k_total       = larger(larger(kb_amount, k2_need), larger(k1_re_need, k1_im_need));
  assign k_right       = k_total[6] ? 6'd0 : k_total[5:0];
  assign k_left        = k_total[6] ? 2'(-k_total) : 2'd0;
  assign k2_value      = 20'((kb_k2 >> k_right) << k_left);
  assign k1_re_shifted = (48'(kb_k1_re) >>> k_right) <<< k_left;
  assign k1_im_shifted = (48'(kb_k1_im) >>> k_right) <<< k_left;

  entry_t post_entry;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      post_we <= 1'b0;
    end else begin
      post_we <= kb_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    post_entry      <= kb_entry;
    post_waddr      <= {entry_slot[kb_entry], entry_layer[kb_entry]};
    post_mean_wdata <= {24'd0, k1_im_shifted[19:0], k1_re_shifted[19:0]};
    post_var_wdata  <= {44'd0, k2_value};
  end

  // ---------------------------------------------------------------------------
  // Hand-off to the damping unit, one cycle after the post write
  // ---------------------------------------------------------------------------

  assign pop = post_we;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      md_valid <= 1'b0;
    end else begin
      md_valid <= post_we;
    end
  end

  always_ff @(posedge gated_clk) begin
    md_slot    <= entry_slot[post_entry];
    md_layer   <= entry_layer[post_entry];
    md_iter    <= entry_iter[post_entry];
    md_ti_re   <= entry_ti_re[post_entry];
    md_ti_im   <= entry_ti_im[post_entry];
    md_ih      <= entry_ih[post_entry];
    md_lp      <= entry_lp[post_entry];
    md_gp_re   <= entry_gp_re[post_entry];
    md_gp_im   <= entry_gp_im[post_entry];
    md_cap     <= entry_cap[post_entry];
    md_beta    <= entry_beta[post_entry];
    md_flag    <= entry_flag[post_entry];
    md_stamp   <= entry_stamp[post_entry];
    md_stalled <= entry_stalled[post_entry];
  end

  // ---------------------------------------------------------------------------
  // Stalls and activity
  // ---------------------------------------------------------------------------

  // A layer whose X waits for its request is exempt from the latency check
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      stall_mask[index] = x_ready[index] && !(request_sent && request_entry == entry_t'(index));
    end
  end

  assign active = cm_valid || entry_count != 4'd0 || md_valid;

endmodule
