// ---------------------------------------------------------------------------
// epd_llr.sv  Max-log LLRs, reorder store and LLR stream
// ---------------------------------------------------------------------------

module epd_llr
  import epd_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        reserve_valid,
  output logic        reserve_ready,
  output logic        reserve_spare,
  input  logic [2:0]  reserve_slot,
  input  logic [15:0] reserve_tag,
  input  logic [15:0] reserve_modulation,
  output logic        slot_done_valid,
  output logic [2:0]  slot_done_slot,

  input  logic        cl_valid,
  output logic        cl_ready,
  input  logic [2:0]  cl_slot,
  input  logic [2:0]  cl_layer,
  output logic        cav_re,
  output logic [5:0]  cav_raddr,
  input  logic [63:0] cav_mean_rdata,
  input  logic [63:0] cav_var_rdata,

  output logic        llrs_ce,
  output logic        llrs_we,
  output logic [7:0]  llrs_addr,
  output logic [63:0] llrs_wdata,
  input  logic [63:0] llrs_rdata,

  output logic        llr_tvalid,
  input  logic        llr_tready,
  output logic [63:0] llr_tdata,
  output logic        llr_tlast,
  output logic [15:0] llr_tuser
);

  // ---------------------------------------------------------------------------
  // Constellation tables
  // ---------------------------------------------------------------------------

  // Index of the nearest level of one dimension. A tie between two levels
  // takes the lower one, which has the same distance.
  function automatic logic [2:0] nearest_level(input logic [1:0] modulation, input logic signed [17:0] t);
    logic [2:0] index;
    case (modulation)
      MOD_QPSK: begin
        index = {2'b00, t > 0};
      end
      MOD_QAM16: begin
        index[2] = 1'b0;
        index[1] = t > 0;
        index[0] = index[1] ? (t > 5181) : (t > -5182);
      end
      default: begin
        index[2] = t > 0;
        index[1] = index[2] ? (t > 5056) : (t > -5056);
        case (index[2:1])
          2'b00:   index[0] = t > -7584;
          2'b01:   index[0] = t > -2528;
          2'b10:   index[0] = t > 2528;
          default: index[0] = t > 7584;
        endcase
      end
    endcase
    return index;
  endfunction

  // Nearest level whose bit p differs from that of the nearest level r. For
  // a bit position that the modulation lacks it returns r itself, so that
  // position's distance difference and LLR are 0.
  function automatic logic [2:0] other_level(input logic [1:0] modulation, input logic [1:0] p,
                                             input logic [2:0] r);
    logic [2:0] index;
    index = r;
    case (modulation)
      MOD_QPSK: begin
        if (p == 2'd0) index = {2'b00, ~r[0]};
      end
      MOD_QAM16: begin
        case ({p, r[1:0]})
          4'b00_00: index = 3'd2;
          4'b00_01: index = 3'd2;
          4'b00_10: index = 3'd1;
          4'b00_11: index = 3'd1;
          4'b01_00: index = 3'd1;
          4'b01_01: index = 3'd0;
          4'b01_10: index = 3'd3;
          4'b01_11: index = 3'd2;
          default:  index = r;
        endcase
      end
      default: begin
        case ({p, r})
          5'b00_000: index = 3'd4;
          5'b00_001: index = 3'd4;
          5'b00_010: index = 3'd4;
          5'b00_011: index = 3'd4;
          5'b00_100: index = 3'd3;
          5'b00_101: index = 3'd3;
          5'b00_110: index = 3'd3;
          5'b00_111: index = 3'd3;
          5'b01_000: index = 3'd2;
          5'b01_001: index = 3'd2;
          5'b01_010: index = 3'd1;
          5'b01_011: index = 3'd1;
          5'b01_100: index = 3'd6;
          5'b01_101: index = 3'd6;
          5'b01_110: index = 3'd5;
          5'b01_111: index = 3'd5;
          5'b10_000: index = 3'd1;
          5'b10_001: index = 3'd0;
          5'b10_010: index = 3'd3;
          5'b10_011: index = 3'd2;
          5'b10_100: index = 3'd5;
          5'b10_101: index = 3'd4;
          5'b10_110: index = 3'd7;
          5'b10_111: index = 3'd6;
          default:   index = r;
        endcase
      end
    endcase
    return index;
  endfunction

  // Bit p of level r (b_0, b_2, b_4 of the real dimension)
  function automatic logic level_bit(input logic [1:0] modulation, input logic [1:0] p, input logic [2:0] r);
    logic value;
    value = 1'b0;
    case (modulation)
      MOD_QPSK: begin
        if (p == 2'd0) value = (r[0] == 1'b0);
      end
      MOD_QAM16: begin
        case (p)
          2'd0:    value = (r[1] == 1'b0);
          2'd1:    value = (r[1] == r[0]);
          default: value = 1'b0;
        endcase
      end
      default: begin
        case (p)
          2'd0:    value = (r[2] == 1'b0);
          2'd1:    value = (r[2] == r[1]);
          default: value = (r[1] == r[0]);
        endcase
      end
    endcase
    return value;
  endfunction

  // Level codes in Q4.13
  function automatic logic signed [14:0] level_value(input logic [1:0] modulation, input logic [2:0] index);
    logic signed [14:0] value;
    case (modulation)
      MOD_QPSK: begin
        value = index[0] ? 15'sd5793 : -15'sd5793;
      end
      MOD_QAM16: begin
        case (index[1:0])
          2'd0:    value = -15'sd7772;
          2'd1:    value = -15'sd2591;
          2'd2:    value =  15'sd2591;
          default: value =  15'sd7772;
        endcase
      end
      default: begin
        case (index)
          3'd0:    value = -15'sd8848;
          3'd1:    value = -15'sd6320;
          3'd2:    value = -15'sd3792;
          3'd3:    value = -15'sd1264;
          3'd4:    value =  15'sd1264;
          3'd5:    value =  15'sd3792;
          3'd6:    value =  15'sd6320;
          default: value =  15'sd8848;
        endcase
      end
    endcase
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Reservations and slot map
  // ---------------------------------------------------------------------------

  logic [15:0] entry_tag [LLR_ENTRIES];
  logic [31:0] entry_complete;
  logic [4:0]  slot_entry [SLOTS];
  logic [15:0] slot_modulation [SLOTS];
  logic [2:0]  slot_written [SLOTS];
  logic [4:0]  reserve_pointer;
  logic [4:0]  stream_entry;
  logic [2:0]  stream_word;
  logic [5:0]  reserved_count;
  logic        stream_release;

  assign reserve_ready = ~reserved_count[5] & ~reset;
  assign reserve_spare = (reserved_count < 6'd31) & ~reset;

  // Entry tags, one gate each
  logic [LLR_ENTRIES-1:0] entry_clk;

  for (genvar entry = 0; entry < LLR_ENTRIES; entry++) begin : g_entry
    epd_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (reserve_valid & (reserve_pointer == 5'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [15:0] tag;

    always_ff @(posedge entry_clk[entry]) begin
      tag <= reserve_tag;
    end

    assign entry_tag[entry] = tag;
  end

  // Slot entry and modulation, one gate each slot
  logic [SLOTS-1:0] slot_clk;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    epd_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (reserve_valid & (reserve_slot == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    logic [4:0]  pointer;
    logic [15:0] modulation;

    always_ff @(posedge slot_clk[slot]) begin
      pointer    <= reserve_pointer;
      modulation <= reserve_modulation;
    end

    assign slot_entry[slot]      = pointer;
    assign slot_modulation[slot] = modulation;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_pointer <= '0;
      reserved_count  <= '0;
    end else begin
      if (reserve_valid) begin
        reserve_pointer <= reserve_pointer + 5'd1;
      end
      if (reserve_valid & ~stream_release) begin
        reserved_count <= reserved_count + 6'd1;
      end else if (~reserve_valid & stream_release) begin
        reserved_count <= reserved_count - 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Layer queue
  // ---------------------------------------------------------------------------

  logic [5:0] queue_layer [4];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic       queue_push;
  logic       layer_start;
  logic [1:0] start_gap;
  logic [2:0] head_slot;
  logic [2:0] head_layer;

  assign cl_ready   = ~queue_count[2] & ~reset;
  assign queue_push = cl_valid & cl_ready;
  assign head_slot  = queue_layer[queue_read][5:3];
  assign head_layer = queue_layer[queue_read][2:0];

  // One layer starts every four cycles at most, the length of its issue.
  assign layer_start = (queue_count != 3'd0) & (start_gap == 2'd0) & ~reset;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_layer[queue_write] <= {cl_slot, cl_layer};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      start_gap   <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (layer_start) begin
        queue_read <= queue_read + 2'd1;
      end
      if (queue_push & ~layer_start) begin
        queue_count <= queue_count + 3'd1;
      end else if (~queue_push & layer_start) begin
        queue_count <= queue_count - 3'd1;
      end
      if (layer_start) begin
        start_gap <= 2'd3;
      end else if (start_gap != 2'd0) begin
        start_gap <= start_gap - 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Cavity store read and capture
  // ---------------------------------------------------------------------------

  logic                read_pending;
  logic [2:0]          read_slot;
  logic [2:0]          read_layer;
  logic [1:0]          read_modulation;
  logic [15:0]         head_modulation;
  logic signed [17:0]  cavity_t_re;
  logic signed [17:0]  cavity_t_im;

  assign cav_re          = layer_start;
  assign cav_raddr       = {head_slot, head_layer};
  assign head_modulation = slot_modulation[head_slot];
  assign cavity_t_re     = cav_mean_rdata[17:0];
  assign cavity_t_im     = cav_mean_rdata[35:18];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= layer_start;
    end
  end

  // Read context
  logic read_clk;

  epd_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (layer_start),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_slot       <= head_slot;
    read_layer      <= head_layer;
    read_modulation <= head_modulation[2*head_layer +: 2];
  end

  // Capture stage, held for the four issue cycles of the layer
  logic signed [17:0] capture_t_re;
  logic signed [17:0] capture_t_im;
  logic [2:0]         capture_near_re;
  logic [2:0]         capture_near_im;
  logic [23:0]        capture_g;
  logic               capture_flag;
  logic [2:0]         capture_slot;
  logic [2:0]         capture_layer;
  logic [1:0]         capture_modulation;
  logic               capture_clk;

  epd_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_t_re       <= cavity_t_re;
    capture_t_im       <= cavity_t_im;
    capture_near_re    <= nearest_level(read_modulation, cavity_t_re);
    capture_near_im    <= nearest_level(read_modulation, cavity_t_im);
    capture_g          <= cav_var_rdata[23:0];
    capture_flag       <= cav_var_rdata[44];
    capture_slot       <= read_slot;
    capture_layer      <= read_layer;
    capture_modulation <= read_modulation;
  end

  // ---------------------------------------------------------------------------
  // Level issue
  // ---------------------------------------------------------------------------

  // Step 0 measures the nearest level, steps 1 to 3 the nearest level with
  // the other value of bit 0, 1 or 2.
  logic        issue_active;
  logic [1:0]  issue_step;
  logic [2:0]  issue_index_re;
  logic [2:0]  issue_index_im;
  logic [18:0] issue_delta_re;
  logic [18:0] issue_delta_im;

  always_comb begin
    if (issue_step == 2'd0) begin
      issue_index_re = capture_near_re;
      issue_index_im = capture_near_im;
    end else begin
      issue_index_re = other_level(capture_modulation, issue_step - 2'd1, capture_near_re);
      issue_index_im = other_level(capture_modulation, issue_step - 2'd1, capture_near_im);
    end
    issue_delta_re = 19'(capture_t_re) - 19'(level_value(capture_modulation, issue_index_re));
    issue_delta_im = 19'(capture_t_im) - 19'(level_value(capture_modulation, issue_index_im));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_active <= 1'b0;
      issue_step   <= '0;
    end else begin
      if (read_pending) begin
        issue_active <= 1'b1;
      end else if (issue_step == 2'd3) begin
        issue_active <= 1'b0;
      end
      if (read_pending) begin
        issue_step <= '0;
      end else if (issue_active) begin
        issue_step <= issue_step + 2'd1;
      end
    end
  end

  // Distance magnitude, |t - level| < 2^18
  logic        magnitude_valid;
  logic [1:0]  magnitude_step;
  logic [17:0] magnitude_re;
  logic [17:0] magnitude_im;
  logic        magnitude_sign_re;
  logic        magnitude_sign_im;

  always_ff @(posedge clk) begin
    if (reset) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= issue_active;
    end
    magnitude_step    <= issue_step;
    magnitude_re      <= issue_delta_re[18] ? 18'(-issue_delta_re) : issue_delta_re[17:0];
    magnitude_im      <= issue_delta_im[18] ? 18'(-issue_delta_im) : issue_delta_im[17:0];
    magnitude_sign_re <= level_bit(capture_modulation, issue_step - 2'd1, capture_near_re);
    magnitude_sign_im <= level_bit(capture_modulation, issue_step - 2'd1, capture_near_im);
  end

  // ---------------------------------------------------------------------------
  // Squared distances
  // ---------------------------------------------------------------------------

  // The square is formed from 9-bit halves of the magnitude, hh 2^18 +
  // 2 hl 2^9 + ll, and summed in the next stage.
  logic        square_valid;
  logic [1:0]  square_step;
  logic        square_sign_re;
  logic        square_sign_im;
  logic [17:0] square_high_re;
  logic [17:0] square_high_im;
  logic [17:0] square_cross_re;
  logic [17:0] square_cross_im;
  logic [17:0] square_low_re;
  logic [17:0] square_low_im;

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= magnitude_valid;
    end
    square_step     <= magnitude_step;
    square_sign_re  <= magnitude_sign_re;
    square_sign_im  <= magnitude_sign_im;
    square_high_re  <= magnitude_re[17:9] * magnitude_re[17:9];
    square_high_im  <= magnitude_im[17:9] * magnitude_im[17:9];
    square_cross_re <= magnitude_re[17:9] * magnitude_re[8:0];
    square_cross_im <= magnitude_im[17:9] * magnitude_im[8:0];
    square_low_re   <= magnitude_re[8:0] * magnitude_re[8:0];
    square_low_im   <= magnitude_im[8:0] * magnitude_im[8:0];
  end

  // rnd(square, 13). A magnitude of at most 139,920 keeps the distance below
  // 2^22, so its saturation at 22 bits never acts.
  logic [35:0] square_sum_re;
  logic [35:0] square_sum_im;

  assign square_sum_re = {square_high_re, 18'd0} + {8'd0, square_cross_re, 10'd0} + {18'd0, square_low_re} + 36'd4096;
  assign square_sum_im = {square_high_im, 18'd0} + {8'd0, square_cross_im, 10'd0} + {18'd0, square_low_im} + 36'd4096;

  logic        distance_valid;
  logic [1:0]  distance_step;
  logic        distance_sign_re;
  logic        distance_sign_im;
  logic [21:0] distance_re;
  logic [21:0] distance_im;

  always_ff @(posedge clk) begin
    if (reset) begin
      distance_valid <= 1'b0;
    end else begin
      distance_valid <= square_valid;
    end
    distance_step    <= square_step;
    distance_sign_re <= square_sign_re;
    distance_sign_im <= square_sign_im;
    distance_re      <= square_sum_re[34:13];
    distance_im      <= square_sum_im[34:13];
  end

  // ---------------------------------------------------------------------------
  // Distance differences
  // ---------------------------------------------------------------------------

  // Layer context after issue, loaded as the layer's last step leaves issue
  logic [23:0] back_g;
  logic        back_flag;
  logic [2:0]  back_slot;
  logic [2:0]  back_layer;
  logic [1:0]  back_modulation;
  logic        back_clk;

  epd_clock_gate u_gate_back (
    .clk         (clk),
    .enable      (issue_active & (issue_step == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_g          <= capture_g;
    back_flag       <= capture_flag;
    back_slot       <= capture_slot;
    back_layer      <= capture_layer;
    back_modulation <= capture_modulation;
  end

  // The nearest level has the smallest distance, so every difference is at
  // least 0 and the LLR sign is the nearest level's bit.
  logic [21:0] nearest_re;
  logic [21:0] nearest_im;
  logic [21:0] gap_re;
  logic [21:0] gap_im;
  logic        nearest_clk;

  assign gap_re = distance_re - nearest_re;
  assign gap_im = distance_im - nearest_im;

  epd_clock_gate u_gate_nearest (
    .clk         (clk),
    .enable      (distance_valid & (distance_step == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (nearest_clk)
  );

  always_ff @(posedge nearest_clk) begin
    nearest_re <= distance_re;
    nearest_im <= distance_im;
  end

  // A difference of 2^18 or more saturates the LLR unless g is below 2^9, and
  // then the operands swap, so that one 18 x 24 product serves every case.
  logic        difference_valid;
  logic [1:0]  difference_position;
  logic        difference_sign_re;
  logic        difference_sign_im;
  logic        difference_over_re;
  logic        difference_over_im;
  logic [17:0] difference_a_re;
  logic [17:0] difference_a_im;
  logic [23:0] difference_b_re;
  logic [23:0] difference_b_im;
  logic        wide_re;
  logic        wide_im;
  logic        small_g;

  assign wide_re = gap_re[21:18] != 4'd0;
  assign wide_im = gap_im[21:18] != 4'd0;
  assign small_g = back_g[23:9] == 15'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= distance_valid & (distance_step != 2'd0);
    end
    difference_position <= distance_step - 2'd1;
    difference_sign_re  <= distance_sign_re;
    difference_sign_im  <= distance_sign_im;
    difference_over_re  <= wide_re & ~small_g;
    difference_over_im  <= wide_im & ~small_g;
    difference_a_re     <= wide_re ? {9'd0, back_g[8:0]} : gap_re[17:0];
    difference_a_im     <= wide_im ? {9'd0, back_g[8:0]} : gap_im[17:0];
    difference_b_re     <= wide_re ? {2'd0, gap_re} : back_g;
    difference_b_im     <= wide_im ? {2'd0, gap_im} : back_g;
  end

  // ---------------------------------------------------------------------------
  // Products with g
  // ---------------------------------------------------------------------------

  logic        product_valid;
  logic [1:0]  product_position;
  logic        product_sign_re;
  logic        product_sign_im;
  logic        product_over_re;
  logic        product_over_im;
  logic [29:0] product_low_re;
  logic [29:0] product_low_im;
  logic [29:0] product_high_re;
  logic [29:0] product_high_im;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= difference_valid;
    end
    product_position <= difference_position;
    product_sign_re  <= difference_sign_re;
    product_sign_im  <= difference_sign_im;
    product_over_re  <= difference_over_re;
    product_over_im  <= difference_over_im;
    product_low_re   <= difference_a_re * difference_b_re[11:0];
    product_low_im   <= difference_a_im * difference_b_im[11:0];
    product_high_re  <= difference_a_re * difference_b_re[23:12];
    product_high_im  <= difference_a_im * difference_b_im[23:12];
  end

  // rnd(-x, 19) of a magnitude x is -((x + 2^18 - 1) >> 19)
  logic [42:0] product_sum_re;
  logic [42:0] product_sum_im;
  logic [23:0] product_round_re;
  logic [23:0] product_round_im;
  logic        product_clip_re;
  logic        product_clip_im;
  logic [6:0]  product_clamp_re;
  logic [6:0]  product_clamp_im;
  logic [7:0]  product_llr_re;
  logic [7:0]  product_llr_im;

  always_comb begin
    product_sum_re   = {13'd0, product_low_re} + {1'b0, product_high_re, 12'd0} + 43'h3ffff + {42'd0, ~product_sign_re};
    product_sum_im   = {13'd0, product_low_im} + {1'b0, product_high_im, 12'd0} + 43'h3ffff + {42'd0, ~product_sign_im};
    product_round_re = product_sum_re[42:19];
    product_round_im = product_sum_im[42:19];
    product_clip_re  = product_over_re | (product_round_re[23:7] != 17'd0);
    product_clip_im  = product_over_im | (product_round_im[23:7] != 17'd0);
    product_clamp_re = product_clip_re ? 7'd127 : product_round_re[6:0];
    product_clamp_im = product_clip_im ? 7'd127 : product_round_im[6:0];
    product_llr_re   = product_sign_re ? -{1'b0, product_clamp_re} : {1'b0, product_clamp_re};
    product_llr_im   = product_sign_im ? -{1'b0, product_clamp_im} : {1'b0, product_clamp_im};
  end

  // ---------------------------------------------------------------------------
  // Beat assembly and store write
  // ---------------------------------------------------------------------------

  logic [15:0] beat_pair [3];
  logic       beat_clip;
  logic       beat_flag;
  logic [2:0] beat_slot;
  logic [2:0] beat_layer;
  logic [1:0] beat_modulation;
  logic       write_pending;
  logic [4:0] write_entry;
  logic       write_last;

  // Beat pairs, one gate each position
  logic [2:0] pair_write;
  logic [2:0] pair_clk;

  assign pair_write[0] = product_valid & (product_position == 2'd0);
  assign pair_write[1] = product_valid & (product_position == 2'd1);
  assign pair_write[2] = product_valid & product_position[1];

  for (genvar position = 0; position < 3; position++) begin : g_pair
    epd_clock_gate u_gate_pair (
      .clk         (clk),
      .enable      (pair_write[position]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[position])
    );

    logic [15:0] pair;

    always_ff @(posedge pair_clk[position]) begin
      pair <= {product_llr_im, product_llr_re};
    end

    assign beat_pair[position] = pair;
  end

  // Beat context
  logic beat_clk;

  epd_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (difference_valid & (difference_position == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_flag       <= back_flag;
    beat_slot       <= back_slot;
    beat_layer      <= back_layer;
    beat_modulation <= back_modulation;
  end

  // Clip marker, the clamp selects ORed over the layer's three product
  // cycles. Position 0 starts a layer, and write_pending stores the marker.
  always_ff @(posedge clk) begin
    beat_clip <= product_clip_re | product_clip_im | (beat_clip & (product_position != 2'd0));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= product_valid & (product_position == 2'd2);
    end
  end

  assign write_entry = slot_entry[beat_slot];
  assign write_last  = write_pending & (slot_written[beat_slot] == 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_written[slot] <= '0;
      end
      slot_done_valid <= 1'b0;
    end else begin
      if (write_pending) begin
        slot_written[beat_slot] <= slot_written[beat_slot] + 3'd1;
      end
      slot_done_valid <= write_last;
    end
    slot_done_slot <= beat_slot;
  end

  // ---------------------------------------------------------------------------
  // Stream read
  // ---------------------------------------------------------------------------

  // A read is issued only while the skid buffer has room for every word in
  // flight, because the store returns a word one cycle after its read and
  // llr_tready is seen only by the skid buffer.
  logic        read_issue;
  logic        read_returning;
  logic        read_returning_last;
  logic [15:0] read_returning_tag;
  logic        out_valid;
  logic        skid_valid;

  assign read_issue     = entry_complete[stream_entry] & ~write_pending & ~skid_valid
                        & ~(out_valid & read_returning) & ~reset;
  assign stream_release = read_issue & (stream_word == 3'd7);

  assign llrs_ce    = write_pending | read_issue;
  assign llrs_we    = write_pending;
  assign llrs_addr  = write_pending ? {write_entry, beat_layer} : {stream_entry, stream_word};
  assign llrs_wdata = {9'd0, beat_clip, beat_flag, beat_modulation, beat_layer, beat_pair[2], beat_pair[1], beat_pair[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_complete <= '0;
      stream_entry   <= '0;
      stream_word    <= '0;
      read_returning <= 1'b0;
    end else begin
      for (int entry = 0; entry < LLR_ENTRIES; entry++) begin
        if (write_last & (write_entry == 5'(entry))) begin
          entry_complete[entry] <= 1'b1;
        end else if (stream_release & (stream_entry == 5'(entry))) begin
          entry_complete[entry] <= 1'b0;
        end
      end
      if (read_issue) begin
        stream_word <= stream_word + 3'd1;
      end
      if (stream_release) begin
        stream_entry <= stream_entry + 5'd1;
      end
      read_returning <= read_issue;
    end
    read_returning_last <= stream_word == 3'd7;
    read_returning_tag  <= entry_tag[stream_entry];
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic [54:0] out_data;
  logic        out_last;
  logic [15:0] out_tag;
  logic [54:0] skid_data;
  logic        skid_last;
  logic [15:0] skid_tag;
  logic        out_load;

  assign out_load = ~out_valid | llr_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid  <= skid_valid | read_returning;
        skid_valid <= 1'b0;
      end else if (read_returning) begin
        skid_valid <= 1'b1;
      end
    end
    if (read_returning) begin
      skid_data <= llrs_rdata[54:0];
      skid_last <= read_returning_last;
      skid_tag  <= read_returning_tag;
    end
    if (out_load) begin
      out_data <= skid_valid ? skid_data : llrs_rdata[54:0];
      out_last <= skid_valid ? skid_last : read_returning_last;
      out_tag  <= skid_valid ? skid_tag : read_returning_tag;
    end
  end

  assign llr_tvalid = out_valid & ~reset;
  assign llr_tdata  = {9'd0, out_data};
  assign llr_tlast  = out_last;
  assign llr_tuser  = out_tag;

endmodule
