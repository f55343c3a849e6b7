// ---------------------------------------------------------------------------
// epd_recip.sv  Pipelined reciprocal with normalized mantissa
// ---------------------------------------------------------------------------

module epd_recip (
  input  logic        clk,
  input  logic        reset,

  input  logic        a_req_valid,
  output logic        a_req_ready,
  input  logic [31:0] a_req_x,
  input  logic [3:0]  a_req_tag,
  output logic        a_rsp_valid,
  output logic [15:0] a_rsp_r,
  output logic [4:0]  a_rsp_n,
  output logic        a_rsp_flag,
  output logic [3:0]  a_rsp_tag,

  input  logic        c_req_valid,
  output logic        c_req_ready,
  input  logic [31:0] c_req_x,
  input  logic [3:0]  c_req_tag,
  output logic        c_rsp_valid,
  output logic [15:0] c_rsp_r,
  output logic [4:0]  c_rsp_n,
  output logic        c_rsp_flag,
  output logic [3:0]  c_rsp_tag,

  input  logic        m_req_valid,
  output logic        m_req_ready,
  input  logic [31:0] m_req_x,
  input  logic [3:0]  m_req_tag,
  output logic        m_rsp_valid,
  output logic [15:0] m_rsp_r,
  output logic [4:0]  m_rsp_n,
  output logic        m_rsp_flag,
  output logic [3:0]  m_rsp_tag
);

  localparam logic [1:0] CLIENT_ARRAY  = 2'd0;
  localparam logic [1:0] CLIENT_CAVITY = 2'd1;
  localparam logic [1:0] CLIENT_MOMENT = 2'd2;

  // ---------------------------------------------------------------------------
  // Seed table
  // ---------------------------------------------------------------------------

  typedef logic [8:0]  seed_table_t   [64];
  typedef logic [17:0] square_table_t [64];

  function automatic seed_table_t seed_values();
    seed_table_t table_out;
    for (int index = 0; index < 64; index++) begin
      int divisor;
      divisor = 32768 + 512 * index + 256;
      table_out[index] = 9'((2 * (1 << 24) + divisor) / (2 * divisor));
    end
    return table_out;
  endfunction

  function automatic square_table_t seed_squares();
    seed_table_t   seeds;
    square_table_t table_out;
    seeds = seed_values();
    for (int index = 0; index < 64; index++) begin
      table_out[index] = 18'(int'(seeds[index]) * int'(seeds[index]));
    end
    return table_out;
  endfunction

  localparam seed_table_t   SEED        = seed_values();
  localparam square_table_t SEED_SQUARE = seed_squares();

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  logic moment_older;
  logic cavity_waiting;
  logic moment_waiting;

  assign a_req_ready = 1'b1;
  assign c_req_ready = !a_req_valid && !(m_req_valid && moment_older);
  assign m_req_ready = !a_req_valid && !(c_req_valid && !moment_older);

  assign cavity_waiting = c_req_valid && !c_req_ready;
  assign moment_waiting = m_req_valid && !m_req_ready;

  // The moment request is older only if it waited while no cavity request did.
  always_ff @(posedge clk) begin
    if (reset) begin
      moment_older <= 1'b0;
    end else begin
      moment_older <= moment_waiting && (!cavity_waiting || moment_older);
    end
  end

  // ---------------------------------------------------------------------------
  // Operand register
  // ---------------------------------------------------------------------------

  logic        operand_valid;
  logic [31:0] operand_x;
  logic [3:0]  operand_tag;
  logic [1:0]  operand_client;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= a_req_valid || c_req_valid || m_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_req_valid) begin
      operand_x      <= a_req_x;
      operand_tag    <= a_req_tag;
      operand_client <= CLIENT_ARRAY;
    end else if (c_req_valid && c_req_ready) begin
      operand_x      <= c_req_x;
      operand_tag    <= c_req_tag;
      operand_client <= CLIENT_CAVITY;
    end else begin
      operand_x      <= m_req_x;
      operand_tag    <= m_req_tag;
      operand_client <= CLIENT_MOMENT;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: saturation and normalization
  // ---------------------------------------------------------------------------

  logic        operand_small;
  logic [31:0] clamped;
  logic [31:0] shifted_16;
  logic [31:0] shifted_8;
  logic [31:0] shifted_4;
  logic [31:0] shifted_2;
  logic [31:0] shifted_1;
  logic [4:0]  leading_zeros;

  assign operand_small = operand_x < 32'd16;
  assign clamped       = operand_small ? 32'd16 : operand_x;

  assign leading_zeros[4] = clamped[31:16] == 16'd0;
  assign shifted_16       = leading_zeros[4] ? {clamped[15:0], 16'd0} : clamped;
  assign leading_zeros[3] = shifted_16[31:24] == 8'd0;
  assign shifted_8        = leading_zeros[3] ? {shifted_16[23:0], 8'd0} : shifted_16;
  assign leading_zeros[2] = shifted_8[31:28] == 4'd0;
  assign shifted_4        = leading_zeros[2] ? {shifted_8[27:0], 4'd0} : shifted_8;
  assign leading_zeros[1] = shifted_4[31:30] == 2'd0;
  assign shifted_2        = leading_zeros[1] ? {shifted_4[29:0], 2'd0} : shifted_4;
  assign leading_zeros[0] = !shifted_2[31];
  assign shifted_1        = leading_zeros[0] ? {shifted_2[30:0], 1'b0} : shifted_2;

  logic        norm_valid;
  logic [15:0] norm_mantissa;
  logic [4:0]  norm_shift;
  logic        norm_flag;
  logic [3:0]  norm_tag;
  logic [1:0]  norm_client;

  always_ff @(posedge clk) begin
    if (reset) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= operand_valid;
    end
  end

  // n = 31 - leading zeros
  always_ff @(posedge clk) begin
    norm_mantissa <= shifted_1[31:16];
    norm_shift    <= ~leading_zeros;
    norm_flag     <= operand_small;
    norm_tag      <= operand_tag;
    norm_client   <= operand_client;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: seed lookup
  // ---------------------------------------------------------------------------

  logic        seed_valid;
  logic [15:0] seed_mantissa;
  logic [8:0]  seed;
  logic [17:0] seed_square;
  logic [4:0]  seed_shift;
  logic        seed_flag;
  logic [3:0]  seed_tag;
  logic [1:0]  seed_client;

  always_ff @(posedge clk) begin
    if (reset) begin
      seed_valid <= 1'b0;
    end else begin
      seed_valid <= norm_valid;
    end
  end

  always_ff @(posedge clk) begin
    seed_mantissa <= norm_mantissa;
    seed          <= SEED[norm_mantissa[14:9]];
    seed_square   <= SEED_SQUARE[norm_mantissa[14:9]];
    seed_shift    <= norm_shift;
    seed_flag     <= norm_flag;
    seed_tag      <= norm_tag;
    seed_client   <= norm_client;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: partial products of xm y0^2
  // ---------------------------------------------------------------------------

  logic        part_valid;
  logic [24:0] part_low;
  logic [24:0] part_high;
  logic [8:0]  part_seed;
  logic [4:0]  part_shift;
  logic        part_flag;
  logic [3:0]  part_tag;
  logic [1:0]  part_client;

  always_ff @(posedge clk) begin
    if (reset) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= seed_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_low    <= seed_mantissa * seed_square[8:0];
    part_high   <= seed_mantissa * seed_square[17:9];
    part_seed   <= seed;
    part_shift  <= seed_shift;
    part_flag   <= seed_flag;
    part_tag    <= seed_tag;
    part_client <= seed_client;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: refinement
  // ---------------------------------------------------------------------------

  // r = (y0 << 7) + ((y0 e) >> 17) with e = 2^24 - xm y0, written as
  // (y0 2^25 - xm y0^2) >> 17. It stays below 2^16 for every mantissa, so the
  // clamp at 65535 never acts and is not built.
  logic [34:0] refined;

  assign refined = {part_seed, 25'd0} - {10'd0, part_low} - {1'b0, part_high, 9'd0};

  logic        result_valid;
  logic [15:0] result_r;
  logic [4:0]  result_shift;
  logic        result_flag;
  logic [3:0]  result_tag;
  logic [1:0]  result_client;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_r      <= refined[32:17];
    result_shift  <= part_shift;
    result_flag   <= part_flag;
    result_tag    <= part_tag;
    result_client <= part_client;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: return registers
  // ---------------------------------------------------------------------------

  // One copy per client, so that no client's load sits on another's path. The
  // data changes every cycle and counts only with its valid.

  logic to_array;
  logic to_cavity;
  logic to_moment;

  assign to_array  = result_valid && result_client == CLIENT_ARRAY;
  assign to_cavity = result_valid && result_client == CLIENT_CAVITY;
  assign to_moment = result_valid && result_client == CLIENT_MOMENT;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_rsp_valid <= 1'b0;
      c_rsp_valid <= 1'b0;
      m_rsp_valid <= 1'b0;
    end else begin
      a_rsp_valid <= to_array;
      c_rsp_valid <= to_cavity;
      m_rsp_valid <= to_moment;
    end
  end

  always_ff @(posedge clk) begin
    a_rsp_r    <= result_r;
    a_rsp_n    <= result_shift;
    a_rsp_flag <= result_flag;
    a_rsp_tag  <= result_tag;
  end

  always_ff @(posedge clk) begin
    c_rsp_r    <= result_r;
    c_rsp_n    <= result_shift;
    c_rsp_flag <= result_flag;
    c_rsp_tag  <= result_tag;
  end

  always_ff @(posedge clk) begin
    m_rsp_r    <= result_r;
    m_rsp_n    <= result_shift;
    m_rsp_flag <= result_flag;
    m_rsp_tag  <= result_tag;
  end

endmodule
