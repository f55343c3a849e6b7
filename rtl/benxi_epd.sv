// ---------------------------------------------------------------------------
// benxi_epd.sv  Expectation-propagation detector slice, top level
// ---------------------------------------------------------------------------

module benxi_epd
  import epd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         gram_tvalid,
  output logic         gram_tready,
  input  logic [127:0] gram_tdata,
  input  logic         gram_tlast,
  input  logic         gram_tuser,

  output logic         llr_tvalid,
  input  logic         llr_tready,
  output logic [63:0]  llr_tdata,
  output logic         llr_tlast,
  output logic [15:0]  llr_tuser,

  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic reset_sync_n;
  logic ring_reset_sync_n;
  logic reset;
  logic ring_reset;

  epd_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_sync_n)
  );

  epd_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_sync_n)
  );

  assign reset      = ~reset_sync_n;
  assign ring_reset = ~ring_reset_sync_n;

  // Scan chains are stitched after placement.
  assign scan_out = 9'd0;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic [15:0] ring_modulation;
  logic [7:0]  ring_beta;
  logic        ring_update;
  logic        cfg_valid;
  logic [15:0] cfg_modulation;
  logic [7:0]  cfg_beta;

  epd_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_in_valid   (ring_in_valid),
    .ring_in_first   (ring_in_first),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_first  (ring_out_first),
    .ring_out_data   (ring_out_data),
    .ring_modulation (ring_modulation),
    .ring_beta       (ring_beta),
    .ring_update     (ring_update)
  );

  epd_cfg_sync u_cfg_sync (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_modulation (ring_modulation),
    .ring_beta       (ring_beta),
    .ring_update     (ring_update),
    .clk             (clk),
    .reset           (reset),
    .cfg_valid       (cfg_valid),
    .cfg_modulation  (cfg_modulation),
    .cfg_beta        (cfg_beta)
  );

  // ---------------------------------------------------------------------------
  // Ingress and scheduler
  // ---------------------------------------------------------------------------

  logic        ingress_gram_we;
  logic        ingress_gram_wparity;
  logic [7:0]  ingress_gram_waddr;
  logic [63:0] ingress_gram_wdata;
  logic        ingress_mf_we;
  logic        ingress_mf_wready;
  logic [6:0]  ingress_mf_waddr;
  logic [63:0] ingress_mf_wdata;

  logic [7:0]  slot_free;
  logic        sc_valid;
  logic [2:0]  sc_slot;
  logic [15:0] sc_tag;
  logic [31:0] sc_n0;
  logic [15:0] sc_modulation;
  logic [7:0]  sc_beta;

  logic        job_valid;
  logic        job_ready;
  logic        job_parity;
  logic [2:0]  job_slot;
  logic [1:0]  job_iter;
  logic [31:0] job_n0;
  logic [15:0] job_modulation;
  logic [7:0]  job_beta;

  logic        prior_done_valid;
  logic [2:0]  prior_done_slot;
  logic        prior_done_half;
  logic        reserve_valid;
  logic        reserve_ready;
  logic        reserve_spare;
  logic [2:0]  reserve_slot;
  logic [15:0] reserve_tag;
  logic [15:0] reserve_modulation;
  logic        slot_done_valid;
  logic [2:0]  slot_done_slot;

  epd_ingress u_ingress (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .gram_tvalid            (gram_tvalid),
    .gram_tready            (gram_tready),
    .gram_tdata             (gram_tdata),
    .gram_tlast             (gram_tlast),
    .gram_tuser             (gram_tuser),
    .cfg_valid              (cfg_valid),
    .cfg_modulation         (cfg_modulation),
    .cfg_beta               (cfg_beta),
    .gram_we                (ingress_gram_we),
    .gram_wparity           (ingress_gram_wparity),
    .gram_waddr             (ingress_gram_waddr),
    .gram_wdata             (ingress_gram_wdata),
    .mf_we                  (ingress_mf_we),
    .mf_wready              (ingress_mf_wready),
    .mf_waddr               (ingress_mf_waddr),
    .mf_wdata               (ingress_mf_wdata),
    .slot_free              (slot_free),
    .sc_valid               (sc_valid),
    .sc_slot                (sc_slot),
    .sc_tag                 (sc_tag),
    .sc_n0                  (sc_n0),
    .sc_modulation          (sc_modulation),
    .sc_beta                (sc_beta)
  );

  epd_scheduler u_scheduler (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .slot_free              (slot_free),
    .sc_valid               (sc_valid),
    .sc_slot                (sc_slot),
    .sc_tag                 (sc_tag),
    .sc_n0                  (sc_n0),
    .sc_modulation          (sc_modulation),
    .sc_beta                (sc_beta),
    .job_valid              (job_valid),
    .job_ready              (job_ready),
    .job_parity             (job_parity),
    .job_slot               (job_slot),
    .job_iter               (job_iter),
    .job_n0                 (job_n0),
    .job_modulation         (job_modulation),
    .job_beta               (job_beta),
    .prior_done_valid       (prior_done_valid),
    .prior_done_slot        (prior_done_slot),
    .prior_done_half        (prior_done_half),
    .reserve_valid          (reserve_valid),
    .reserve_ready          (reserve_ready),
    .reserve_spare          (reserve_spare),
    .reserve_slot           (reserve_slot),
    .reserve_tag            (reserve_tag),
    .reserve_modulation     (reserve_modulation),
    .slot_done_valid        (slot_done_valid),
    .slot_done_slot         (slot_done_slot)
  );

  // ---------------------------------------------------------------------------
  // Inversion array
  // ---------------------------------------------------------------------------

  logic [1:0]  gram_write;
  logic        gram_re0;
  logic [7:0]  gram_raddr0;
  logic [63:0] gram_rdata0;
  logic        gram_re1;
  logic [7:0]  gram_raddr1;
  logic [63:0] gram_rdata1;
  logic        mf_re;
  logic [6:0]  mf_raddr;
  logic [63:0] mf_rdata;
  logic        prior_re;
  logic [6:0]  prior_raddr;
  logic [63:0] prior_mean_rdata;
  logic [63:0] prior_prec_rdata;

  // The ingress writes a Gram bank ahead of the array's reads, which wait
  assign gram_write[0] = ingress_gram_we && !ingress_gram_wparity;
  assign gram_write[1] = ingress_gram_we && ingress_gram_wparity;

  logic        res_valid;
  logic        res_ready;
  logic [2:0]  res_slot;
  logic [2:0]  res_layer;
  logic [1:0]  res_iter;
  logic [17:0] res_p;
  logic [17:0] res_mu_re;
  logic [17:0] res_mu_im;
  logic [17:0] res_lp;
  logic [17:0] res_gp_re;
  logic [17:0] res_gp_im;
  logic [17:0] res_gd;
  logic [16:0] res_lp1;
  logic [15:0] res_r0;
  logic [4:0]  res_n0s;
  logic [16:0] res_r0l;
  logic [1:0]  res_modulation;
  logic [7:0]  res_beta;
  logic        res_flag;

  logic        a_req_valid;
  logic        a_req_ready;
  logic [31:0] a_req_x;
  logic [3:0]  a_req_tag;
  logic        a_rsp_valid;
  logic [15:0] a_rsp_r;
  logic [4:0]  a_rsp_n;
  logic        a_rsp_flag;
  logic [3:0]  a_rsp_tag;

  epd_inv_array u_array (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_parity       (job_parity),
    .job_slot         (job_slot),
    .job_iter         (job_iter),
    .job_n0           (job_n0),
    .job_modulation   (job_modulation),
    .job_beta         (job_beta),
    .gram_write       (gram_write),
    .gram_re0         (gram_re0),
    .gram_raddr0      (gram_raddr0),
    .gram_rdata0      (gram_rdata0),
    .gram_re1         (gram_re1),
    .gram_raddr1      (gram_raddr1),
    .gram_rdata1      (gram_rdata1),
    .mf_re            (mf_re),
    .mf_raddr         (mf_raddr),
    .mf_rdata         (mf_rdata),
    .prior_re         (prior_re),
    .prior_raddr      (prior_raddr),
    .prior_mean_rdata (prior_mean_rdata),
    .prior_prec_rdata (prior_prec_rdata),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_parity       (),
    .res_slot         (res_slot),
    .res_layer        (res_layer),
    .res_iter         (res_iter),
    .res_p            (res_p),
    .res_mu_re        (res_mu_re),
    .res_mu_im        (res_mu_im),
    .res_lp           (res_lp),
    .res_gp_re        (res_gp_re),
    .res_gp_im        (res_gp_im),
    .res_gd           (res_gd),
    .res_lp1          (res_lp1),
    .res_r0           (res_r0),
    .res_n0s          (res_n0s),
    .res_r0l          (res_r0l),
    .res_modulation   (res_modulation),
    .res_beta         (res_beta),
    .res_flag         (res_flag),
    .a_req_valid      (a_req_valid),
    .a_req_ready      (a_req_ready),
    .a_req_x          (a_req_x),
    .a_req_tag        (a_req_tag),
    .a_rsp_valid      (a_rsp_valid),
    .a_rsp_r          (a_rsp_r),
    .a_rsp_n          (a_rsp_n),
    .a_rsp_flag       (a_rsp_flag),
    .a_rsp_tag        (a_rsp_tag)
  );

  // ---------------------------------------------------------------------------
  // Reciprocal
  // ---------------------------------------------------------------------------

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

  // ---------------------------------------------------------------------------
  // Cavity
  // ---------------------------------------------------------------------------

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

  logic        cav_we;
  logic [5:0]  cav_waddr;
  logic [63:0] cav_mean_wdata;
  logic [63:0] cav_var_wdata;
  logic        cav_re;
  logic [5:0]  cav_raddr;
  logic [63:0] cav_mean_rdata;
  logic [63:0] cav_var_rdata;

  logic        cl_valid;
  logic        cl_ready;
  logic [2:0]  cl_slot;
  logic [2:0]  cl_layer;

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

  // ---------------------------------------------------------------------------
  // Moment
  // ---------------------------------------------------------------------------

  logic        post_we;
  logic [5:0]  post_waddr;
  logic [63:0] post_mean_wdata;
  logic [63:0] post_var_wdata;
  logic        post_re;
  logic [5:0]  post_raddr;
  logic [63:0] post_mean_rdata;
  logic [63:0] post_var_rdata;

  logic        md_valid;
  logic [2:0]  md_tag;
  logic        md_stalled;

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

  // ---------------------------------------------------------------------------
  // Damping
  // ---------------------------------------------------------------------------

  logic        prior_we;
  logic [6:0]  prior_waddr;
  logic [63:0] prior_mean_wdata;
  logic [63:0] prior_prec_wdata;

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

  // ---------------------------------------------------------------------------
  // LLR
  // ---------------------------------------------------------------------------

  logic        llrs_ce;
  logic        llrs_we;
  logic [7:0]  llrs_addr;
  logic [63:0] llrs_wdata;
  logic [63:0] llrs_rdata;

  epd_llr u_llr (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .reserve_valid      (reserve_valid),
    .reserve_ready      (reserve_ready),
    .reserve_spare      (reserve_spare),
    .reserve_slot       (reserve_slot),
    .reserve_tag        (reserve_tag),
    .reserve_modulation (reserve_modulation),
    .slot_done_valid    (slot_done_valid),
    .slot_done_slot     (slot_done_slot),
    .cl_valid           (cl_valid),
    .cl_ready           (cl_ready),
    .cl_slot            (cl_slot),
    .cl_layer           (cl_layer),
    .cav_re             (cav_re),
    .cav_raddr          (cav_raddr),
    .cav_mean_rdata     (cav_mean_rdata),
    .cav_var_rdata      (cav_var_rdata),
    .llrs_ce            (llrs_ce),
    .llrs_we            (llrs_we),
    .llrs_addr          (llrs_addr),
    .llrs_wdata         (llrs_wdata),
    .llrs_rdata         (llrs_rdata),
    .llr_tvalid         (llr_tvalid),
    .llr_tready         (llr_tready),
    .llr_tdata          (llr_tdata),
    .llr_tlast          (llr_tlast),
    .llr_tuser          (llr_tuser)
  );

  // ---------------------------------------------------------------------------
  // Gram banks
  // ---------------------------------------------------------------------------

  epd_sram_sp #(.DEPTH(256)) u_gram_bank0 (
    .clk   (clk),
    .ce    (gram_write[0] || gram_re0),
    .we    (gram_write[0]),
    .addr  (gram_write[0] ? ingress_gram_waddr : gram_raddr0),
    .wdata (ingress_gram_wdata),
    .rdata (gram_rdata0)
  );

  epd_sram_sp #(.DEPTH(256)) u_gram_bank1 (
    .clk   (clk),
    .ce    (gram_write[1] || gram_re1),
    .we    (gram_write[1]),
    .addr  (gram_write[1] ? ingress_gram_waddr : gram_raddr1),
    .wdata (ingress_gram_wdata),
    .rdata (gram_rdata1)
  );

  assert property (@(posedge clk) disable iff (reset)
    !(gram_write[0] && gram_re0) && !(gram_write[1] && gram_re1));

  // ---------------------------------------------------------------------------
  // Matched-filter store
  // ---------------------------------------------------------------------------

  // The array's read goes first, and the ingress holds its write meanwhile.
  assign ingress_mf_wready = !mf_re;

  epd_sram_sp #(.DEPTH(128)) u_mf_store (
    .clk   (clk),
    .ce    (mf_re || ingress_mf_we),
    .we    (!mf_re && ingress_mf_we),
    .addr  (mf_re ? mf_raddr : ingress_mf_waddr),
    .wdata (ingress_mf_wdata),
    .rdata (mf_rdata)
  );

  // ---------------------------------------------------------------------------
  // LLR store
  // ---------------------------------------------------------------------------

  epd_sram_sp #(.DEPTH(256)) u_llr_store (
    .clk   (clk),
    .ce    (llrs_ce),
    .we    (llrs_we),
    .addr  (llrs_addr),
    .wdata (llrs_wdata),
    .rdata (llrs_rdata)
  );

  // ---------------------------------------------------------------------------
  // Prior, posterior and cavity stores
  // ---------------------------------------------------------------------------

  epd_sram_2p #(.DEPTH(128)) u_prior_mean (
    .clk   (clk),
    .re    (prior_re),
    .raddr (prior_raddr),
    .rdata (prior_mean_rdata),
    .we    (prior_we),
    .waddr (prior_waddr),
    .wdata (prior_mean_wdata)
  );

  epd_sram_2p #(.DEPTH(128)) u_prior_prec (
    .clk   (clk),
    .re    (prior_re),
    .raddr (prior_raddr),
    .rdata (prior_prec_rdata),
    .we    (prior_we),
    .waddr (prior_waddr),
    .wdata (prior_prec_wdata)
  );

  epd_sram_2p #(.DEPTH(64)) u_post_mean (
    .clk   (clk),
    .re    (post_re),
    .raddr (post_raddr),
    .rdata (post_mean_rdata),
    .we    (post_we),
    .waddr (post_waddr),
    .wdata (post_mean_wdata)
  );

  epd_sram_2p #(.DEPTH(64)) u_post_var (
    .clk   (clk),
    .re    (post_re),
    .raddr (post_raddr),
    .rdata (post_var_rdata),
    .we    (post_we),
    .waddr (post_waddr),
    .wdata (post_var_wdata)
  );

  epd_sram_2p #(.DEPTH(64)) u_cavity_mean (
    .clk   (clk),
    .re    (cav_re),
    .raddr (cav_raddr),
    .rdata (cav_mean_rdata),
    .we    (cav_we),
    .waddr (cav_waddr),
    .wdata (cav_mean_wdata)
  );

  epd_sram_2p #(.DEPTH(64)) u_cavity_var (
    .clk   (clk),
    .re    (cav_re),
    .raddr (cav_raddr),
    .rdata (cav_var_rdata),
    .we    (cav_we),
    .waddr (cav_waddr),
    .wdata (cav_var_wdata)
  );

endmodule
