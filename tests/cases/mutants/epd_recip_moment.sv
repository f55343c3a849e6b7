// ---------------------------------------------------------------------------
// epd_recip_moment.sv  Reciprocal and moment unit, wired as in benxi_epd
// ---------------------------------------------------------------------------

// The moment unit is the only reader of the reciprocal's moment response,
// so the pair is the smallest proof unit for a change of that response.
module epd_recip_moment (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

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
  output logic [3:0]  c_rsp_tag,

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

  output logic        post_we,
  output logic [5:0]  post_waddr,
  output logic [63:0] post_mean_wdata,
  output logic [63:0] post_var_wdata,
  output logic        md_valid,
  output logic [2:0]  md_tag,
  output logic        md_stalled
);

  logic        m_req_valid;
  logic        m_req_ready;
  logic [31:0] m_req_x;
  logic [3:0]  m_req_tag;
  logic        m_rsp_valid;
  logic [15:0] m_rsp_r;
  logic [4:0]  m_rsp_n;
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
    .c_req_valid (c_req_valid),
    .c_req_ready (c_req_ready),
    .c_req_x     (c_req_x),
    .c_req_tag   (c_req_tag),
    .c_rsp_valid (c_rsp_valid),
    .c_rsp_r     (c_rsp_r),
    .c_rsp_n     (c_rsp_n),
    .c_rsp_flag  (),
    .c_rsp_tag   (c_rsp_tag),
    .m_req_valid (m_req_valid),
    .m_req_ready (m_req_ready),
    .m_req_x     (m_req_x),
    .m_req_tag   (m_req_tag),
    .m_rsp_valid (m_rsp_valid),
    .m_rsp_r     (m_rsp_r),
    .m_rsp_n     (m_rsp_n),
    .m_rsp_flag  (),
    .m_rsp_tag   (m_rsp_tag)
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

endmodule
