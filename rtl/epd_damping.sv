// ---------------------------------------------------------------------------
// epd_damping.sv  Damped priors with guard and cap, write-back
// ---------------------------------------------------------------------------

module epd_damping (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        md_valid,
  input  logic [2:0]  md_slot,
  input  logic [2:0]  md_layer,
  input  logic [1:0]  md_iter,
  input  logic [19:0] md_ti_re,
  input  logic [19:0] md_ti_im,
  input  logic [19:0] md_ih,
  input  logic [17:0] md_lp,
  input  logic [17:0] md_gp_re,
  input  logic [17:0] md_gp_im,
  input  logic [15:0] md_cap,
  input  logic [7:0]  md_beta,
  input  logic        md_flag,
  input  logic [7:0]  md_stamp,
  input  logic        md_stalled,

  output logic        post_re,
  output logic [5:0]  post_raddr,
  input  logic [63:0] post_mean_rdata,
  input  logic [63:0] post_var_rdata,

  output logic        prior_we,
  output logic [6:0]  prior_waddr,
  output logic [63:0] prior_mean_wdata,
  output logic [63:0] prior_prec_wdata,

  output logic        prior_done_valid,
  output logic [2:0]  prior_done_slot,
  output logic        prior_done_half
);

  localparam int LATENCY_LIMIT = 40;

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
  // Stage 1: post store read and the terms without K
  // ---------------------------------------------------------------------------

  assign post_re    = md_valid;
  assign post_raddr = {md_slot, md_layer};

  // Ld = (bet K2 + (128 - bet) lp - bet ih + 64) >> 7 and the same for Gd
  logic [7:0]         bet;
  logic [7:0]         bet_rest;
  logic signed [29:0] lp_term;
  logic signed [29:0] gp_re_term;
  logic signed [29:0] gp_im_term;

  assign bet         = md_beta > 8'd128 ? 8'd128 : md_beta;
  assign bet_rest    = 8'd128 - bet;
  assign lp_term     = $signed({1'b0, bet_rest}) * $signed({1'b0, md_lp}) -
                       $signed({1'b0, bet}) * $signed({1'b0, md_ih}) + 30'sd64;
  assign gp_re_term  = $signed({1'b0, bet_rest}) * $signed(md_gp_re) -
                       $signed({1'b0, bet}) * $signed(md_ti_re) + 30'sd64;
  assign gp_im_term  = $signed({1'b0, bet_rest}) * $signed(md_gp_im) -
                       $signed({1'b0, bet}) * $signed(md_ti_im) + 30'sd64;

  logic               d1_valid;
  logic [7:0]         d1_bet;
  logic signed [29:0] d1_lp_term;
  logic signed [29:0] d1_gp_re_term;
  logic signed [29:0] d1_gp_im_term;
  logic [19:0]        d1_ih;
  logic [17:0]        d1_lp;
  logic [17:0]        d1_gp_re;
  logic [17:0]        d1_gp_im;
  logic [15:0]        d1_cap;
  logic [2:0]         d1_slot;
  logic [2:0]         d1_layer;
  logic               d1_half;
  logic               d1_flag;
  logic [7:0]         d1_stamp;
  logic               d1_stalled;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= md_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    d1_bet        <= bet;
    d1_lp_term    <= lp_term;
    d1_gp_re_term <= gp_re_term;
    d1_gp_im_term <= gp_im_term;
    d1_ih         <= md_ih;
    d1_lp         <= md_lp;
    d1_gp_re      <= md_gp_re;
    d1_gp_im      <= md_gp_im;
    d1_cap        <= md_cap;
    d1_slot       <= md_slot;
    d1_layer      <= md_layer;
    d1_half       <= md_iter == 2'd2;
    d1_flag       <= md_flag;
    d1_stamp      <= md_stamp;
    d1_stalled    <= md_stalled;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: damping and positivity guard
  // ---------------------------------------------------------------------------

  logic [19:0]        k2;
  logic signed [19:0] k1_re;
  logic signed [19:0] k1_im;
  logic               guard;
  logic signed [29:0] ld_sum;
  logic signed [29:0] gd_re_sum;
  logic signed [29:0] gd_im_sum;
  logic [20:0]        ld;
  logic signed [22:0] gd_re;
  logic signed [22:0] gd_im;

  assign k2        = post_var_rdata[19:0];
  assign k1_re     = post_mean_rdata[19:0];
  assign k1_im     = post_mean_rdata[39:20];
  assign guard     = k2 <= d1_ih;
  assign ld_sum    = $signed({1'b0, d1_bet}) * $signed({1'b0, k2}) + d1_lp_term;
  assign gd_re_sum = $signed({1'b0, d1_bet}) * k1_re + d1_gp_re_term;
  assign gd_im_sum = $signed({1'b0, d1_bet}) * k1_im + d1_gp_im_term;
  assign ld        = guard ? {3'd0, d1_lp} : 21'(ld_sum >>> 7);
  assign gd_re     = guard ? 23'($signed(d1_gp_re)) : 23'(gd_re_sum >>> 7);
  assign gd_im     = guard ? 23'($signed(d1_gp_im)) : 23'(gd_im_sum >>> 7);

  logic               d2_valid;
  logic [20:0]        d2_ld;
  logic signed [22:0] d2_gd_re;
  logic signed [22:0] d2_gd_im;
  logic [15:0]        d2_cap;
  logic [2:0]         d2_slot;
  logic [2:0]         d2_layer;
  logic               d2_half;
  logic               d2_flag;
  logic [7:0]         d2_stamp;
  logic               d2_stalled;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    d2_ld      <= ld;
    d2_gd_re   <= gd_re;
    d2_gd_im   <= gd_im;
    d2_cap     <= d1_cap;
    d2_slot    <= d1_slot;
    d2_layer   <= d1_layer;
    d2_half    <= d1_half;
    d2_flag    <= d1_flag;
    d2_stamp   <= d1_stamp;
    d2_stalled <= d1_stalled;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: cap by the least right shift
  // ---------------------------------------------------------------------------

  // Ld is below 2^21, so a shift of 21 always fits.
  logic [4:0]         shift;
  logic [20:0]        ld_capped;
  logic signed [22:0] gd_re_shifted;
  logic signed [22:0] gd_im_shifted;

  always_comb begin
    shift = 5'd21;
    for (int amount = 20; amount >= 0; amount--) begin
      if ((d2_ld >> amount) <= {5'd0, d2_cap}) begin
        shift = 5'(amount);
      end
    end
  end

  assign ld_capped     = d2_ld >> shift;
  assign gd_re_shifted = d2_gd_re >>> shift;
  assign gd_im_shifted = d2_gd_im >>> shift;

  function automatic logic [17:0] saturate_18(logic signed [22:0] value);
    if (value > 23'sd131071) begin
      return 18'h1ffff;
    end else if (value < -23'sd131072) begin
      return 18'h20000;
    end else begin
      return value[17:0];
    end
  endfunction

  logic [7:0] d3_stamp;
  logic       d3_stalled;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      prior_we <= 1'b0;
    end else begin
      prior_we <= d2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    prior_waddr      <= {d2_half, d2_slot, d2_layer};
    prior_mean_wdata <= {28'd0, saturate_18(gd_im_shifted), saturate_18(gd_re_shifted)};
    prior_prec_wdata <= {45'd0, d2_flag, ld_capped[17:0]};
    prior_done_slot  <= d2_slot;
    prior_done_half  <= d2_half;
    d3_stamp         <= d2_stamp;
    d3_stalled       <= d2_stalled;
  end

  assign prior_done_valid = prior_we;

  assign active = md_valid || d1_valid || d2_valid || prior_we;

  // ---------------------------------------------------------------------------
  // Latency from the array to the prior write
  // ---------------------------------------------------------------------------

  // The count runs on the ungated clock like the cavity's, which stamped the
  // layer when it left the array. Synthesis drops it with the assertion.
  logic [7:0] cycle_count;
  logic [7:0] latency;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= 8'd0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
    end
  end

  assign latency = cycle_count - d3_stamp;

  always_ff @(posedge clk) begin
    if (!reset && prior_we && !d3_stalled) begin
      latency_limit : assert (latency <= 8'(LATENCY_LIMIT));
    end
  end

endmodule
