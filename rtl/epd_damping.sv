// ---------------------------------------------------------------------------
// epd_damping.sv  Damped priors with guard and cap, write-back
// ---------------------------------------------------------------------------

module epd_damping (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        cd_valid,
  input  logic        cd_part,
  input  logic [19:0] cd_ih,
  input  logic        cd_flag,
  input  logic [19:0] cd_ti,
  output logic        cd_ready,

  input  logic        md_valid,
  input  logic [2:0]  md_tag,
  input  logic        md_stalled,

  output logic [2:0]  dc_tag,
  input  logic [2:0]  dc_slot,
  input  logic [2:0]  dc_layer,
  input  logic        dc_half,
  input  logic [7:0]  dc_beta,
  input  logic [16:0] dc_lp,
  input  logic [17:0] dc_gp_re,
  input  logic [17:0] dc_gp_im,
  input  logic [15:0] dc_cap,
  input  logic [7:0]  dc_stamp,
  input  logic        dc_stalled,

  output logic        tag_free_valid,
  output logic [2:0]  tag_free_tag,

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

  typedef logic [2:0] tag_t;

  function automatic logic [17:0] saturate_18(logic signed [22:0] value);
    if (value > 23'sd131071) begin
      return 18'h1ffff;
    end else if (value < -23'sd131072) begin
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
  // Cavity fields in layer order
  // ---------------------------------------------------------------------------

  // The cavity writes ih, the flag and TI of each layer of iterations 1 and
  // 2 in the order in which the layers reach this unit, 22 cycles before
  // their use here when nothing waits. It starts a layer six cycles before
  // that layer's write, when the last layer's write may still be under way,
  // so it needs room for two at its start.
  localparam int DEPTH = 5;

  typedef logic [2:0] entry_t;

  function automatic entry_t next_entry(entry_t index);
    return index == entry_t'(DEPTH - 1) ? entry_t'(0) : index + entry_t'(1);
  endfunction

  function automatic entry_t row(entry_t index);
    return index > entry_t'(DEPTH - 1) ? entry_t'(0) : index;
  endfunction

  logic [19:0] late_ih    [DEPTH];
  logic        late_flag  [DEPTH];
  logic [19:0] late_ti_re [DEPTH];
  logic [19:0] late_ti_im [DEPTH];
  entry_t      late_write;
  entry_t      late_read;
  logic [2:0]  late_count;
  logic        late_pop;

  assign cd_ready = late_count <= 3'(DEPTH - 2);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      late_write <= '0;
      late_read  <= '0;
      late_count <= '0;
    end else begin
      if (cd_valid && cd_part) begin
        late_write <= next_entry(late_write);
      end
      if (late_pop) begin
        late_read <= next_entry(late_read);
      end
      late_count <= late_count + 3'(cd_valid && cd_part) - 3'(late_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (cd_valid && !cd_part && late_write == entry_t'(index)) begin
        late_ih[index]    <= cd_ih;
        late_flag[index]  <= cd_flag;
        late_ti_re[index] <= cd_ti;
      end
      if (cd_valid && cd_part && late_write == entry_t'(index)) begin
        late_ti_im[index] <= cd_ti;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------

  // Layers come six cycles apart at least, so one at a time is in here:
  //   0  read of K1 and K2, context fields held
  //   1  K1 and K2 into registers, ih + lp and TI + gp
  //   2  Ld on multiplier A, K1 - TI - gp
  //   3  Gd on multipliers A and B, cap shift
  //   4  shift of Ld and Gd and write
  // with Ld = lp + rnd(bet (K2 - ih - lp), 7), or lp under the guard, which
  // is rnd(bet Ln + (128 - bet) lp, 7), and the same for Gd. The tag is free
  // from step 1.
  logic [3:1] step;
  tag_t       tag;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      step <= '0;
    end else begin
      step <= {step[2:1], md_valid};
    end
  end

  assign dc_tag   = md_valid ? md_tag : tag;
  assign late_pop = step[3];

  assign post_re    = md_valid;
  assign post_raddr = {dc_slot, dc_layer};

  assign tag_free_valid = step[1];
  assign tag_free_tag   = tag;

  // The fields are taken in step 0, so that the arithmetic starts from
  // registers and not from the context table behind the tag multiplexer.
  logic [19:0]        held_ih;
  logic [7:0]         held_beta;
  logic [16:0]        held_lp;
  logic signed [17:0] held_gp_re;
  logic signed [17:0] held_gp_im;
  logic [15:0]        held_cap;
  logic [6:0]         held_address;

  always_ff @(posedge gated_clk) begin
    if (md_valid) begin
      tag          <= md_tag;
      held_ih      <= late_ih[row(late_read)];
      held_beta    <= dc_beta;
      held_lp      <= dc_lp;
      held_gp_re   <= dc_gp_re;
      held_gp_im   <= dc_gp_im;
      held_cap     <= dc_cap;
      held_address <= {dc_half, dc_slot, dc_layer};
    end
  end

  // The store's read data go straight into registers, because the macro's
  // clock-to-output time leaves too little of the cycle for a multiplier.
  // The K1 registers take K1 - TI - gp in step 2.
  logic [19:0]        k2;
  logic signed [21:0] operand_re;
  logic signed [21:0] operand_im;
  logic [20:0]        ld_offset;
  logic signed [20:0] offset_re;
  logic signed [20:0] offset_im;

  always_ff @(posedge gated_clk) begin
    if (step[1]) begin
      k2         <= post_var_rdata[19:0];
      operand_re <= 22'($signed(post_mean_rdata[19:0]));
      operand_im <= 22'($signed(post_mean_rdata[39:20]));
      ld_offset  <= 21'(held_ih) + 21'(held_lp);
      offset_re  <= 21'($signed(late_ti_re[row(late_read)])) + 21'(held_gp_re);
      offset_im  <= 21'($signed(late_ti_im[row(late_read)])) + 21'(held_gp_im);
    end else if (step[2]) begin
      operand_re <= operand_re - 22'(offset_re);
      operand_im <= operand_im - 22'(offset_im);
    end
  end

  // Multiplier A takes Ld in step 2 and Gd_re in step 3, multiplier B Gd_im
  // in step 3. Each adds 128 lp or 128 gp with the rounding constant, since
  // rnd(x, 7) + y = (x + 64 + 128 y) >> 7.
  logic signed [21:0] difference_a;
  logic signed [30:0] bias_a;
  logic signed [30:0] bias_b;
  logic signed [30:0] sum_a;
  logic signed [30:0] sum_b;
  logic signed [22:0] shifted_a;
  logic signed [22:0] shifted_b;

  assign difference_a = step[2] ? $signed({2'b00, k2}) - $signed({1'b0, ld_offset}) : operand_re;
  assign bias_a       = (step[2] ? $signed(31'(held_lp)) : 31'(held_gp_re)) * 31'sd128 + 31'sd64;
  assign bias_b       = 31'(held_gp_im) * 31'sd128 + 31'sd64;
  assign sum_a        = $signed({1'b0, held_beta}) * difference_a + bias_a;
  assign sum_b        = $signed({1'b0, held_beta}) * operand_im + bias_b;
  assign shifted_a    = 23'(sum_a >>> 7);
  assign shifted_b    = 23'(sum_b >>> 7);

  // Ld
  logic        guard;
  logic        held_guard;
  logic [20:0] ld;
  logic [20:0] held_ld;

  assign guard = k2 <= held_ih;
  assign ld    = guard ? {4'd0, held_lp} : 21'(shifted_a);

  always_ff @(posedge gated_clk) begin
    if (step[2]) begin
      held_ld    <= ld;
      held_guard <= guard;
    end
  end

  // Cap shift, the least s with (Ld >> s) <= cap. Ld >> (length(Ld) -
  // length(cap)) has as many bits as cap and one more shift always fits.
  function automatic logic [4:0] bit_length(logic [20:0] value);
    logic [4:0] length;
    length = 5'd0;
    for (int bit_index = 0; bit_index < 21; bit_index++) begin
      if (value[bit_index]) begin
        length = 5'(bit_index + 1);
      end
    end
    return length;
  endfunction

  logic [4:0]  ld_length;
  logic [4:0]  cap_length;
  logic [4:0]  first_shift;
  logic [4:0]  shift;
  logic [4:0]  held_shift;

  assign ld_length   = bit_length(held_ld);
  assign cap_length  = bit_length({5'd0, held_cap});
  assign first_shift = ld_length > cap_length ? ld_length - cap_length : 5'd0;
  assign shift       = (held_ld >> first_shift) <= {5'd0, held_cap} ? first_shift : first_shift + 5'd1;

  // Gd
  logic signed [22:0] gd_re;
  logic signed [22:0] gd_im;
  logic signed [22:0] held_gd_re;
  logic signed [22:0] held_gd_im;
  logic               write_flag;

  assign gd_re = held_guard ? 23'(held_gp_re) : 23'(shifted_a);
  assign gd_im = held_guard ? 23'(held_gp_im) : 23'(shifted_b);

  always_ff @(posedge gated_clk) begin
    if (step[3]) begin
      held_shift <= shift;
      held_gd_re <= gd_re;
      held_gd_im <= gd_im;
      write_flag <= late_flag[row(late_read)];
    end
  end

  // ---------------------------------------------------------------------------
  // Write
  // ---------------------------------------------------------------------------

  // The shifts run in the write cycle, from registers into the store's
  // inputs, so that the read registers add no cycle to the path.
  logic [17:0] mean_re;
  logic [17:0] mean_im;
  logic [17:0] precision;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      prior_we <= 1'b0;
    end else begin
      prior_we <= step[3];
    end
  end

  assign mean_re   = saturate_18(held_gd_re >>> held_shift);
  assign mean_im   = saturate_18(held_gd_im >>> held_shift);
  assign precision = 18'(held_ld >> held_shift);

  assign prior_waddr      = held_address;
  assign prior_mean_wdata = {28'd0, mean_im, mean_re};
  assign prior_prec_wdata = {45'd0, write_flag, precision};
  assign prior_done_valid = prior_we;
  assign prior_done_slot  = prior_waddr[5:3];
  assign prior_done_half  = prior_waddr[6];

  assign active = md_valid || step != '0 || prior_we || cd_valid;

  // ---------------------------------------------------------------------------
  // Latency from the array to the prior write
  // ---------------------------------------------------------------------------

  // The cavity stamps each layer when it leaves the array, on a count that
  // runs on the ungated clock as this one does, and marks a layer that waits
  // in the cavity; the moment unit marks its own waits.
  logic [7:0] cycle_count;
  logic [7:0] write_stamp;
  logic       write_stalled;
  logic [7:0] latency;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= 8'd0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (md_valid) begin
      write_stalled <= md_stalled;
    end
    if (step[1]) begin
      write_stamp   <= dc_stamp;
      write_stalled <= write_stalled || dc_stalled;
    end
  end

  assign latency = cycle_count - write_stamp;

  always_ff @(posedge clk) begin
    if (!reset && prior_we && !write_stalled) begin
      latency_limit : assert (latency <= 8'(LATENCY_LIMIT));
    end
  end

endmodule
