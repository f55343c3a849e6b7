// ---------------------------------------------------------------------------
// epd_tag_wait.sv  Reciprocal, cavity, moment and damping, wired as in benxi_epd
// ---------------------------------------------------------------------------

// The wait of a layer at the cavity's tag check depends on these four units
// alone, with the array, the LLR unit and the post store at their ports.
module epd_tag_wait (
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

  input  logic        a_req_valid,
  output logic        a_req_ready,
  input  logic [31:0] a_req_x,
  input  logic [3:0]  a_req_tag,
  output logic        a_rsp_valid,
  output logic [15:0] a_rsp_r,
  output logic [4:0]  a_rsp_n,
  output logic        a_rsp_flag,
  output logic [3:0]  a_rsp_tag,

  output logic        cav_we,
  output logic [5:0]  cav_waddr,
  output logic [63:0] cav_mean_wdata,
  output logic [63:0] cav_var_wdata,

  output logic        cl_valid,
  input  logic        cl_ready,
  output logic [2:0]  cl_slot,
  output logic [2:0]  cl_layer,

  output logic        post_we,
  output logic [5:0]  post_waddr,
  output logic [63:0] post_mean_wdata,
  output logic [63:0] post_var_wdata,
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

  logic        c_req_valid;
  logic        c_req_ready;
  logic [31:0] c_req_x;
  logic [3:0]  c_req_tag;
  logic        c_rsp_valid;
  logic [15:0] c_rsp_r;
  logic [4:0]  c_rsp_n;
  logic [3:0]  c_rsp_tag;

  logic        m_req_valid;
  logic        m_req_ready;
  logic [31:0] m_req_x;
  logic [3:0]  m_req_tag;
  logic        m_rsp_valid;
  logic [15:0] m_rsp_r;
  logic [4:0]  m_rsp_n;
  logic [3:0]  m_rsp_tag;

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
  logic        md_valid;
  logic [2:0]  md_tag;
  logic        md_stalled;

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

endmodule
